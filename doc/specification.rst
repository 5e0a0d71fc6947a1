==============================
Kirk-PDEC design specification
==============================

Design
======

Kirk-PDEC is the polar decoder for the downlink control channel of the handset modem. It takes one candidate
at a time from the demapper, decodes it by successive cancellation (SC) and checks the NR downlink CRC. If the
check fails, the same candidate is decoded again as a list decoder of size 2 and then 4, as far as the rerun
ladder allows, and decoding stops at the first pass that meets the check. One result per candidate goes to the
control-channel processor. The block is one flat ASAP7 level (top module ``pdec``) with a 1.0 GHz decoder
clock and a 400 MHz fabric clock for its registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Ingress
     - Beat parser and checks, channel-buffer writes, descriptor queue
   * - Channel buffer
     - One 128x64 two-port macro in two halves, so one candidate loads while the other decodes
   * - Lane array
     - LANES min-sum f/g elements in four lane groups (LANES = 32, or 16)
   * - Tree banks
     - Eight 64x64 two-port macros in four pairs, the bank crossbar and the lazy-copy stage pointers
   * - Partial sums
     - Four paths of N - 1 bits in registers, with their copy multiplexers
   * - Path control
     - Path metrics, the 8-to-4 sorter, per-path CRC syndromes with their column table, the survivor list, and
       the history macro (256x32 single port) with its traceback
   * - Rerun scheduler
     - Pass sequencing and tree traversal
   * - Egress
     - Result formatter with room for two results
   * - Fabric interface
     - AHB-Lite slave, decoder-domain registers and counters, and the crossings between the clocks

At list size L the lane groups and bank pairs are shared out among the L paths. In SC mode one path owns all
four. A path writes only its own bank pair and reads its parent's stages through its pointers, so survivors
never copy LLRs. Partial sums and CRC state are copied from the parent when a sort completes.

Function
========

This section defines the result bit for bit. The RTL must match the reference model ``model/pdec_model.py``,
which follows these rules.

Code
----

A candidate is a polar mother code of N = 2^n bits, n from 6 to 9, with K information bits (36 to 164, K < N).
The last 24 of the K bits are CRC bits, so the payload has A = K - 24 bits. The code word is x = u G_N, where
G_N is the n-th Kronecker power of F = [[1, 0], [1, 1]] in natural order, without bit reversal. Leaf i of the
decoding tree is u_i. Leaves marked frozen in the candidate's mask carry 0, and the other K leaves carry the
interleaved information bits in increasing leaf order. Rate matching is undone by the demapper, which delivers
N channel LLRs and the mask.

A node at stage s holds 2^s LLRs, L[0] to L[2^s - 1]. Its operations pair a = L[i] with b = L[i + 2^(s-1)] for
i < 2^(s-1). The root is at stage n and holds the channel LLRs. A node decodes its left child, which holds the
first 2^(s-1) leaves below it, before its right child.

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Channel LLR
     - 6-bit two's complement (-32 to 31), sign-extended to 8 bits. A positive LLR favours bit 0.
   * - Internal LLR
     - 8-bit two's complement, always within -127 to 127 (never -128)
   * - Hard decision
     - hd(x) = 1 if x < 0, else 0, so hd(0) = 0
   * - f(a, b)
     - Magnitude min(abs a, abs b), negative if exactly one of a and b is negative. The result is 0 when the
       smaller magnitude is 0.
   * - g(a, b, beta)
     - b + a if the partial sum beta is 0, b - a if it is 1, saturated to -127 to 127
   * - Partial sums
     - A node of 2^s bits forms beta[i] = left[i] xor right[i] and beta[i + 2^(s-1)] = right[i] from the
       partial sums of its left and right children.
   * - Path metric
     - 12-bit unsigned, starting at 0. At every leaf, frozen leaves included, abs(y) is added when the decision
       differs from hd(y) for the path's leaf LLR y, and the sum saturates at 4095.

The left child of a node receives f over its node's LLR pairs, and the right child receives g with the left
child's partial sums.

SC pass
-------

A frozen leaf is decided 0 and an information leaf is decided hd(y). The path metric is not used. The pass
meets the check when the CRC syndrome of the single path equals the target given under CRC check below.

List pass
---------

A list pass of size L (2 or 4) starts with one active path in slot 0 with metric 0, and the other slots
inactive. All paths walk the tree in lockstep.

At a frozen leaf every active slot keeps its slot, decides 0, and updates its metric.

At an information leaf every active slot p forms two children, (p, 0) and (p, 1), with child index
c = 2p + u for decision u and the child's metric after the penalty. The sorter keeps the L children with the
smallest key (metric, c), compared lexicographically. Equal metrics therefore go to the lower parent slot and
then to decision 0. The kept child of rank r (rank 0 has the smallest key) continues in slot r, with its
parent's partial sums, pointers and CRC syndrome. When fewer than L children exist, the slots beyond them stay
inactive. So at list 4 the first information leaf fills slots 0 and 1, and the second fills all four.

Note that SC is not a list of size 1. With both children of a path at 4095, a list pass keeps decision 0,
whereas SC decides hd(y).

Final choice and ladder
-----------------------

