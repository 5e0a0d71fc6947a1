===========================
Kirk-PDEC integration notes
===========================

Kirk-PDEC is delivered as one flat hard block (``pdec``), a strip of 247.05 x 82.35 um with its long side east to
west. It sits in the modem floorplan between the demapper to the south and the control-channel processor to
the north. Its signals route on M1 to M7 inside the block, and M8 and M9 carry its power grid. The behaviour at
the ports is described in the interface specification, and this note covers what you need to place, connect,
time and power the strip.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die (LEF ``SIZE``)
     - 247.050 x 82.350 um
   * - Core
     - 240.570 x 80.190 um at (3.240, 1.080) from the south-west corner
   * - Margins outside the core
     - 1.080 um north and south, 3.240 um east and west
   * - Placement
     - Unrotated (R0), so that the ingress pins face the demapper

The die is the locked outline of the specification, and it will not change when the layout is closed. Place the
block R0. A mirror about the vertical axis (MY) keeps every pin on its edge but reverses the pin order along
both edges, so the neighbours' ports would have to follow. Never rotate or mirror it about the horizontal axis,
which would put the ingress pins on the processor's side.

The abstract obstructs every layer from M1 to M9 over the full height of the block between the core's west
and east edges. The east and west margins carry no metal of the block. Nothing of the chip may route across the
block, on any layer.

Pins
====

Every signal pin is on the north or south edge, on M5, 0.024 um wide and 0.192 um deep from the die edge, at
a spacing of at least 0.384 um. The east and west edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - South
     - ``s_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``
   * - North
     - ``m_axis_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``scan_out[19:0]``

The ingress pins are centred on the channel buffer, and ``clk`` is in the middle of the south edge. The egress
and AHB-Lite pins stand on either side of the centre column on the north edge. The decoder scan chains have
one input and one output in each of 19 equal strips along the two edges. Place the demapper's stream port and
the processor's ports close to their pins to keep the routes short.

.. pin table begin

.. note::

   The pin table is to be generated from the closed layout's abstract by ``make pin-table``
   (scripts/lef_pins.py). Pin positions of the previous die do not apply, because the die grew by 2.160 um on
   each side and ``clk`` moved.

.. pin table end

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
     - ``s_axis_*``, ``m_axis_*``, ``rst_n``, ``scan_in[19:1]``, ``scan_out[19:1]``
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - ``ahb_*``, ``hresetn``, ``scan_in[0]``, ``scan_out[0]``

The two clocks are asynchronous in both modes, and the block synchronizes every crossing itself. Each clock
port drives a BUFx12 beside its pin, which feeds the block's own tree. Both clocks must run while either reset
is asserted.

The chip's clock tree must balance its sinks against the insertion delay inside the block, from the clock pin
to the registers behind each port group. The Liberty models give the whole tree's shortest and longest
insertion on the clock pins, and ``make check-liberty`` prints the range at the port registers of each group
at each corner. The figures below come from that run on the closed layout.

.. list-table:: Clock insertion at the port registers (ps, no OCV derate)
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Port group
     - Clock
     - SS
     - TT
     - FF
   * - ``s_axis_*``
     - ``clk``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout
   * - ``m_axis_*``
     - ``clk``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout
   * - ``ahb_*``
     - ``hclk``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout
   * - ``scan_in``, ``scan_out``
     - both
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout

Resets
======

``rst_n`` and ``hresetn`` are asynchronous and active low. Each is synchronized inside the block, for assertion
as well as release, in its own clock domain. Hold each reset low for at least 32 ns with its clock running.
The two resets may overlap in any way, and either may be asserted alone.

When ``rst_n`` is asserted alone, the block drops a partly received candidate and a partly sent result, and
``s_axis_tready`` and ``m_axis_tvalid`` are low from the first ``clk`` edge at which the synchronized reset is
asserted. The neighbours must then do the following:

* The demapper restarts its stream port at a packet boundary and sends a descriptor beat first after the reset.
* The processor discards a result that it had received only in part.
* The AHB-Lite master must accept ERROR on a decoder-domain access (every register except ID) until about
  12 ns after ``rst_n`` rises, while the fabric domain still sees the decoder in reset.

Connect ``rst_n`` to both neighbours' stream-port resets, or assert theirs whenever you assert it. When
``hresetn`` is asserted alone, only the register interface is affected. Every AHB access ends with ERROR until
the fabric reset is released, three ``hclk`` cycles after ``hresetn`` rises at most, and decoding and both
streams carry on.

Port budgets
============

The block was closed against the budgets below, from constraints/pdec_func.sdc and
constraints/pdec_shift.sdc. Each budget is the delay outside the block, each way, measured against the mean
clock arrival at the block's registers. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 5 fF. The setup uncertainty is 30 ps and the hold uncertainty 8 ps on both clocks, with 5% OCV and a
10% derate on the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Functional mode
     - Scan shift mode
   * - ``s_axis_*``
     - 400 ps
     - 3 ns
   * - ``m_axis_*``
     - 450 ps
     - 3 ns
   * - ``ahb_*``
     - 1.25 ns
     - 3 ns
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - 3 ns
   * - ``rst_n``, ``hresetn``
     - 500 ps to the synchronizer, no hold check
     - 3 ns

``scan_en`` and ``test_mode`` are held by case analysis in each mode (both 0 in functional mode and both 1
in scan shift) and carry no timing.

The constraints contain these exceptions. Their reasons are given beside them in the source constraints,
because the resolved SDC of the views keeps no comments.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Exception
     - Reason
   * - ``set_max_delay`` 1 ns between ``clk`` and ``hclk``, both ways (10 ns in scan shift)
     - Every crossing ends in a two-flop synchronizer or in held data that a synchronized handshake qualifies.
   * - ``set_false_path -hold`` between ``clk`` and ``hclk``
     - Hold is not checked between asynchronous clocks.
   * - ``set_max_delay`` 500 ps from ``rst_n`` and ``hresetn`` (functional mode)
     - Each reset reaches only its own synchronizer.
   * - ``set_false_path -hold`` from ``rst_n`` and ``hresetn`` (functional mode)
     - The reset inputs are asynchronous.

Timing model
------------

The Liberty models (``pdec_SS.lib``, ``pdec_TT.lib``, ``pdec_FF.lib``) describe the functional mode at one
corner each. They contain no OCV derate and no clock uncertainty, so your chip timing applies its own. An input
has a setup and a hold time to its clock pin, and an output has a clock-to-output delay over its load. The
models have a few limits that you must allow for:

* An output has one clock-to-output table, the longest path, and the chip's hold check at the neighbour uses
  it too. Time the neighbour's hold against the shortest clock-to-output below instead.
* ``rst_n`` and ``hresetn`` have a setup time only, because they are asynchronous. Bound them at the chip as
  the block does.
* ``ahb_hwdata[31:2]`` and ``ahb_htrans[0]`` have no arcs, because no register in the block reads them (LADDER
  holds two bits). ``scan_en`` and ``test_mode`` have no arcs in functional mode.
* The models list ``VDD`` and ``VSS`` as inputs without timing.

.. list-table:: Shortest clock-to-output on the layout (ps, no OCV derate)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Port group
     - SS
     - TT
     - FF
   * - ``s_axis_tready``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout
   * - ``m_axis_*``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout
   * - ``ahb_*``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout
   * - ``scan_out``
     - to be measured on the closed layout
     - to be measured on the closed layout
     - to be measured on the closed layout

