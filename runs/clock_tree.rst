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