At the end of a list pass the reported path is the active slot with the lowest metric among those whose CRC
check passes, ties going to the lower slot. If none passes, the reported path is the active slot with the
lowest metric, ties to the lower slot, and the pass flag is clear. The payload is read from the reported path
by traceback.

The ladder value (register LADDER) is latched when the candidate's descriptor is accepted. SC runs first. If
it fails and bit 0 is set, list 2 runs. If the candidate has still not passed and bit 1 is set, list 4 runs.
The result reports the last pass that ran.

CRC and interleaver
-------------------

The CRC is CRC24C of TS 38.212, 5.1, with generator

    g(x) = x^24 + x^23 + x^21 + x^20 + x^17 + x^15 + x^13 + x^12 + x^8 + x^4 + x^2 + x + 1.

On the encoder side, as in TS 38.212, 7.3.2, the parity bits p_0 to p_23 are computed over 24 ones followed by
the payload a_0 to a_(A-1). The K bits are c_j = a_j for j < A and c_(A+t) = p_t. The RNTI is then added to
the last 16 bits, c_(K-16+t) = c_(K-16+t) xor r_t, where r_0 is the most significant bit of the RNTI. The
input interleaver of TS 38.212, 5.3.1.1, with Kmax = 164 gives c'_k = c_Pi(k). Pi is formed from the pattern
P(m) in the table below by keeping, in order, the entries that are at least 164 - K and subtracting 164 - K
from each. The k-th information leaf carries c'_k.

.. table:: Interleaver pattern P(m) of TS 38.212, Table 5.3.1.1-1

   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   m     +0    +1    +2    +3    +4    +5    +6    +7    +8    +9    +10   +11
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   0     0     2     4     7     9     14    19    20    24    25    26    28
   12    31    34    42    45    49    50    51    53    54    56    58    59
   24    61    62    65    66    67    69    70    71    72    76    77    81
   36    82    83    87    88    89    91    93    95    98    101   104   106
   48    108   110   111   113   115   118   119   120   122   123   126   127
   60    129   132   134   138   139   140   1     3     5     8     10    15
   72    21    27    29    32    35    43    46    52    55    57    60    63
   84    68    73    78    84    90    92    94    96    99    102   105   107
   96    109   112   114   116   121   124   128   130   133   135   141   6
   108   11    16    22    30    33    36    44    47    64    74    79    85
   120   97    100   103   117   125   131   136   142   12    17    23    37
   132   48    75    80    86    137   143   13    18    38    144   39    145
   144   40    146   41    147   148   149   150   151   152   153   154   155
   156   156   157   158   159   160   161   162   163
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

CRC check
---------

The decoder checks the CRC in interleaved order, so it never needs the de-interleaved bits during a pass. A
polynomial is handled as a 24-bit value whose bit t is the coefficient of x^t. Let m_k be the position in the
pattern of the k-th kept entry, so that Pi(k) = P(m_k) - (164 - K). Each path keeps a syndrome S, which starts
at 0 and, whenever the path decides 1 at its k-th information leaf, is XORed with the column

    col(m_k) = x^(163 - P(m_k)) mod g(x).

The column depends on the table position alone and not on K, so the 164 columns form one constant table of
164 by 24 bits. The leading ones and the RNTI are folded into the target. The pass meets the check when

    S = ones(K) xor R, with ones(K) = (x^K + x^(K+1) + ... + x^(K+23)) mod g(x),

where R holds the 16 RNTI bits at x^15 to x^0, with the most significant bit at x^15.

The decided bit of the k-th information leaf is payload bit j = P(m_k) - (164 - K) when j < A, and a CRC bit
otherwise. Payload bit i is a_i, so the result leaves in payload order.

Reference model and test cases
------------------------------

``model/pdec_model.py`` is plain Python. ``decode_pass(llrs, frozen, k, rnti, list_size, trace=False)`` runs one
pass and returns its pass flag, payload, reported slot, final metrics and syndromes.
``decode_candidate(beats, tlast_map, ladder)`` parses one candidate's beats and returns its result, and
``result_beats(result)`` gives the egress beats. With ``trace=True`` a pass also returns one record per leaf,
which you can print for a case with ``model/pdec_trace.py``.

.. list-table:: Leaf record
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - ``leaf``
     - Leaf index
   * - ``frozen``
     - Frozen flag of the leaf
   * - ``llr``
     - Leaf LLR of each slot, indexed by the slot before the leaf
   * - ``metric``
     - Metric of each slot after the leaf (list passes only)
   * - ``decision``
     - Decision of each slot at the leaf
   * - ``parent``
     - Slot, before the leaf, that each slot continues
   * - ``active``
     - Active slots after the leaf, bit q for slot q
   * - ``syndrome``
     - CRC syndrome of each slot after the leaf

Inactive slots hold ``None``. ``model/pdec_encoder.py`` is an encoder that follows TS 38.212 directly (CRC by
long division, interleaver, polar transform), and ``tests/test_model.py`` checks the model against it.

