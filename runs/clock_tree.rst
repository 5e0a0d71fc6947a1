Clock tree
==========

The trees of ``clk`` and ``hclk`` are built after placement by ``flow/cts.tcl`` and judged with the
project's own measurement (``scripts/measure_clocks.tcl``, one corner a session, placement parasitics)
against the SDC's 60 ps limit on every clock pin. Five builds were needed. Each started from the same
``placed.odb``.

First build: SRAMs on the register tree
---------------------------------------

The SRAM clock pins were taken off the builder and hung on the leaf net of their nearest register. Four
banks landed on one leaf net, and its wire and the eight macro pins made the macros late:

.. code-block:: text

    646.75 source latency u_core.g_bank[7].u_bank.u_macro/rclk ^
   -281.58 target latency u_core.g_group[2].u_group.operand_b_reg[35]/CLK ^
   worst slack min -307.3

Each SRAM now gets a buffer of its own beside its pins, fed from the net that feeds its nearest
register's leaf buffer, so its clock arrives one buffer level down like the registers'.

Second build: test enable and tie cells
---------------------------------------

Hold before repair fell to -91.8 ps, almost all of it on the chains' SI pins, which repair met with 5,742
buffers. Global routing then showed two nets that placement had never buffered, because case analysis
holds them constant:

.. code-block:: text

   [WARNING DRT-0120] Large net _053493_ has 513 pins which may impact routing performance.
   [WARNING DRT-0120] Large net scan_en has 6844 pins which may impact routing performance.

The first is one TIEHI cell driving every SRAM mask pin across the row. The stage now splits tie cells
per pin (``repair_tie_fanout``) and buffers ``scan_en`` and ``test_mode`` with the case analysis lifted,
which took 324 buffers.

Third build: clock slew
-----------------------

With the clock ports buffered at the die edge (a BUFx4 port driver could not reach a root buffer in the
middle of the strip) and the SDC's 60 ps clock limit, the measurement found 207 clock pins over the limit
at the slow corner:

.. code-block:: text

   measure_clocks: clk slew worst 162.9 ps at clkbuf_macro_1/A, limit 60.0 ps, 207 over, 0 unannotated

The builder's second-level nets each spanned a quarter of the die (94 x 25 um, 17 loads on one BUFx12),
and the ICGx1 clock gates that the wrapper instantiates drove their branches at up to 157 ps. Its
``-distance_between_buffers`` option did not change the second-level nets.

Fourth build: gates and long wires
----------------------------------

The clock gates are sized to ICGx4 before the tree, and ``repair_clock_nets -max_wire_length 40``
rebuffers long clock wires after it (41 buffers on 22 nets). Only the SRAM clock buffers stayed over the
limit, since a BUFx6f drives two macro clock pins:

.. code-block:: text

   measure_clocks: clk slew worst 113.6 ps at clkbuf_macro_1/Y, limit 60.0 ps, 27 over, 0 unannotated
   measure_clocks: clk latency 297.5 / 355.5 / 438.8 ps (min, mean, max) over 6751 sinks, skew 141.2 ps

Fifth build: SRAM clock buffers
-------------------------------

The SRAM clock buffers are BUFx16f. The routed figures are in the record of the first routed run.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst clock slew, SS (ps)
     - Pins over 60 ps, SS
     - Hold before repair (ps)
     - Hold buffers
   * - 1
     - not measured
     - not measured
     - -307.3
     - stopped
   * - 2
     - not measured
     - not measured
     - -91.8
     - 5,742
   * - 3
     - 162.9
     - 207
     - -101.8
     - 6,099
   * - 4
     - 113.6
     - 27
     - not recorded
     - 5,065

Sixth build: latency balancing
------------------------------

The clean build's routed tree (scripts/measure_clocks.tcl on its final layout, commit ea55eff files) spread clk
from 328.0 to 502.8 ps at SS, 174.8 ps of skew, and its worst setup path lost 194 ps to it (launch at 502.8 ps
on the sorter's surv_valid_reg, capture at 308.5 ps in partial-sum column 2). Tracing that launch clock showed
why. The builder had balanced the gated and ungated branches with 37 delay buffers of its own, and then the
steps after it changed them. The rebuffering of long clock wires put BUFx3 and BUFx4f SLVT cells on the sorter
branch (wire9424, wire9425, max_length9426), which took it from 260 ps at its clock gate to 466 ps at its leaf.

The clock pin now stands at the middle of the south edge, the builder keeps the same number of levels above
every sink (``-balance_levels``), the rebuffering may use only LVT buffers of BUFx5 and up, and a balancing pass
of the project's own (flow/clock_balance.tcl) runs after the SRAM clock buffers and the rebuffering. It reads the
arrival of every sink and delays early subtrees top down with chains of BUFx2 in front of their drivers, and it
moves the early sinks of a leaf that spreads over more than one delay cell onto a copy of the leaf's driver.
Each pass measures the delay that the last pass's chains gave (19 to 37 ps a cell at SS).

.. code-block:: text

   clock_balance: clk pass 1, latency 313.3 to 447.7 ps, skew 134.4 ps
   clock_balance: clk pass 1 inserted 163 delay cells
   clock_balance: clk pass 2 inserted 138 delay cells
   ...
   clock_balance: clk pass 8, latency 405.6 to 436.7 ps, skew 31.2 ps
   cts: clk 385 delay cells

All figures below are at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - Build and parasitics
     - clk latency (ps)
     - clk skew (ps)
     - Delay cells
     - Hold buffers at the clock tree
   * - Clean build, previous outline, extracted final layout
     - 328.0 to 502.8
     - 174.8
     - 37 (builder's own)
     - 4,901
   * - New outline, no padding, placement parasitics, before and after balancing
     - 299.3 to 485.3, then 440.1 to 472.9
     - 186.0, then 32.8
     - 464
     - 6,697 (15 ps margin)
   * - Padded placement, placement parasitics
     - 313.3 to 447.7, then 405.6 to 436.7
     - 134.4, then 31.2
     - 385
     - 5,142 (10 ps margin)
   * - Padded placement with the registers of each lane group kept apart, placement parasitics
     - 319.0 to 474.4, then 426.3 to 459.2
     - 155.4, then 32.9
     - 439
     - 5,225 (10 ps margin)

The balance holds on placement parasitics, which put every clock wire on M5, but not on the global routes: on
the unpadded build the same tree read 437.6 to 514.9 ps (77.3 ps) with the global routes' parasitics, and on
the padded build the worst setup path at global route lost 74 ps to skew (launch 439.4 ps, capture 365.3 ps).
A trial that ran the balancing again on the global routes, routing the changed nets after each pass, brought
the spread to 34.2 ps at 509 to 544 ps, and then ``repair_design`` stopped with
``[ERROR EST-0104] inconsistent parasitics state``. A second trial, which balanced after ``repair_design``,
stopped in its first incremental route after 124 delay cells with ``[ERROR GRT-0116] Global routing finished
with congestion``. The global route stage therefore does not balance, and the routed skew is not yet measured
on the new outline. hclk spreads 2.4 ps on the padded build and needs no delay cells.
