===================
Kirk-PDEC interface
===================

Kirk-PDEC (module ``pdec``) takes decoding candidates from the demapper on a 128-bit AXI4-Stream and sends one
result per candidate to the control-channel processor on a 64-bit AXI4-Stream. Both streams run on the decoder
clock ``clk``. A small register file on AHB-Lite runs on the fabric clock ``hclk``, which is asynchronous to
``clk``. Everything that you can observe at these ports is described here. The decoding rules themselves are
in the Function section of the specification, and ``model/pdec_model.py`` follows them bit for bit.

.. The specification includes this document from the line below.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Decoder clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Decoder-domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric-domain reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Candidate beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Candidate beat accepted
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Candidate beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a candidate
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Result beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Result beat, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a result
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 2, 1, 1
     - ``hclk``
     - AHB-Lite slave select and transfer control
   * - ``ahb_haddr``, ``ahb_hsize``, ``ahb_hwdata``
     - in
     - 8, 3, 32
     - ``hclk``
     - Byte address, size, write data
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - Slave response and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - Scan chains, each on one clock

In functional mode ``scan_en`` and ``test_mode`` are held low. ``scan_out`` carries no function outside scan
shift.

Candidates
----------

A candidate is a sequence of beats on ``s_axis``. A beat transfers at a rising edge of ``clk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. Bit numbering is little-endian throughout. A candidate
consists of one descriptor beat, then the mask beats, then the LLR beats, with ``s_axis_tlast`` on the last LLR
beat and on no other beat.

.. list-table:: Descriptor beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - n
     - Code length N = 2^n, valid from 6 to 9
   * - 15:8
     - K
     - Information bits including the 24 CRC bits, valid from 36 to 164 and below N
   * - 31:16
     - RNTI
     - RNTI that scrambles the last 16 CRC bits
   * - 47:32
     - tag
     - Returned unchanged in the result

Bits 7:4 and 127:48 of the descriptor are ignored. The descriptor is followed by ceil(N/128) mask beats, in
which bit i of mask beat b is the frozen flag of leaf 128b + i (1 means frozen). For N = 64 bits 127:64 of the
single mask beat are ignored. The mask must hold exactly K zeros among its N used bits. N/16 LLR beats follow
the mask. Byte i of LLR beat b carries channel LLR 16b + i as a 6-bit two's complement value in bits 8i+5..8i,
and bits 8i+7..8i+6 are ignored.

.. list-table:: Beats per candidate
   :header-rows: 1

   * - N
     - Mask beats
     - LLR beats
     - Beats in all
   * - 64
     - 1
     - 4
     - 6
   * - 128
     - 1
     - 8
     - 10
   * - 256
     - 2
     - 16
     - 19
   * - 512
     - 4
     - 32
     - 37

``s_axis_tready`` can be low in any cycle, and the demapper must hold a beat until it transfers. Two cases
are fixed:

- ``s_axis_tready`` is low on every beat that carries ``s_axis_tlast``, good or malformed, until the decoder can
  start that candidate, which is when the result of the candidate before has been handed to the egress. The
  candidate's decoding then starts within a few cycles of its last beat, so its latency does not depend on how
  early its other beats arrived.
- ``s_axis_tready`` is low from the first ``clk`` edge at which the synchronized decoder reset is asserted
  until that reset is released.

While one candidate is decoded, the next one can be loaded up to its last beat. Candidates are stored in the
two halves of the channel buffer in turn, and a half is written again only after the decoding that reads it
has finished. You cannot see which half a candidate uses.

Malformed candidates
~~~~~~~~~~~~~~~~~~~~

A malformed candidate is consumed up to and including the next beat with ``s_axis_tlast``. A candidate always
ends at its first beat with ``s_axis_tlast``, which can be its descriptor, whatever faults it has. It produces a
result that consists of the header beat alone, with the error flag set, pass flag 0, list code 0, A = 0 and
the tag of its first beat. The first beat of a candidate is always taken as its descriptor, whatever its
fields hold. Only the first fault of a candidate matters, because every fault gives the same result.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Beats consumed
   * - n below 6 or above 9
     - Up to and including the next ``tlast`` beat
   * - K below 36 or above 164, or K not below N
     - Up to and including the next ``tlast`` beat
   * - Mask with a zero count other than K
     - Up to and including the next ``tlast`` beat
   * - ``tlast`` on the descriptor, on a mask beat or on an LLR beat before the last
     - Up to and including that beat
   * - No ``tlast`` on the last LLR beat
     - Up to and including the next ``tlast`` beat, however many beats follow