``tests/gen_cases.py`` writes the testbench's case files under ``tests/cases/``. It builds its frozen masks from
Bhattacharyya parameters at a design point 1.5 dB above the BPSK Shannon limit of the code rate, sends random
payloads as BPSK over AWGN, and quantizes the received values to 6-bit LLRs in steps of one sixth of the noise
standard deviation, saturated at -32 and 31. Every file holds records of 64 words of 128 bits, one word per line,
and ends with a record whose beat count is 0.

.. list-table:: Case record
   :header-rows: 1
   :widths: 15 85

   * - Words
     - Contents
   * - 0 to 47
     - Beats to send, in order, unused words zero
   * - 48
     - Bits 7:0 beat count, bit 8 malformed, 19:16 n, 31:24 K, 47:32 RNTI, 63:48 tag, 127:64 ``tlast`` map (bit b
       for beat b)
   * - 49, 50
     - Result of an SC pass alone. Word 49 holds the header in bits 63:0 and payload beat 0 in bits 127:64, and
       word 50 holds payload beats 1 and 2.
   * - 51, 52
     - Result of a list-2 pass alone, laid out in the same way
   * - 53, 54
     - Result of a list-4 pass alone
   * - 55
     - Bits 1:0 first pass that meets the check (0 SC, 1 list 2, 2 list 4, 3 none). A malformed record holds 3
       and the error header in all three results.
   * - 56 to 63
     - Zero

.. list-table:: Case sets
   :header-rows: 1
   :widths: 18 82

   * - File
     - Candidates
   * - ``sc.hex``
     - 22 at N = 64 to 512 and K from 36 to 164, 18 of them passing SC
   * - ``list.hex``
     - 20 whose first pass is at list 2 (8) or list 4 (8), or none (4), at every N
   * - ``mix.hex``
     - 90 at N = 512 with K from 36 to 164, of which 81 pass SC, and 3 each pass first at list 2, pass first at
       list 4, or fail
   * - ``latency.hex``
     - 8 at N = 512 that pass SC, four of them with K = 164
   * - ``corner.hex``
     - 16 with zero LLRs, equal magnitudes, full-scale LLRs, saturated g and metrics at 4095, each with ties in
       the list-2 and list-4 sorts
   * - ``malformed.hex``
     - 19 malformed candidates, one for each fault, each followed by a good candidate whose ignored bits are
       random
   * - ``probe.hex``
     - 8 at N = 512 and K = 130 with the right half of the channel at zero and a wrong RNTI, so that every pass
       fails. Each list-4 result then depends on all 256 stage-8 partial sums of one slot

The testbench holds every result that leaves without a sink stall since its last LLR beat to the cycle count
that the decoder schedule below gives for its passes.

Interfaces
==========

.. include:: interface.rst
   :start-after: .. The specification includes this document from the line below.

Clock-domain crossings
======================

``clk`` and ``hclk`` are asynchronous. Every signal that crosses between them goes through a two-flop
synchronizer wrapper (``pdec_sync``) or is held data that a synchronized level qualifies. Each crossing path is
bounded by a maximum delay of 1.0 ns, one decoder period, and hold is not checked across the clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Signal
     - From
     - To
     - Kind
   * - ``rst_n``
     - port
     - ``clk``
     - Reset synchronizer (``pdec_reset_sync``)
   * - ``hresetn``
     - port
     - ``hclk``
     - Reset synchronizer
   * - Decoder reset state
     - ``clk``
     - ``hclk``
     - Status bit, two flops
   * - Fabric reset state
     - ``hclk``
     - ``clk``
     - Status bit, two flops
   * - Request
     - ``hclk``
     - ``clk``
     - Handshake level, two flops
   * - Register index, write flag, write data
     - ``hclk``
     - ``clk``
     - Held data, qualified by the synchronized request
   * - Acknowledge
     - ``clk``
     - ``hclk``
     - Handshake level, two flops
   * - Read data
     - ``clk``
     - ``hclk``
     - Held data, qualified by the synchronized acknowledge

A two-flop synchronizer passes a level change within three cycles of its destination clock, one for an edge
that misses it and two for the stages.

Register handshake
------------------

Every LADDER write and every read of a decoder-domain register passes through one four-phase level handshake:

1. The fabric side takes the access in its address phase and holds the bus in wait states.
2. When its synchronized acknowledge is low, it loads the held register index, write flag and write data, and
   raises the request.
3. The decoder side sees the request through its synchronizer. It performs the write, or loads the held read
   data, and raises the acknowledge in the same edge.
4. The fabric side sees the acknowledge, ends the access with OKAY (returning the held read data for a read),
   and lowers the request.
5. The decoder side sees the request low and lowers the acknowledge. The fabric side starts no new request
   until it sees the acknowledge low.

The held data registers of both sides are not reset. Each is loaded only when a transfer starts, at step 2 or
3, and stays unchanged until the handshake has returned to idle, so a sample by the other side always sees
settled bits. The decoder side serves a request only after it has seen the request low since its own reset,
and never while it sees the fabric domain in reset. A request that the fabric side has already ended with
ERROR is therefore never served late, and a request left high by a reset is never taken for a new one.

