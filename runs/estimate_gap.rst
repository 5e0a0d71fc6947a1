Estimate against extraction
===========================

The clean build's sign-off run (commit c7c4a4f files, make ECO_ROUNDS=swap) failed on 43 data pins over the
320 ps Liberty slew at SS and on two register clock pins over the 60 ps clock slew, although its global route
stage had reported no slew violation. The final layout was read three ways at SS in the functional mode, with
the same cells: placement parasitics, a new global route of the layout (layer adjustment 0.25 on every layer,
as the build used), and the extracted SPEF of the detailed route. The slews of all 168,188 load pins were
compared.

.. list-table:: Extracted slew over estimated slew, data and clock pins
   :header-rows: 1

   * - Extracted slew (ps)
     - Pins
     - Over placement, median and 90th percentile
     - Over global route, median, 90th and 99th percentile
   * - 0 to 50
     - 76,952
     - 1.03, 1.13
     - 0.97, 1.04, 1.13
   * - 100 to 150
     - 33,965
     - 1.11, 1.39
     - 1.03, 1.13, 1.27
   * - 200 to 250
     - 4,506
     - 1.47, 1.96
     - 1.12, 1.27, 1.46
   * - 250 to 400
     - 1,065
     - 1.82, 2.26
     - 1.19, 1.40, 2.03

Placement parasitics miss most on the slow nets, and wire capacitance alone does not explain it: extracted wire
capacitance is 1.23 times the placement estimate over all nets (1.25 median on nets of 10 to 20 fF). The global
route sees the routes' layers and lengths and comes much closer, but the stage repaired slew with a 10% margin,
288 ps, and every one of the 85 data pins that extraction put over 320 ps had a global-route slew of 287 ps or
less. The worst were:

.. code-block:: text

   pin            placement  global route  extracted (ps)
   _064085_/B       199.7       269.1        336.8     AND2x2 driving 4 loads over 108 um
   _065050_/B       148.4       244.7        335.9     BUFx10 with 88 loads in 17 x 22 um
   _058360_/B       118.7       227.2        334.5

Most of the 85 lie on placement buffers with 60 to 117 loads packed into 15 x 24 um (net4970, net4975, net6470,
net4973, net6477) and on nets of one to four loads that run 55 to 110 um from an INVx1, AOI22x1 or AND2x2.

.. list-table:: Global-route slew margin, against the 85 data pins over the limit in extraction
   :header-rows: 1

   * - Margin
     - Estimate limit (ps)
     - Pins sent to repair
     - Of the 85, left under the estimate limit
   * - 10%
     - 288
     - 0
     - 85
   * - 20%
     - 256
     - 166
     - 56
   * - 30%
     - 224
     - 846
     - 3

The clock pins tell a different story. On the global route the two worst register clock pins read 90.6 and
87.8 ps, and extraction read 89.0 and 86.5 ps, so the global route saw the clock slew miss and nothing repaired
it, because slew repair leaves clock nets alone and the stage reported only Liberty limits. Both registers hang
on clknet_leaf_69_clk_root_regs, a 30 um leaf whose BUFx8 stands at (138, 42) beside three registers of lane
group 2 and also reaches g_select and operand_pick[2] of lane group 3 at (164, 30) and (158, 42). Placement
parasitics read 34 ps on those pins.

Changes
-------

- The global route stage repairs slew with a 30% margin and repairs once more after its last legalization.
- Clock leaves are clustered within 20 um instead of 30 um, and the global route stage lists every register
  clock pin over 55 ps with the worst figure in its log.
- The global route reserves 0.45, 0.35, 0.25 and 0.15 of M2, M3, M4 and M5 to M7 (detailed_route_time).

Tried and dropped
-----------------

A fanout limit of 32 and a 50 um wire limit in every slew repair were tried at placement on the same scan-stitched
database. The fanout repair built chains of BUFx2 with 32 loads each, three deep on the worst path, and the
wire limit added 2,092 long-wire buffers (the resizer warned that buffering under 151 um adds delay).

.. list-table::
   :header-rows: 1

   * - Placement repair
     - Buffers
     - Setup WNS (ps)
     - TNS (ns)
     - Area (um2)
   * - Slew and capacitance, 10% margin (as built)
     - 8
     - +53.8
     - 0
     - 10,239
   * - With fanout 32
     - 597
     - -124.4
     - -19.49
     - 10,282
   * - With fanout 32 and 100 um wires
     - 979
     - -124.7
     - -19.91
     - 10,350
   * - With fanout 32 and 50 um wires
     - 3,327
     - -105.2
     - -13.85
     - 10,642

The resizer's gain buffering (``repair_design -buffer_gain 4``) is marked deprecated in the installed version
and stopped with EST-0104 at placement, so it was not used.
