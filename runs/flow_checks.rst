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

Hand-off view checks
====================

scripts/check_lef.py and scripts/check_liberty.py hold the views of ``make views`` to the final layout, and
check_liberty also holds the resolved SDC of both modes to standing alone. The layout on the locked
247.05 x 82.35 um die was not yet built, so both were tried on the clean build's complete layout on the
previous die (242.73 x 82.35 um, commit ea55eff files), and on damaged copies of its views. Neither script was
run through its make target, because the build folder holds no final database yet.

check_lef
---------

On the clean build's abstract, database and GDS the script exits 1 on the die width alone, because that
layout predates the locked die:

.. code-block:: text

   check_lef: ok   SIZE 242.730 BY 82.350 equals the die
   check_lef: FAIL die_width_um 242.730 outside 247.04 to 247.06
   check_lef: ok   die_height_um 82.350 within 82.34 to 82.36
   check_lef: ok   326 signal pins match the layout's ports, on their edges and on M5
   check_lef: ok   VSS: 11 pin shapes on M9, as in the layout
   check_lef: ok   M3: obstructions cover every drawn shape (240.570 x 82.210 um of metal)
   check_lef: FAIL (1 faults)

A copy of the abstract with ``clk`` moved by one pin pitch (0.384 um) and the M3 obstruction deleted adds
three faults:

.. code-block:: text

   check_lef: FAIL clk: abstract [('M5', (74352, 0, 74376, 192))], layout [('M5', (73968, 0, 73992, 192))]
   check_lef: FAIL 1 of 326 signal pins differ from the layout or the plan
   check_lef: FAIL M3: 886273 drawn areas outside the obstructions, within (1.080, 0.043) to (241.650, 82.253)
   check_lef: FAIL (4 faults)

A copy cut off after 1,500 lines stops at once:

.. code-block:: text

   check_lef: FAIL .../pdec_truncated.lef: PIN s_axis_tdata[14] is not closed

The supply pins of the abstract are on M9 only. M8 carries the grid's straps and is not brought out, so the
script accepts supply pins on M8, M9 or both, and compares them with the database's supply pins.

check_liberty
-------------

On the clean build's views the script passes at SS, TT and FF. Of 918 figures per corner, setup and hold agree
with the extracted layout within 0.1 ps. The model's clock-to-output lies late by 3.9 to 15.6 ps at SS, 2.7
to 10.0 ps at TT and 2.0 to 7.0 ps at FF, never early, against the 20 ps allowed. No port figure passes through
an SRAM macro.

.. code-block:: text

   check_liberty: ok   SS AHB-Lite clock to output: 68 figures, worst ahb_hrdata[8] rise model 306.6 ps, layout 291.4 ps; ...
   check_liberty: no port figure passes through an SRAM macro, so none rests on the typical-only SRAM views
   check_liberty: PASS (SS, 918 figures)

The first comparison read each clock-to-output table at the SDC's 5 fF alone and found the model up to 25 ps
early on ``ahb_hrdata[14]``, whose pin carries 14.8 fF of wire. A chip timer adds the model's pin capacitance to
the load, so the script now reads the table there.

A copy of the views with the SS setup time of ``s_axis_tdata[5]`` raised by 25 ps and a ``source`` line added
to the functional SDC fails on both:

.. code-block:: text

   check_liberty: FAIL pdec_func_SS.sdc: command source
   check_liberty: FAIL pdec_func_SS.sdc: file or variable in 'source /opt/signoff/sdc.tcl'
   check_liberty: FAIL SS ingress setup: 260 figures, worst s_axis_tdata[5] rise model -28.5 ps, layout -53.5 ps; ...
   check_liberty: FAIL (3 faults)

Each check exited with status 1. The insertion arcs of ``clk`` and ``hclk`` in the models are not compared.

On the locked outline
---------------------

Both scripts ran, outside make, on the views that the whole run of the locked outline's clean build wrote
(commit c7c4a4f, swapped layout, not signed off; runs/clean_build.rst). Both pass:

.. code-block:: text

   check_lef: ok   SIZE 247.050 BY 82.350 equals the die
   check_lef: ok   die_width_um 247.050 within 247.04 to 247.06
   check_lef: ok   326 signal pins match the layout's ports, on their edges and on M5
   check_lef: ok   VSS: 11 pin shapes on M9, as in the layout
   check_lef: PASS
   check_liberty: ok   SS egress clock to output: 132 figures, worst m_axis_tdata[1] rise model 850.3 ps, layout 837.3 ps; ...
   check_liberty: PASS (SS, 918 figures)
   check_liberty: PASS (TT, 918 figures)
   check_liberty: PASS (FF, 918 figures)

The supply pins are on M9 only, as before. These views belong to a layout that still misses hold, slew and
clock slew, so they are not yet committed as released views, and no [[rebuilt]] entry names them.