Each domain's synchronized reset state is carried into the other domain as a status bit. The fabric side uses
the decoder's to end a pending access with ERROR, and to refuse new decoder-domain accesses with ERROR, while
the decoder domain is in reset. The decoder side uses the fabric's to stop serving requests.

Reset structure
===============

Each reset input passes through a two-flop synchronizer in its own domain, for assertion as well as release.
Every other flop resets synchronously from the synchronizer's output or has no reset, because ASAP7 has no scan
flop with an asynchronous reset. Your clocks must therefore run while a reset is asserted. In test mode
(``test_mode`` high) the reset synchronizers are bypassed. The synchronized reset is ORed into the enable of
every clock gate, so gated flops see the edges that reset them.

From the first edge at which a domain's synchronized reset is asserted, its ports accept nothing. The memories,
the held data registers of the handshake and the data paths that every use overwrites first are not reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the decoder domain. The ingress expects a descriptor, both channel-buffer halves are free, the
       decoding stops, the egress is emptied, LADDER returns to 0x3 and the counters to zero. The decoder side
       of the handshake drops its acknowledge.
   * - ``hresetn``
     - Clears the fabric domain. The AHB response state machine ends a pending access with ERROR and drops the
       request. Decoding, LADDER and the counters are not affected.

AHB response during the fabric reset
------------------------------------

The response state machine is cleared by the synchronized fabric reset, with one exception. An access that is
pending, or whose address phase arrives, while that reset is asserted is converted into the two-cycle ERROR.
In each reset cycle the machine loads its first ERROR phase from the pending flag or a new access, clears the
pending flag and the request, and lets the second ERROR phase follow the first. The bus therefore never sees a
data phase dropped, and every flop of the machine is known within three ``hclk`` cycles of the synchronized
reset. The same machine gives ERROR priority over an acknowledge that arrives in the same cycle.

Minimum reset length
--------------------

A reset must last until every flop of its domain is reset and both sides of the handshake are idle. The tables
below add the worst case of each step, taking 0.5 ns for the path from the reset port to its synchronizer, 1.0
ns for each crossing path, and three destination cycles for each synchronizer.

.. list-table:: Decoder reset alone
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - ``rst_n`` reaches its synchronizer, which asserts the decoder reset
     - 0.5 + 3 x 1.0 ns
   * - The reset state reaches the fabric side
     - 1.0 + 3 x 2.5 ns
   * - The fabric side ends a pending access with ERROR and drops the request
     - 2.5 ns
   * - The request's fall reaches the decoder side
     - 1.0 + 3 x 1.0 ns
   * - Total
     - 18.5 ns

The gated flops of the decoder domain are reset one cycle after the synchronized reset, 4.5 ns after
``rst_n`` falls, and the fabric side's last possible sample of the held read data falls within the second
step.

.. list-table:: Fabric reset alone
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - ``hresetn`` reaches its synchronizer, which asserts the fabric reset
     - 0.5 + 3 x 2.5 ns
   * - The fabric side drops the request and starts ERROR for a pending access
     - 2.5 ns
   * - The request's fall reaches the decoder side
     - 1.0 + 3 x 1.0 ns
   * - The decoder side drops the acknowledge
     - 1.0 ns
   * - The acknowledge's fall reaches the fabric side
     - 1.0 + 3 x 2.5 ns
   * - Total
     - 24.0 ns

The fabric reset state reaches the decoder side 4.0 ns after the fabric reset asserts, which stops the
decoder from serving a request well inside this chain. The decoder side's last possible sample of the held
request data falls within the third step.

The longer chain, 24 ns, is rounded up to 32 ns with 8 ns of margin, and the same minimum applies to both
resets. That is 32 ``clk`` cycles and 12.8 ``hclk`` cycles. When both resets are asserted together, each
domain's own chain is shorter than above. From a random start state every flop that has a reset is known
within 16 ns, and the held data registers, which have none, are loaded before any use.

Resets and the neighbours
-------------------------

A decoder reset in the middle of a packet drops the partial candidate in the ingress and the partial result
in the egress. The demapper and the processor must therefore restart their own stream ports at a packet
boundary whenever ``rst_n`` is asserted. The demapper resumes with a descriptor, and the processor discards a
result that it had received only in part. Both streams are then in frame again when the reset ends.

Decoder schedule
================

Pipeline
--------

