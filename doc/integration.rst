===========================
Kirk-PDEC integration notes
===========================

Kirk-PDEC is delivered as one flat hard block (``pdec``), a strip with a 3:1 aspect ratio and its long side
east to west. It sits between the demapper to the south and the control-channel processor to the north.
Signals route on M1 to M7 inside the block, and M8 and M9 carry its power grid, with the supply pins on M9.
The ports and their behaviour are described in the interface specification.

Pins
====

Every signal pin is on the north or south edge, and the east and west edges carry none.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - South
     - ``s_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
   * - North
     - ``m_axis_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``scan_out``

The ingress pins are centred on the channel buffer, and the egress and AHB-Lite pins stand on either side of
the centre column, so you should place the demapper's stream port and the processor's ports close to these
points to keep the routes short.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Clock
     - Functional mode
     - Scan shift mode
     - Ports timed against it
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - ``s_axis_*``, ``m_axis_*``, ``scan_in[19:1]``, ``scan_out[19:1]``
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - ``ahb_*``, ``scan_in[0]``, ``scan_out[0]``

The two clocks are asynchronous in both modes, and the block synchronizes every crossing itself. Each port
budget below is the share of the cycle that the block leaves outside, measured against the mean clock arrival
at the block's registers. The setup uncertainty is 30 ps and the hold uncertainty 8 ps on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - External delay, each way
   * - ``s_axis_*``
     - 400 ps
   * - ``m_axis_*``
     - 450 ps
   * - ``ahb_*``
     - 1.25 ns

Resets
======

``rst_n`` and ``hresetn`` are asynchronous and active low, and each is synchronized inside the block for
assertion and release. Both clocks must run while either reset is asserted, because the block resets its flops
synchronously. Hold each reset low for at least the minimum length given under Resets in the interface
specification. The two resets may overlap in any way, and either may be asserted alone.

``rst_n`` must also restart the demapper's and the processor's stream ports at a packet boundary. The block
drops a partly received candidate and a partly sent result when ``rst_n`` asserts, so the demapper must begin
again with a descriptor, and the processor must discard a result that it had received only in part. Connect
``rst_n`` to both neighbours' stream-port resets, or assert theirs whenever you assert it.

``hresetn`` affects only the register interface. Decoding and both streams carry on while it is asserted.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - Functional
     - 0
     - 0
     - Normal operation
   * - Scan shift
     - 1
     - 1
     - Reset synchronizers bypassed, so the tester drives both resets directly

Scan is full, with 20 chains. Chain 0 holds the fabric-domain flops and chains 1 to 19 the decoder-domain
flops. No chain mixes the two clocks, and none ends on the first stage of a synchronizer. Clock gates take
``scan_en`` as their test enable.

Macros
======

The block contains ten SRAM macros of the ASAP7 platform, all in one row along the centre line. For IR
analysis at the chip level, count each two-port macro at 1.2 mW and the single-port macro at 1.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Macro
     - Count
     - Role
     - Instances
   * - ``fakeregfile_64x64``
     - 8
     - LLR tree banks
     - ``u_core.g_bank[0..7].u_bank.u_macro``
   * - ``fakeregfile_128x64``
     - 1
     - Channel buffer
     - ``u_chan_ram.u_macro``
   * - ``fakeram7_256x32``
     - 1
     - Path history
     - ``u_core.u_path_ctrl.u_hist_ram.u_macro``

The macros have a typical timing view only, so the block's timing carries a 10% derate on them and its figures
that depend on them are estimates.
