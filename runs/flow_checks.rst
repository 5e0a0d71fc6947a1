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

Supply pins on M8 and M9
------------------------

The abstract now carries ``VDD`` and ``VSS`` on M8 as well as M9. The grid's own pins are on M9 alone, so
flow/views.tcl adds each supply's M8 straps to its pins in the session that writes the abstract, and writes
nothing back to the database. check_lef requires pins on both layers and compares each layer's pin shapes
with the net's straps on that layer in the database.

The layout is the final database of the clean build of commit c7c4a4f files (swapped layout, not signed off),
copied into the build folder with its GDS and stage signatures. Every make target below ran with
``THREADS=4 ECO_ROUNDS=swap -o build/flow/final.odb -o build/flow/final.gds``, so that make rebuilt the views
and nothing before them. ``make views`` took 9 minutes 29 seconds and reported:

.. code-block:: text

   views: VSS brought out on 8 M8 straps
   views: VDD brought out on 8 M8 straps

``make check-lef`` passes on the new abstract:

.. code-block:: text

   check_lef: ok   SIZE 247.050 BY 82.350 equals the die
   check_lef: ok   326 signal pins match the layout's ports, on their edges and on M5
   check_lef: ok   VSS: pin shapes 8 on M8 and 11 on M9, at the layout's straps
   check_lef: ok   VDD: pin shapes 8 on M8 and 11 on M9, at the layout's straps
   check_lef: ok   M1: obstructions cover every drawn shape (240.570 x 80.208 um of metal)
   check_lef: ok   M7: obstructions cover every drawn shape (238.784 x 81.171 um of metal)
   check_lef: PASS

The script was then given, outside make, a copy of that abstract with the M8 ports of both supplies deleted,
and the abstract that ``make views`` wrote for the same layout before this change. Both fail:

.. code-block:: text

   check_lef: FAIL VSS: supply pins on M9, not on M8 and M9
   check_lef: FAIL VDD: supply pins on M9, not on M8 and M9
   check_lef: FAIL (2 faults)

A copy with one ``VDD`` M8 pin moved 0.4 um north fails on that strap alone:

.. code-block:: text

   check_lef: ok   VSS: pin shapes 8 on M8 and 11 on M9, at the layout's straps
   check_lef: FAIL VDD: 1 M8 pin shapes on no strap, 1 of 8 M8 straps without a pin, first pin at (5.608, 37.080) to (243.752, 38.680)
   check_lef: FAIL (1 faults)

Each of the three exited with status 1. The M1 to M7 obstructions and the signal pins passed in every run.
The database, its DEF and the GDS are not changed, and keep the supply pins on M9 alone.

Standalone constraints
----------------------

``make check-liberty`` ran on the same views and passes at every corner with 918 figures each. Each mode's
resolved SDC stands alone at each corner:

.. code-block:: text

   check_liberty: pdec_func_SS.sdc stands alone (1006 lines, plain constraints only)
   check_liberty: pdec_shift_SS.sdc stands alone (1008 lines, plain constraints only)
   check_liberty: pdec_func_TT.sdc stands alone (1006 lines, plain constraints only)
   check_liberty: pdec_shift_TT.sdc stands alone (1008 lines, plain constraints only)
   check_liberty: pdec_func_FF.sdc stands alone (1006 lines, plain constraints only)
   check_liberty: pdec_shift_FF.sdc stands alone (1008 lines, plain constraints only)
   check_liberty: PASS (SS, 918 figures)
   check_liberty: PASS (TT, 918 figures)
   check_liberty: PASS (FF, 918 figures)

A copy of the views with ``source constraints/pdec_common.sdc`` added to the SS shift constraints, the mode
that the timing comparison does not read, was given to scripts/check_liberty.py at SS outside make. It exits
with status 1 although every figure agrees:

.. code-block:: text

   check_liberty: pdec_func_SS.sdc stands alone (1006 lines, plain constraints only)
   check_liberty: FAIL pdec_shift_SS.sdc: command source
   check_liberty: FAIL pdec_shift_SS.sdc: file or variable in 'source constraints/pdec_common.sdc'
   check_liberty: FAIL (2 faults)

The reports of check_liberty now give each figure's clock, the cell at its register and the shortest
clock-to-output. scripts/liberty_tables.py writes the measured tables of the integration notes from them
(``make liberty-tables``), and stops on a report without those columns, such as one from before the change:

.. code-block:: text

   liberty_tables: FAIL .../reports/liberty_SS.tsv holds no shortest_ps, clock or cell column; run make check-liberty again

At TT and FF the worst setup path of ``s_axis_tvalid`` ends at the enable of an ICGx4 clock gate, whose
clock arrives at 184.9 and 147.7 ps, against 291.6 and 232.2 ps at the earliest ingress register. The tables
keep gates out of the register ranges and name them below.

Committed views
---------------

signoff/pdec.toml names the committed abstract and the three models in views/ as [[rebuilt]] views of
build/flow/views, and ``make install-views`` copies them there once check_lef and check_liberty pass. Each
copy begins with the generator line that ``make views`` writes. ``signoff run --only rebuilt`` before the
copy, with views/ empty:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/pdec.lef

After ``make install-views`` on the same build:

.. code-block:: text

   pass views/pdec.lef: equals build/flow/views/pdec.lef
   pass views/pdec_SS.lib: 0 entries differ from build/flow/views/pdec_SS.lib
   pass views/pdec_TT.lib: 0 entries differ from build/flow/views/pdec_TT.lib
   pass views/pdec_FF.lib: 0 entries differ from build/flow/views/pdec_FF.lib
   fail pending/*: nothing fails under the pending row pdec:rebuilt: remove the row

The copies were first left uncommitted, with the row ``pdec:rebuilt`` on the pending list. They are now
committed from the final layout of the clean build of commit 2bf5bc8 after the swap stage's hold session of
commit bead292, where check_lef and the three corners of check_liberty passed (918 figures each), and the
row is gone. The whole run starts after ``make views`` in ``make signoff``, so that it
compares the views of the same build.