The beat after the consumed ``tlast`` beat is the next candidate's descriptor.

Results
-------

Every candidate, good or malformed, produces exactly one result on ``m_axis``, and results leave in the order
in which their candidates arrived. A result is a header beat followed by ceil(A/64) payload beats, where
A = K - 24 is the payload length. ``m_axis_tlast`` is high on the last beat of a result, which is the header
when A = 0.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - Tag of the candidate's descriptor
   * - 23:16
     - A
     - Payload bits that follow, 0 for an error result
   * - 24
     - pass
     - The reported pass met the CRC check
   * - 25
     - error
     - The candidate was malformed
   * - 27:26
     - list
     - List size of the reported pass (0 for SC, 1 for list 2, 2 for list 4), 0 for an error result
   * - 63:28
     -
     - Zero

Bit t of payload beat b is payload bit a(64b + t), and bits at or beyond A are zero. ``m_axis_tdata`` is zero in
every cycle in which ``m_axis_tvalid`` is low. The egress holds two complete results, so the processor can
stall ``m_axis_tready`` for some time before the decoder stops taking candidates.

A good candidate is decoded first by SC. If its CRC check fails and LADDER bit 0 is set, it is decoded again
with list size 2. If it still fails, or the list-2 pass was skipped, and LADDER bit 1 is set, it is decoded
with list size 4. Decoding stops at the first pass that meets the check. The result reports the last pass
that ran, with that pass's list size, pass flag and payload. A failed result still carries the payload of the
chosen path.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Both limits are counted in ``clk`` cycles with ``m_axis_tready`` held high.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Figure
     - Limit
     - Measured as
   * - ``first_pass_latency_cycles``
     - 1,300
     - Worst SC first-pass success, from the cycle that accepts its last LLR beat to the cycle that transfers
       the last beat of its result
   * - ``cycles_per_candidate``
     - 2,000
     - Average over the sustained mix at N = 512, in which nine in ten candidates pass SC

The latency limit holds whether the decoder was idle or busy when the candidate arrived.

Registers
---------