Every beat of a tree operation passes five pipeline stages in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Issue
     - The scheduler picks the operation, its beat and its addresses.
   * - Read
     - The bank or channel-buffer address is at the macro pins.
   * - Crossbar
     - Read data (or another group's stage-register word) crosses to the operand registers.
   * - Execute
     - The lanes compute f or g into the output registers and the stage registers.
   * - Write
     - The output registers are written to the bank pair of the group.

An f that reads the stage written by the operation before it takes its operands straight from the
group's own stage registers in the execute stage, so a chain of dependent steps costs one cycle each.
A word written in the write stage can be read one cycle later at the earliest, so an operation whose
result goes to the banks is followed by three idle issue cycles before the next operation reads it.

Operation costs
---------------

W is the number of lane groups per path (4 in SC mode, 2 at list 2, 1 at list 4). Costs are issue
cycles at LANES = 32 (8 lanes per group).

.. list-table::
   :header-rows: 1

   * - Operation
     - Operands from
     - Beats
     - Idle cycles after
   * - Top stage (f or g to stage n-1)
     - channel buffer, a and b words alternately
     - N/8
     - 3 when stage n-1 is held in the banks
   * - To stage s of 6 or more
     - banks, own pair of each group
     - 2^s / (8 W)
     - 3
   * - To stage 5
     - banks, one pair per beat through the crossbar
     - 4
     - 0
   * - To stages 4 to 1
     - stage registers of the path's first group
     - 2 for stage 4, else 1
     - 0
   * - SC leaf pair
     - stage 1 in the output registers
     - 1
     - 0
   * - List leaf
     - stage 1
     - 1
     - 5 after an information leaf (sort loop)

Stage vectors of 32 LLRs and fewer are held in each group's stage registers: 32 + 16 + 8 + 4 LLRs,
480 flops per group and 1,920 in total. The stage-1 pair stays in the output registers.

Channel-buffer reads
--------------------

Half h of the channel buffer holds words 64h to 64h + 63, and word 64h + w holds channel LLRs 8w to
8w + 7 of its candidate with the frozen flags of leaves 8w to 8w + 7. Each of the two top-stage
operations of a pass reads the N/8 words of the candidate once. The frozen flags are fetched a word at a
time ahead of the leaves, in cycles that no top-stage beat uses, and every word is fetched once per pass.
A pass therefore reads each word of its candidate exactly three times and reads no other word, and the
channel buffer is not read between passes. The testbench counts the reads in the macro model and holds
every stretch of traffic between two idle points without a decoder reset to these totals.

SC pass
-------

A node of 32 leaves runs inside lane group 0 in 2 x 2 + 4 + 8 + 16 operation cycles and 16 leaf
pairs, 48 cycles. Each larger node adds its two operations (f, then g after the left child):

.. list-table::
   :header-rows: 1

   * - Node size
     - Cycles
   * - 32
     - 48
   * - 64
     - 2 x 4 + 2 x 48 = 104
   * - 128
     - 2 x (2 + 3) + 2 x 104 = 218
   * - 256
     - 2 x (4 + 3) + 2 x 218 = 450
   * - 512
     - 2 x (64 + 3) + 2 x 450 = 1,034

At N = 512 the latency from the accepted last LLR beat to the last result beat is 1,052 cycles,
against 1,300 allowed. The testbench's latency and workload runs measure the same 1,052 cycles
(first_pass_latency_cycles) on the whole block.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Ingress accepts the last LLR beat while core_ready is high.
   * - 1
     - cand_valid is high and the core takes the candidate (cand_take).
   * - 2
     - pass_start.
   * - 3 to 6
     - The scheduler waits for leaf_ready from path control.
   * - 7 to 1,040
     - 1,034 issue cycles of the pass.
   * - 1,044
     - Decisions of the last leaf pair (sc_valid).
   * - 1,045
     - pass_end.
   * - 1,047
     - CRC verdict (result_valid).
   * - 1,048
     - The result is handed to egress (res_valid and res_ready).
   * - 1,049
     - Header beat.
   * - 1,050 to 1,052
     - Payload beats 0 to 2.

List passes
-----------

A list pass follows the SC order one leaf at a time. Nodes of 32 leaves cost 64 operation cycles
each, and every information leaf adds the five-cycle sort loop. The crossbar read of a parent's
stage after a sort falls into sorter cycle 5, so it costs nothing extra. At N = 512 the issue cycles
are

    134 + 4 (16/W + 3) + 8 (8/W + 3) + 16 x 4 + 16 x 64 + 5 (K - 1)

which gives, from pass_start to pass_end with the start and drain cycles, 2,150 cycles at list 2
and 2,214 cycles at list 4 for K = 164. The traceback in path control adds K + 2 cycles, so a list-2
pass takes 2,316 cycles and a list-4 pass 2,380 cycles from pass_start to the verdict. All four
figures were measured in the core simulation.

After the issue of the last leaf the scheduler drains for 8 cycles when that leaf is an information
leaf of a list pass, and for 4 cycles otherwise, before it raises pass_end. The 8 cycles are the 4
pipeline stages that carry the leaf to path control and the 4 sorter stages, so the sorter is busy in
each of the four cycles before pass_end. The traceback starts only when the sorter is idle, at pass_end or
later. tests/formal/prove_drain.sh proves the sorter part on the ladder, scheduler and path control, and
that a drain of 4 cycles after an information leaf as well would change nothing at their outputs.

Sustained mix
-------------

An SC candidate occupies the core for 1,049 cycles from one cand_take to the next, because ingress
loads the next candidate while the current one decodes and egress buffers two results. A candidate
that fails SC and list 2 and runs list 4, with K = 164, occupies it for 1,049 + 2,317 + 2,381 =
5,747 cycles. Nine SC candidates and one such candidate average (9 x 1,049 + 5,747) / 10 = 1,519
cycles per candidate, against 2,000 allowed. The testbench's workload run, whose reruns have a
range of K, measures 1,371 cycles per candidate (cycles_per_candidate).

Floorplan and clocking
======================

Outline
-------

The block is a strip with a 3:1 aspect ratio, long side east to west, placed between the demapper to the south
and the control-channel processor to the north. The outline follows from the synthesized area at 50% starting
utilization, and RTL freeze fixed it at commit 7608814 (LANES = 32), the last change to rtl/. The figures below are
from the floorplan stage's measurement of that synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at synthesis
     - 7,127.7 um2 (57,308 cells)
   * - Macros
     - 2,504.7 um2 (eight 8.36 x 28.0, one 8.36 x 33.6, one 8.36 x 42.0 um)
   * - Core at 50% utilization and 3:1
     - 240.57 x 80.19 um (297 rows of 0.27 um, 4,455 sites of 0.054 um), 49.9% starting utilization
   * - Die
     - 247.05 x 82.35 um (3.00:1), with margins of 1.08 um north and south and 3.24 um east and west

The core height is sqrt(19,265 / 3) = 80.1 um rounded to whole rows, and the width is three times the height
rounded to the 0.054 um site. The die that the modem floorplan sees is the 3:1 strip itself: four rows (1.08 um)
north and south hold the pins and the grid edge, and 60 sites (3.24 um) east and west, where no pins stand,
bring the die to 247.05 x 82.35 um on the site and row grid. The limits hold the die's width, height and area,
and scripts/check_floorplan.py checks them on the placed database. flow/settings.tcl holds the outline as ``core_width`` and ``core_height``, and the
floorplan stage no longer derives it, so a later netlist changes only the utilization.

Macro row
---------

The ten macros stand in one row on the centre line, unrotated, in the order below. Each bank pair faces one logic
column with its pins, and macros without pins between them stand back to back. B0 and B7 are flush with the west
and east core edges.

.. code-block:: text

   west                                                                  east
   B0 col0 B1 | B2 col1 B3 | CB centre HIST | B4 col2 B5 | B6 col3 B7

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Pins face
   * - B0, B2, B4, B6
     - ``u_core.g_bank[0,2,4,6].u_bank.u_macro``
     - MY
     - east
   * - B1, B3, B5, B7
     - ``u_core.g_bank[1,3,5,7].u_bank.u_macro``
     - R0
     - west
   * - CB (channel buffer)
     - ``u_chan_ram.u_macro``
     - MY
     - east
   * - HIST (history)
     - ``u_core.u_path_ctrl.u_hist_ram.u_macro``
     - R0
     - west

The ten macros take 83.6 um of the width, so each of the five columns is (240.57 - 83.6) / 5 = 31.37 um wide.
The banks span 27.2 to 55.2 um in height, which leaves bands of about 26 um north and south of the row for
ingress (south) and egress and the fabric interface (north). A halo of 1.08 um (x) and 0.54 um (y) keeps cells
off the macro edges.

Columns
-------

Column q holds lane group q with its operand, output and stage registers, its partial-sum slices and its path
metric. The register-site script (flow/sites.tcl) finds these registers by name in each netlist and fixes them
before global placement. The operand and output registers stand in bit-sliced stacks beside the data pins of the
two banks of the pair, and the partial-sum slices are stacked in slice order over the full height of the column
(design review finding 8). The scheduler, path control and the CRC have no fixed sites. The placer puts them in the centre column between
the channel buffer and the history macro and in the band north of it, next to egress. The densities below count every placed cell whose centre lies in the column, over
the column's full height, after placement repair of commit 7608814.

.. list-table::
   :header-rows: 1

   * - Column
     - Between
     - Partial-sum slices
     - Density
   * - col0
     - B0 and B1
     - 143
     - 45.3%
   * - col1
     - B2 and B3
     - 128
     - 54.0%
   * - centre
     - CB and HIST
     - none
     - 48.2%
   * - col2
     - B4 and B5
     - 120
     - 53.3%
   * - col3
     - B6 and B7
     - 120
     - 41.2%

Register sites
--------------

The site script maps each scripted register bit to its column and bit from the flop's instance name. A netlist
that is flattened before its flops are named can give an output or metric register the name of a port that it
drives unchanged, so the script also reads those port names. Every name form can carry the cell-type suffix
that Yosys adds when it names a flop after its wire (``$_DFF_P_``). In the table, q is the lane group and n the
bit of the named vector, with W = 8 LANES / 4 bits to a lane group's output word.

.. list-table::
   :header-rows: 1

   * - Register
     - Name in the netlist
     - Column and bit
   * - operand_a, operand_b
     - ``u_core.g_group[q].u_group.operand_a_reg[n]``, ``operand_b_reg[n]``
     - q, n
   * - output
     - ``u_core.g_group[q].u_group.output_reg[n]`` or ``output_word[n]``
     - q, n
   * - output
     - ``u_core.output_word[n]``
     - n / W, n mod W
   * - output
     - ``u_core.g_bank[i].write_data[n]`` or ``u_core.g_bank[i].u_bank.write_data[n]``
     - i / 2, n mod W
   * - output
     - ``u_core.u_leaf_pair.llr_a[n]``, ``llr_b[n]``
     - 0, n and 0, 8 + n
   * - metric
     - ``u_core.u_path_ctrl.metric_reg[n]``, ``u_sorter.metric[n]`` or ``u_traceback.metric[n]``
     - n / 12, n mod 12
   * - psum
     - ``u_core.u_psum.g_column[q].psum_reg[n]``
     - q, n (slice n / 4)

The script stops with an error when a flop looks like a scripted register but matches no form, when an expected
bit is missing, when two flops map to one bit or a flop to a bit without a site, and when a register finds no
free site. At LANES = 32 it expects
2,860 registers. scripts/check_register_sites.py reads the same forms after routing.

To check a new netlist before you run the flow on it, give its synthesized database to the mapping target:

.. code-block:: text

   make check-sites-map SITES_NETLIST=path/to/1_synth.odb

The target runs the floorplan, macro, tap and scan-swap stages again in build/flow/sites_map and then the site
script with ``SITES_MAP_ONLY=1``, which maps and places every register and writes nothing. It takes about half a
minute and ends with a line such as ``sites: 2860 registers, 2860 found, 2860 placed, 0 left over``. Without
SITES_NETLIST it reads build/flow/1_synth.odb, and ``make ci`` runs it that way.

Pins and power
--------------

Ingress pins and ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` are on the south edge, ``clk`` at
the middle of the edge below the centre column, so that its tree reaches both ends of the strip equally. Egress,
AHB-Lite, ``hclk``, ``hresetn`` and ``scan_out`` are on the north edge. The east and west edges carry no pins.
Signal pins are on M5 at a spacing of 0.384 um. Signals route on M2 to M7.

The grid runs from M1 and M2 rails through M5, M6 and M7 stripes to M8 and M9 straps, with the supply pins on
M9. M5 stripes cross the macros' M4 supply pins in a grid of their own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - 0.018 rails
     - every row
   * - M5
     - 0.120
     - 5.4 (2.7 over the macros)
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8
     - 1.600
     - 10.8
   * - M9
     - 1.600
     - 21.6

Clocks
------

``clk`` enters at the south edge and drives the lane groups, the partial-sum columns, path control, the banks,
the channel buffer and the history macro. ``hclk`` enters at the north edge and drives only the fabric interface
and its synchronizers. Clock gates on the ASAP7 ICG cell sit at the root of each lane group, each partial-sum
column, the sorter, the history path and the counters, with ``scan_en`` on their test enable and the
synchronized reset ORed into their enable.

The trees are built after placement (flow/cts.tcl) in this order:

1. Each clock port drives a BUFx12 at the die edge, because the port's BUFx4 driver cannot reach a root in the
   middle of the strip within the slew limit.
2. The clock gates, which the wrapper instantiates as ICGx1, are sized to ICGx4.
3. The SRAM clock pins are taken off the tree builder, which would otherwise give them a tree of their own.
4. The builder makes the trees of LVT buffers (BUFx16f root, BUFx4 to BUFx12 below), with sink clusters of at
   most 16 registers within 20 um, the same number of buffer levels above every sink (``-balance_levels``) and
   its own delay buffers between gated and ungated branches. The builder clusters without regard to the
   macros, so each sink whose leaf buffer stands on the other side of a macro is moved to the nearest leaf of
   the same tree on its own side. A leaf that reached across the history macro read 89 ps of slew in
   extraction.
5. Each SRAM gets a BUFx16f beside its clock pins, fed from the net that feeds the leaf buffer of its nearest
   register, so the macro is clocked one buffer level down like the registers that launch its inputs and
   capture its read data.
6. Clock wires over 40 um are rebuffered with LVT buffers of BUFx5 and up.
7. Steps 5 and 6 unbalance what the builder balanced, so a pass of the project's own (flow/clock_balance.tcl)
   balances the latencies again on placement parasitics at SS. It reads every sink's clock arrival, and top
   down delays each subtree whose latest sink is at least one delay cell (BUFx2) earlier than the clock's
   latest sink by a chain in front of its driver, so that one chain serves the whole subtree. A leaf net whose
   sinks spread over more than a delay cell has its early sinks moved to a copy of its driver, which the next
   pass can delay on its own. Each pass measures the delay that the previous chains gave, and the next chains
   fall short of their room rather than over it. The design target is the clock's latest sink, about 440 to
   470 ps from the port on placement parasitics, and a skew of at most 35 ps.

Placement parasitics put every clock wire on M5, and the global routes spread the same tree over 77 ps. The
same balancing run again on the global routes' parasitics, routing the changed nets after each pass, brought
that spread to 34 ps at about 510 to 545 ps of insertion in a trial on an unpadded placement. The trial's next
step, repair_design, then stopped with ``[ERROR EST-0104] inconsistent parasitics state``. A second trial, which
balanced after repair_design, stopped in its first incremental route with ``[ERROR GRT-0116] Global routing
finished with congestion``. The global route stage therefore does not balance yet, and the tree that reaches
detailed route is balanced on placement parasitics only.

The SDC holds every pin of the clock trees to 60 ps of slew at every corner. The SDC is then read again, so that
the port budgets follow the built tree, and setup and hold are repaired at both corners, with the shift-mode
hold checks of the reset inputs added. The figures of the routed trees are in the README.

The global route stage (flow/groute.tcl) locks every cell of the clock trees, so that legalization after its
repairs moves only new cells and the trees keep their routes. It repairs slew and capacitance with a 30%
margin, because extraction read up to twice the global-route slew on slow pins, then setup with 25 ps of
margin, slew again, hold with 10 ps, and slew once more behind the hold buffers, routing the changed nets
after each step.

Post-route ECO
--------------

Timing repair before routing works on estimated wires. On the first routed layout, sign-off's extraction showed
setup 51 ps short at SS and 138 pins over the Liberty slew limit, where global-route parasitics had shown
+8.5 ps and no slew miss; four clock-tree pins were over the 60 ps clock slew limit, four port registers were
clocked more than 50 ps before the mean arrival, and 127 ports met logic directly. Up to two rounds therefore work
on the routed database, each in four steps:

* extraction (flow/extract.tcl; stages 15_extract and 16_extract) with the platform's extraction rules and via
  resistances, as sign-off extracts, writing only the SPEF. Extraction rewrites every net's wire in its own
  order, and the detailed router reads such wires as broken, so no session that extracts writes a database;
* threshold-voltage swap (flow/eco_swap.tcl; stages 15_swap and 16_swap), which swaps cells on setup paths to
  a faster threshold voltage (LVT to SLVT) until setup has 10 ps of margin. The cells of one function and size
  differ between thresholds only in their implant layers, so a swap keeps every wire, and the extraction stays
  exact. The resizer's swaps make the global router drop the wires of the swapped cells' nets, so one session
  lists the swaps and a second applies them with the database's own master swap, which keeps the wires (on the
  previous outline's routed layout, 81 swaps took setup from -46.5 to -30.8 ps with every net still routed).
  A third session reads the swapped database, adds to every port's 0 ps hold budget the register nearest the
  mean clock arrival at each loaded corner alone (add_corner_port_hold_budgets in flow/corners.tcl), which is
  the register that sign-off refers the budget to when it times that corner, and moves a buffer or inverter on
  each path with less than 1 ps of hold slack to the next slower threshold voltage (SLVT to LVT, LVT to RVT),
  the one with the most setup slack on the path and at least 100 ps of it;
* repair (flow/eco.tcl; stages 15_eco and 16_eco), which reads the SPEF at both corners and then:

  1. cuts each clock wire whose far loads exceed the clock slew limit with a buffer of the leaf's size halfway
     to them;
  2. (first round) moves each port register that is clocked more than 45 ps (with the 5% late derate) before
     the mean arrival to a leaf net of the same clock and gates within 20 um whose registers are clocked near
     the mean, or else clocks it through a chain of buffers (BUFx2, the last one of the leaf driver's size),
     shared by the port registers of one leaf;
  3. (first round) gives a BUFx4 beside its pin to any data port that has lost the buffer of placement
     repair, which normally finds none;
  4. repairs slew and capacitance, then setup with 10 ps of margin, then hold, against the extracted
     parasitics. Hold is repaired with 10 ps of margin once the round has changed a wire, since the new wires
     will differ from the extraction, and otherwise only where it misses;
  5. legalizes only the new and resized cells, with every other cell (a swapped one included) locked, clears
     the wires of every net whose pins changed or moved, and routes those nets globally;

* detailed route (flow/eco_route.tcl; stages 15_eco_route and 16_eco_route). The router assigns tracks and
  routes every net again from the guides, not only the cleared ones: on the clean build its first pass took
  as long as the first detailed route's, so a round's routing takes about as long as detailed route itself
  (3.3 hours at eight threads). A round whose swaps met every check has cleared no wire, and the router is
  not run.

For that reason the build finishes from the first round's swap and leaves out its repair and routing, so
every repair that adds a cell has to be made before detailed route. ``make ECO_ROUNDS=1`` runs the first
round in full, ``make ECO_ROUNDS=2`` adds the second, and ``make ECO_ROUNDS=0`` takes the detailed route as
it stands.

Placement repair gives every data port a BUFx4 beside its pin (flow/ports.tcl) before it repairs the design,
so the ports' loads and drives stay off the logic from the start. The net between the pin and the buffer keeps the port's
name, because a netlist names a port's net after the port, and it is marked dont_touch, so that no repair
removes the buffer or puts a cell before it. The final stage (flow/final.tcl) still checks that every port sits
on a net of its own name, swaps the names if not, and stops if any port is left on a net of another name.

The second round repairs only if its own extraction finds a setup, hold, slew or capacitance miss left by the
first, whose new nets had no extracted parasitics while it repaired; otherwise its database passes through
unchanged. Sign-off's own extraction judges the result.

In shift mode test_mode bypasses the reset synchronizers and the tester drives rst_n and hresetn like any other
input, with 0 ps of input hold at the mean clock arrival; the synchronizers' first stages then see a hold check
that the functional constraints leave out. The ECO sets that check for the two inputs before its hold repair,
so that one routing pass serves both modes. The shift constraints bound a crossing to one 10 ns shift period.

The block is one flat level, so there is no hierarchy whose timing must be checked flat. Sign-off times the
whole layout at once.
