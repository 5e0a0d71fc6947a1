Flow checks on bad inputs
=========================

The flow through global placement stops on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro placement and an unconnected supply, and scripts/check_floorplan holds the placed database to the
floorplan and scan targets. Each was run once on a damaged copy of the placed database of the first placement
(LANES = 32), with the procedures of flow/checks.tcl that the stages call.

Constraint that matches nothing
-------------------------------

A copy of constraints/pdec_func.sdc with ``s_axis_tlast`` misspelt, read as the stages read it:

.. code-block:: text

   [WARNING STA-0366] port 's_axis_tlst' not found.
   Error: typo.tcl, 4 build/flow/faults/pdec_func_typo.sdc: 1 constraints match nothing

Unconstrained endpoint
----------------------

A copy of the functional SDC without the bound on ``rst_n``:

.. code-block:: text

   checks: input ports missing set_input_delay: rst_n
   checks: unconstrained endpoints: u_reset_sync.u_sync.stage_1/D
   Error: unconstrained.tcl, 5 2 endpoints, ports or registers are unconstrained

Illegal macro placement
-----------------------

B3 turned to R90 in place:

.. code-block:: text

   checks: u_core.g_bank\[3\].u_bank.u_macro is turned to R90
   checks: u_core.g_bank\[3\].u_bank.u_macro overlaps u_chan_ram.u_macro
   Error: rotate.tcl, 14 2 macro placement faults

Unconnected supply
------------------

The VDD pin of one cell disconnected:

.. code-block:: text

   checks: _061940_/VDD is not connected
   Error: supply.tcl, 7 1 supply pins are not connected

The same check first found 925 unconnected supply pins on the buffers that repair_design had added in a trial
run, because the stage did not run global_connect after repair. The repair stage now connects and checks the
supplies after legalization.

check_floorplan
---------------

On the database with B3 turned, the script exits 1:

.. code-block:: text

   check_floorplan: FAIL B3 is R90 with pins east, plan R0
   check_floorplan: FAIL B3 and CB do not stand back to back
   check_floorplan: FAIL B3 overlaps CB
   check_floorplan: FAIL 576 cells and 36 rows inside the macro keep-outs, first ['place14559', ...]
   check_floorplan: FAIL scan_in[1] has 445 flops
   ...
   check_floorplan: FAIL (19 faults)

On the undamaged database it passes every item but the chain lengths, which the first placement record explains.
Each check exited with status 1.

Die outline
-----------

check_floorplan also holds the die to the width, height and area limits. On the placed database of the previous
outline (242.73 x 82.35 um, core with a 1.08 um margin on every side) it exits 1:

.. code-block:: text

   check_floorplan: FAIL die_width_um 242.730 outside 247.04 to 247.06
   check_floorplan: ok   die_height_um 82.350 within its limits
   check_floorplan: ok   die_area_um2 19988.815 within its limits

On the placed database of the 247.05 x 82.35 um strip all three pass (die_area_um2 20344.568).

Register bit missing from the netlist
-------------------------------------

The register-site script stops when a bit that its name forms should find is missing. A copy of the synthesized
database of the committed synthesis (LANES = 32), with ``u_core.u_psum.g_column[2].psum_reg[17]`` renamed to
``psum_bit[17]``, was given to ``make check-sites-map SITES_NETLIST=...``:

.. code-block:: text

   sites: 2859 flops match a site rule
   sites: 2859 of 2860 register bits found, 1 missing, 0 without a site
   Error: sites.tcl, 98 sites: 1 register bits are missing from the netlist, first {psum 2 17}
   make: *** [Makefile:287: check-sites-map] Error 1

The make target exited with status 2. The same renamed register in a copy of the scan-swapped database stopped
the script in the same way. The undamaged database passes with 2,860 found, 2,860 placed and none left over
(register_site_mapping).

Register without a free site
----------------------------

A copy of the scan-swapped database of the same synthesis, with every row that crosses x = 20 to 40 um removed
(all of column 0), given to the site script with ``SITES_MAP_ONLY=1``:

.. code-block:: text

   sites: 2860 of 2860 register bits found, 0 missing, 0 without a site
   Error: sites.tcl, 210 sites: no free site for u_core.g_group\[0\].u_group.operand_a_reg\[0\] near (11600, 27276)

OpenROAD exited with status 1.