The registers are reached through AHB-Lite on ``hclk``. An access is a NONSEQ or SEQ transfer with ``ahb_hsel``
and ``ahb_hready`` high. Every access must be a word access (``ahb_hsize`` = 3'b010) to a word address.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x50444543
     - Identification
   * - 0x04
     - LADDER
     - RW
     - 0x00000003
     - Bit 0 enables the rerun at list 2, bit 1 the rerun at list 4
   * - 0x08
     - STATUS
     - RO
     - 0
     - Bit 0 a candidate is being decoded, or its result waits for room in the egress, bit 1 a candidate
       waits in the ingress (complete, or with its
       ``tlast`` beat held), bit 2 the egress holds a result
   * - 0x0C
     - CANDIDATES
     - RO
     - 0
     - Results handed to the egress, of every kind
   * - 0x10
     - PASS_SC
     - RO
     - 0
     - Results that passed in SC
   * - 0x14
     - PASS_LIST2
     - RO
     - 0
     - Results that passed at list 2
   * - 0x18
     - PASS_LIST4
     - RO
     - 0
     - Results that passed at list 4
   * - 0x1C
     - FAILURES
     - RO
     - 0
     - Good candidates whose CRC failed after the ladder
   * - 0x20
     - ERRORS
     - RO
     - 0
     - Malformed candidates

Unused bits of LADDER and STATUS read as zero, and writes to them are ignored. The counters are 32 bits wide,
wrap, and count up when a result is handed to the egress. Only ``rst_n`` clears them, and only ``rst_n`` sets
LADDER back to 0x3.

ID lives in the fabric domain and answers with no wait states. Every other register lives in the decoder
domain and is reached through a four-phase request and acknowledge handshake. Such an access takes wait states
while the handshake runs, and a write is complete in the decoder domain before its access ends with OKAY. The
number of wait states depends on the phase of the two clocks and on whether the handshake has returned to idle
from the access before, so you must accept any number. ``ahb_hrdata`` is zero except in the last cycle of an
OKAY read.

The ERROR response takes two cycles, first ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. An
access ends with ERROR in each of these cases, and ERROR wins over an acknowledge that arrives in the same
cycle:

- ``ahb_hsize`` is not 3'b010, or ``ahb_haddr[1:0]`` is not zero,
- the address is above 0x20,
- a write to a read-only register,
- an access to a decoder-domain register while the fabric domain sees the decoder domain in reset,
- an access that is pending when either domain enters reset,
- any access while the fabric domain's own synchronized reset is asserted, ID included.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - LADDER write and the acceptance of a descriptor
     - The ladder is latched when a descriptor beat is accepted. A descriptor accepted before the write's
       address phase uses the old value, and one accepted after the OKAY uses the new value. A descriptor
       accepted while the write's handshake runs may use either.
   * - Counter read and an increment
     - The read returns the value that the counter holds at the ``clk`` edge that captures the request. An
       increment at that same edge is not included and shows in the next read.
   * - STATUS read and a change of state
     - The read returns the state at the ``clk`` edge that captures the request.
   * - Loading a candidate and decoding the one before
     - The ingress writes the other half of the channel buffer, so the two never meet. The ``tlast`` beat
       waits as described under Candidates.
   * - Two results for the egress
     - Results leave in candidate order. An error result waits for the results of earlier candidates.
   * - Two AHB accesses
     - AHB-Lite carries one data phase at a time, so accesses never overlap. A decoder-domain access that
       follows another may take extra wait states.

Resets
------

``rst_n`` resets the decoder domain and ``hresetn`` the fabric domain. Each must be held low for at least 32 ns
with its clock running, and the two may overlap in any way. Either clock may run below its rated frequency, at
any ratio to the other. Each reset then lasts at least 32 ``clk`` periods and 12.8 ``hclk`` periods, and the
times in ns given here scale with the periods. Each reset input is synchronized in its own domain for assertion
and release, so its effect starts two or three cycles of its clock after the input falls and ends two or three
cycles after it rises.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 20 40 40

   * - Port or state
     - ``rst_n``
     - ``hresetn``
   * - ``s_axis``
     - ``s_axis_tready`` low. A partly received candidate is dropped without a result.
     - No effect
   * - ``m_axis``
     - ``m_axis_tvalid`` low. A result that has not been sent completely is dropped.
     - No effect
   * - Decoding
     - Stops. The next beat after the reset is taken as a descriptor.
     - No effect
   * - LADDER and counters
     - 0x3 and zero
     - Unchanged
   * - AHB
     - Decoder-domain accesses end with ERROR while the fabric domain sees the decoder in reset. ID still
       answers OKAY.
     - Every access ends with ERROR while the fabric reset is asserted.

The demapper and the processor must restart their own stream ports whenever ``rst_n`` is asserted, at a
packet boundary. After the reset the demapper starts again with a descriptor, and the processor discards any
result that it had received only in part. This keeps both streams in frame, because the decoder itself drops
partial candidates and partial results.

A register access that meets a reset ends as follows. The phases are those of the handshake that a
decoder-domain access starts, and ID reads need no handshake.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Phase of the access when the reset asserts
     - ``rst_n`` alone
     - ``hresetn`` alone
     - Both
   * - Address phase taken, request not yet raised
     - ERROR, no effect in the decoder
     - ERROR, no effect in the decoder
     - ERROR, no effect
   * - Request raised, not yet served by the decoder
     - ERROR, no effect in the decoder
     - ERROR. The decoder may still serve the request, so a LADDER write may or may not take effect.
     - ERROR
   * - Served by the decoder, acknowledge not yet seen by the fabric
     - OKAY with the data that was read, or ERROR. LADDER is 0x3 after the reset in either case.
     - ERROR. A LADDER write has taken effect.
     - ERROR
   * - Ended with OKAY, handshake returning to idle
     - No effect on that access
     - No effect on that access
     - No effect on that access

A read that ends with OKAY always returns the data of the transfer it started, never a value cleared by a
reset. After ``rst_n`` rises, a decoder-domain access can still end with ERROR until the fabric domain sees
the release, which takes up to about 12 ns. After ``hresetn`` rises, every access ends with ERROR until the
fabric domain's own reset is released, three ``hclk`` cycles at most, and the next decoder-domain access can
then take a few extra wait states while the decoder domain sees the release.
