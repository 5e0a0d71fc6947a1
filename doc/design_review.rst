=======================
Kirk-PDEC design review
=======================

The plan was reviewed against the requirements alone before design work started. Each finding below came with
a worked failing case. Findings 1 to 8 were fixed in the plan. Findings A to C came from a second review of the
plan and are fixed in the specification. The bench runs are those of ``tb/pdec_tb.sv``, named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In an SC pass at N = 512, stage 5 is written by all four lane groups, so a stage-4 f needs LLR j from
       pair 0 and LLR j + 16 from pair 2 in the same lane. A single pair select per group cannot supply both,
       and list 2 fails in the same way at stage 4.
     - high
     - Each lane group has two 4-to-1 selects, one for the a half from the even banks and one for the b half
       from the odd banks, steered by a source table by stage and list size.
     - Bench runs test=sc_sweep, test=list and test=corner, bit-exact against the model at N = 64 to 512
   * - 2
     - Every operand went through the crossbar into an operand register, so each of the 736 dependent steps
       of an SC pass took two cycles. An SC pass came to about 1,740 cycles against 1,300, and the mix to
       about 2,290 cycles per candidate against 2,000.
     - high
     - Lane-group outputs feed their own operands directly, and SC nodes of 64 LLRs or fewer stay inside one
       group. The crossbar cycle is kept for bank reads, cross-group steps and a parent's first read after a
       sort. An SC pass takes about 1,050 cycles.
     - The schedule in the specification, and ``first_pass_latency_cycles`` and ``cycles_per_candidate`` from
       bench run test=workload
   * - 3
     - Under sustained load the next candidate's last LLR beat was accepted about 70 cycles into a pass, so
       its result left about 1,930 cycles after that beat, and about 7,400 after it when it followed a
       candidate that ran both reruns. The latency figure covered an idle decoder only.
     - high
     - The ingress holds ``s_axis_tready`` low on every ``tlast`` beat until the decoder can start that
       candidate. The latency figure is the worst over every run with ``m_axis_tready`` held high.
     - ``first_pass_latency_cycles`` from bench runs test=workload and test=latency
   * - 4
     - With a toggle handshake, ``rst_n`` asserted after the fabric toggled a request but before the decoder
       saw it reset the acknowledge to the request's value, so the read ended OKAY with cleared data. After
       ``hresetn`` alone the reset request looked new, and the next read matched a stale acknowledge.
     - high
     - One four-phase level handshake serves LADDER writes and counter reads. Each domain's reset state is
       synchronized into the other, a pending access ends with ERROR, and ERROR wins over an acknowledge in
       the same cycle.
     - Bench runs test=reset_decoder and test=reset_fabric, with the reset in each cycle of an access and an
       access in the first cycle after the reset
   * - 5
     - ``rst_n`` falling 30 ps before a ``clk`` edge during a beat reached the other flops untimed through
       the synchronizer's asynchronous output, so ``s_axis_tready`` and the ingress state could take either
       value and a beat could be accepted in reset.
     - medium
     - Both resets are synchronized for assertion as well as release, the clocks run during reset, and the
       ports accept nothing from the first edge at which the synchronized reset is asserted.
     - Bench runs test=reset_decoder and test=reset_both, asserting the reset at every phase of a beat, and
       the four-state reset simulation
   * - 6
     - A LADDER write changes both enables. With one synchronizer per bit, a candidate latched between the
       two bits' arrivals ran a ladder that was never written.
     - medium
     - The ladder lives in the decoder domain, is written through the handshake with wait states, and is
       latched when each descriptor is accepted.
     - Bench run test=ladder, which writes LADDER while candidates stream and checks each result's list size
       against the model
   * - 7
     - With both resets held for their minimum length and the functional clock-gate enables low, the register
       file, sorter, partial-sum and lane flops saw no clock edge. LADDER came out unknown, and survivor state
       kept old values after ``rst_n`` alone.
     - high
     - The synchronized reset is ORed into the enable of every clock gate, and the minimum reset length
       counts the gate's latch cycle.
     - The four-state reset simulation, and bench runs test=reset_decoder and test=reset_both
   * - 8
     - Each lane column had to fit 511 partial-sum flops with their copy multiplexers, 192 operand and output
       flops and the metric within the 26 um pin span of a 25.5 um wide column. At 65 to 75% density against
       50% for the design, legalization would move the scripted registers.
     - medium
     - Only the operand, output and metric registers are aligned to the bank data pins. The partial-sum
       slices are stacked in slice order over the full height of the column, and the floorplan section
       states each column's density.
     - The post-route register-site check and the placed density of each column
   * - A
     - A decoder reset in the middle of a packet left both streams out of frame. After ``rst_n`` alone the
       demapper could still be halfway through a candidate and the processor halfway through a result.
     - high
     - ``rst_n`` also restarts the stream ports of both neighbours at a packet boundary. The demapper resumes
       with a descriptor, and the processor discards an unfinished result.
     - The integration notes, and bench runs test=reset_decoder and test=reset_both
   * - B
     - A reset cleared the handshake's held data while the other domain was sampling it, so a read could end
       OKAY with a mixture of old and cleared bits.
     - high
     - The held data registers of both sides have no reset and are loaded only when a transfer starts. The
       minimum reset length covers the other side's last possible sample.
     - Bench run test=reset_decoder, with a read in each cycle of the handshake, and the four-state reset
       simulation
   * - C
     - The AHB slave could not give the two-cycle ERROR while its own reset was clearing it. A LADDER write
       in wait states when ``hresetn`` alone asserted, or an ID read starting during ``hresetn``, lost its
       response.
     - medium
     - While the synchronized fabric reset is asserted, the response state machine turns a pending or
       starting access into the two-cycle ERROR.
     - Bench run test=reset_fabric

The first review also checked these and found them sound: the macro capacities, the lazy-copy pointers under
lockstep traversal, the CRC column table with the interleaver, the RNTI and the leading ones, the traceback and
payload order, the channel-buffer double buffering, the routing tracks at the centre cut, the pin counts, the
outline at 50% utilization, the cell count near 45,000, the SLVT share, the static IR drop near 1% and the scan
chain lengths. Those figures are estimates from typical ASAP7 values until the first synthesis and placement
replace them.