``make check-liberty`` prints these figures for every corner, and it compares each model's setup, hold and
clock-to-output figures with the timing of the extracted layout at the same corner. Setup and hold must agree
within 1 ps. Clock-to-output may lie up to 20 ps late in the model but never early. On the previous die
(242.73 x 82.35 um, clean build, commit ea55eff files) setup and hold agreed within 0.1 ps at every corner, and
clock-to-output lay 2 to 16 ps late.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on M9, as 11 stripes each, 1.6 um wide, that run north to south over
the core at a pitch of 21.6 um. M8 carries the block's own straps below them, east to west, and is not
brought out. Connect the chip's grid to every M9 pin, by M9 straps over the pins or by vias from the layer
above. Note that the abstract's M8 and M9 obstruction also covers the pin shapes, so your router must accept a
connection to a pin that lies inside an obstruction.

Static IR drop is limited to 3% on each rail, shared between the block and the chip, because the two drops
add.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Drop inside the block
     - Left to the chip's grid
     - Run
   * - ``VSS``
     - 2.19% (15.3 mV)
     - 0.81%
     - ``signoff run --record``, clean build, commit ea55eff, previous die
   * - ``VDD``
     - 2.14%
     - 0.86%
     - ``signoff run --record``, clean build, commit ea55eff, previous die

These figures come from the whole sign-off run of the clean build, the run recorded in runs/signoff.csv, on the
previous die of 242.73 x 82.35 um. The grid is defined from the core as before, and the core is unchanged, but
the figures will be measured again by the sign-off run on the closed layout. The power at the sign-off workload was 75.1 mW in the same run. For the
chip's own IR analysis, count each two-port macro at 1.2 mW and the single-port macro at 1.0 mW.

Keep-outs
=========

Keep the chip's standard cells at least 1.08 um from the block on every side, the halo that the block keeps
on the east and west sides of its own macros, so that the M5 pins on the north and south edges stay free for
access. Inside the block, cells keep 1.08 um (east and west) and 0.54 um (north and south) from each macro.

Macros
======

The block contains ten SRAM macros of the ASAP7 platform, all in one row along the centre line.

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

The macros have a typical timing view only, which the block's timing uses at every corner with a 10% derate
each way. Every figure that rests on them is therefore an estimate. ``make check-liberty`` reports which port
figures pass through a macro; on the previous die none did, so the macros enter the models only through the
block's internal closure.

Views
=====

``make views`` writes the hand-off views from the final database into build/flow/views. None of them is
committed until the layout is closed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Corners and modes
     - Contents
   * - ``pdec.lef``
     - All corners
     - Abstract: size, pins, and obstructions on M1 to M9
   * - ``pdec_SS.lib``, ``pdec_TT.lib``, ``pdec_FF.lib``
     - SS, TT, FF; functional mode
     - Timing model. Estimate: rests on the typical-only SRAM views with their 10% derate.
   * - ``pdec_SS.spef``, ``pdec_TT.spef``, ``pdec_FF.spef``
     - SS, TT, FF
     - Parasitics of the routed layout, extracted with the platform's rules
   * - ``pdec_func_*.sdc``, ``pdec_shift_*.sdc``
     - Both modes at each corner
     - Resolved constraints, standing alone
   * - ``pdec.v``
     - All corners
     - Netlist of the final layout

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 platform. The platform has one extraction rule
set, so the three SPEF files are the same extraction.

Each resolved SDC stands alone: it sources no file and reads no library, netlist or parasitics, and it names
no file path or variable. Its port budgets refer to one register's clock pin (``-reference_pin``) whose
arrival equals the mean clock arrival of its domain, so it must be read with the block's netlist.
``make check-liberty`` checks both modes' SDC of each corner for this.

The netlist leaves out the physical-only cells that carry no logic: the fillers (``FILLER`` and ``FILLERxp5``
of the L, SL and R cells) and the tap cells (``TAPCELL_ASAP7_75t_L``). It contains the tie cells
(``TIEHIx1`` and ``TIELOx1``), which drive constant inputs, and every buffer and clock buffer of the layout.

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
