Mutant survivors
================

Every run of ``signoff run signoff/pdec.toml --only mutants`` on this RTL draws the same 150 mutants. Two
rounds of testbench work answered the survivors. The second round caught three of the last six and proved a
fourth equivalent. The third round proved a fifth, 99, equivalent at the ports and took 91 as far as a lemma
that stayed undecided. The fourth round proved that lemma, so 91 is proved to change no port as well. Three
remain survivors in the tool's count.

First round
-----------

``signoff run signoff/pdec.toml --only mutants -j 4`` was run before and after the testbench changes of
commit 56ec6a1. Both runs drew the same 150 mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - all modules
     - 26 of 30
     - 26 caught, survivors 0, 5, 13, 29
     - 29 caught, survivor 5
   * - control logic
     - 14 of 20
     - 15 caught, survivors 90, 91, 92, 99, 104
     - 15 caught, the same five

.. code-block:: text

   before: PASS  mutants      2 of 2 items passed, 667 s
   after:  PASS  mutants      2 of 2 items passed, 621 s

Two changes caught three of the four survivors over all modules:

- Schedule check. Every result that leaves without a sink stall since its last LLR beat is held to the cycle
  count that the decoder schedule of the specification gives. About 570 results per run match exactly, at every
  N from 64 to 512, in SC, list 2, list 4 and failing passes. Mutant 13 (``pdec_walker.sv`` line 148, bit 1 of
  ``wait_count`` set after each operation) made an SC pass at N = 512 take 2,554 cycles instead of 1,052.
- Partial-sum probes. ``tests/cases/probe.hex`` holds eight list-4 candidates at N = 512 and K = 130 whose
  passes all fail, so the reported path is the lowest-metric one, and its payload depends on all 256 stage-8
  partial sums of one slot. They caught mutants 0 and 29 (``pdec_psum.sv`` lines 114 and 115, column 3,
  stage 8, slots 2 and 3).

The six survivors left change no value or cycle at the ports. Each was run with the schedule check on:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why no port sees it
   * - 104
     - ``pdec_walker.sv`` line 152, list passes drain 4 cycles instead of 8
     - The traceback waits for the sorter, which is still busy with the last leaf's sort, so the verdict comes
       at the same cycle.
   * - 5, 90, 92
     - ``pdec_frozen_bits.sv`` lines 70 and 40, ``pdec_scheduler.sv`` line 179, extra frozen-bit reads
     - The reads repeat a word already fetched, or one that the next pass discards, and take the channel buffer
       port only in cycles that no top-stage beat uses. Only power changes.
   * - 91
     - ``pdec_scheduler.sv`` line 393, frozen list leaves skip their partial-sum clear
     - The stage operation before each even frozen leaf performs the same clear one to three cycles earlier, on
       stages that are not read before the leaf.
   * - 99
     - ``pdec_kept_index.sv`` line 214, entry 0 refilled on a pop from an empty queue
     - A pass starts with two entries present and the queue refills faster than leaf pairs pop, so no pop
       exceeds the queue.

These reasons came from reading the RTL and from the runs with the mutants on. None of them was proved
formally in this round.

Second round
------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (commit 42e1411)
     - After (commit 29dec54)
   * - all modules
     - 26 of 30
     - 29 caught, survivor 5
     - 30 caught
   * - control logic
     - 14 of 20
     - 15 caught, survivors 90, 91, 92, 99, 104
     - 17 caught, survivors 91, 99, 104

.. code-block:: text

   before: PASS  mutants      2 of 2 items passed, 753 s
           all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   after:  PASS  mutants      2 of 2 items passed, 804 s
           all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Both runs used ``-j 3``. The bench passed on the RTL of commit 29dec54
(``signoff run signoff/pdec.toml --only lock,design,bench -j 3``), and ``scripts/check_reset_x.sh`` passed
with the changed channel-buffer model.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 142 s
   figures: bench_first_pass_latency_cycles=1052 bench_cycles_per_candidate=1371.2

Channel-buffer reads
~~~~~~~~~~~~~~~~~~~~

Mutants 5, 90 and 92 add frozen-bit reads that fetch a word again or fetch one past the candidate. The data
read is the same or unused, so no port sees them. The specification now states how often a pass reads the
channel buffer (Decoder schedule, Channel-buffer reads): every word of the candidate exactly three times, no
other word, and nothing between passes. The channel-buffer model counts its reads by word in the package
``pdec_channel_reads``. The testbench adds three reads per word of the candidate for every pass that a result
shows, and at every idle point compares the two halves together with the counts. A span that holds a decoder
reset, or a result whose ladder value is uncertain, is not compared. On the RTL every run passes, for
example:

.. code-block:: text

   list: channel-buffer reads checked against 220 passes in 8 spans without a decoder reset
   corner: channel-buffer reads checked against 88 passes in 8 spans without a decoder reset
   workload: channel-buffer reads checked against 105 passes in 3 spans without a decoder reset

The two decoder-reset runs check no pass, because every span of theirs holds a reset. Each of the three
mutants fails the malformed run, which the tool runs first:

.. code-block:: text

   5:  ERROR: [8749.5 ns] channel-buffer word 1 of a half read 76 times, 19 passes read it 57 times
   90: ERROR: [8749.5 ns] channel-buffer word 1 of a half read 200 times, 19 passes read it 57 times
   92: ERROR: [8749.5 ns] channel-buffer word 7 of a half read 62 times, 19 passes read it 57 times

The first whole run with this check failed 30 of the 48 gate-level runs on each netlist, all but the
reset_decoder and reset_both runs and the runs of one seed. Each failing run counted one word one read too many
at its first idle point. The word depends on the start values, 63 from all ones on both netlists, and 44 and
19 on the synthesized netlist or 43 and 9 on the final netlist from the failing random seeds:

.. code-block:: text

   ERROR: [7869.5 ns] channel-buffer word 63 of a half read 10 times, 3 passes read it 9 times

A copy of the channel-buffer model that prints every read was built into both netlists' ahb runs. It puts that
read at the first clock edge, 0.5 ns, on both netlists. ``rst_n`` is low from 0 ns, but ``chan_read_enable``
resets synchronously, so its power-up value of 1 acts at that edge with the power-up ``chan_read_addr`` (127
from all ones). From all ones the synchronizer's output asserts at the 1.5 ns edge and the read enable is reset
from the 2.5 ns edge on. ``rst_n`` rises at 32.756 ns, the ports open at 35.5 ns and the first pass reads at
1601.5 ns. No other read falls before the first pass. Gate-level runs start every register and uninitialised
bench variable at all ones (``+verilator+rand+reset+1``) or at random values from a seed
(``+verilator+rand+reset+2 +verilator+seed+N``), so a seed whose read enable starts at 0 passes. The decoder
reset runs pass because their first span holds a decoder reset and is not compared.

.. code-block:: text

   TRACE read 0.500 ns address 127 word 63 count 1 rst_n 0 synchronized 1
   TRACE read 1601.500 ns address 0 word 0 count 1 rst_n 1 synchronized 1

The testbench now starts its counts when the ports open after the power-up reset, because a read before the
reset acts belongs to no pass. Every later span is compared as before. All 48 runs on each netlist pass with
this bench, repeated from the tool's command lines, and the RTL runs check the same passes and spans as above.
The gate-level group of the tool was not run again. A copy of the frozen-bit prefetch that never marks a fetched word as pending, so that each word is
fetched again until its data arrives, still fails on the RTL, with every result correct:

.. code-block:: text

   ERROR: [8749.5 ns] channel-buffer word 0 of a half read 95 times, 19 passes read it 57 times
   malformed: channel-buffer reads checked against 19 passes in 2 spans without a decoder reset
   BENCH FAIL

Drain length, mutant 104
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ends every list pass 4 cycles after its last leaf instead of 8, so pass_end comes 4 cycles early.
The specification now states the drain and why it is 8 cycles (Decoder schedule, List passes). Only the ladder
and path control read pass_end, so ``tests/formal/prove_drain.sh`` takes the ladder, the scheduler and path
control as its scope (``tests/formal/pdec_end_of_pass.sv``). Every other input of the scope is free, except
that a good descriptor has n from 6 to 9, as the ingress ensures. The history macro is cut out: its pins are
outputs and its read data is a free input. The scope toggles its own clock, and the clock gates run on a
behavioural model of the ASAP7 ICG (``tests/formal/icg_cell.sv``).

``make prove-drain`` runs two proofs, both of which pass:

- ``lemma``: on the original RTL alone, after the last information leaf of a list pass the sorter is busy in
  each of the four cycles before pass_end. k-induction (smtbmc with Yices, depth 30) and abc pdr both prove
  it in about 30 s.
- ``relation``: the original scope against the scope with mutant 104, both started from zeros with reset in
  the first cycle. Every output, every history-macro pin and every register of the two copies is asserted
  equal in every cycle, except the walker's running, drain and drain count, path control's end_pending and
  the ladder state. For these five the checker (``tests/formal/drain_relation.sv``) states how the mutant
  runs 4 cycles ahead inside such a drain, with the lemma's steps. k-induction at depth 12 proves all of it
  in 6.4 minutes.

.. code-block:: text

   [lemma_lemma_induction] summary: successful proof by k-induction.
   [lemma_lemma_pdr] summary: engine_0 (abc pdr) returned PASS
   [relation_relation_induction] engine_0.induction: ##   0:06:07  Status: passed
   [relation_relation_induction] DONE (PASS, rc=0)
   prove_drain: relation_induction says PASS 0 384

``make prove-drain`` was run again on the files of commit 2538cab and passed both proofs (relation in 380 s).

Because the scope's outputs and macro pins are equal for any inputs, and the rest of the design is the same,
mutant 104 changes nothing at any port of the block from the same start. The range of n rests on the ingress
check (Interfaces, Malformed candidates), which the proof does not cover. The tool still counts 104 as a
survivor, since its own prover gives up after about a minute.

Each proof was seen to fail on a bad input. With the fourth sorter stage taken out of the busy flag (line 206
of ``pdec_sorter.sv``) the lemma fails, and with a list drain of 2 cycles in place of the mutant the relation
fails on the checker's count of the changed drain, in the induction step:

.. code-block:: text

   engine_0.induction: ##   0:00:30  Temporal induction failed!
   engine_0.induction: ##   0:00:30  Assert failed in pdec_drain_lemma: tests/formal/drain_lemma.sv:118.9-118.29
   [lemma_lemma_induction] DONE (UNKNOWN, rc=4)
   prove_drain: FAIL

   engine_0.induction: ##   0:02:54  Assert failed in pdec_drain_relation: tests/formal/drain_relation.sv:146.9-146.87
   [relation_relation_induction] DONE (UNKNOWN, rc=4)
   prove_drain: relation_induction says UNKNOWN 4 197
   prove_drain: FAIL

``make prove-drain-miter`` tries the plain miter of the two scopes with abc pdr, with only the outputs and
macro pins compared. It reached frame 25 without a verdict and was stopped at its 30-minute time-out, so it
fails. It stays as a listed miss.

Left unkilled
~~~~~~~~~~~~~

Mutant 91 moves the partial-sum clear of a frozen leaf to the operations before it (see the first round).
The cleared stages are not read before the leaf, and no macro pin sees the partial sums, so no test can
catch it. A proof would need the partial-sum registers and the lanes that read them in one scope, which was
not tried.

Mutant 99 changes the kept-index queue only when a pop exceeds the entries held. The ingress accepts a mask
only with exactly K zeros, so a pass has as many information leaves as the queue supplies, and the queue
refills faster than leaf pairs pop. Nothing reaches that state, and nothing outside path control could see
it. A proof would need the mask held in the channel buffer, which was not tried.

Coverage was run on the testbench of commit 29dec54 (``signoff run signoff/pdec.toml --only coverage -j 3``)
and stays at 1,008 of 1,008 lines and 410 of 410 branches. Not run in this round: the gate-level simulations
and the scan flush, which need the netlists of a flow build. The scan flush compiles the changed
channel-buffer model in Icarus, which was seen to read it only through the four-state reset check.

Third round
-----------

Mutants 91 and 99 change only state that the ports cannot see, so this round answers them with proofs that the
ports are unchanged, split into a relation between the two copies and lemmas about the original design. The
lemmas take a few facts from the ingress and the channel buffer as assumptions, and a second build of the bench
checks those facts with monitors bound inside the design. The tool's bench may not reach inside the design, so
the monitors run in a target of their own, and the tool still counts both mutants as survivors.

``tests/formal/prove_survivor.sh`` builds every proof from a copy of the RTL with the mutant applied, as the
tool applies it, and renames the changed module so that both copies stand in one model. The lemmas run on a pass
scope (``tests/formal/pdec_pass_scope.sv``), the drain proof's ladder, scheduler and path control with the
ladder's verdict and the survivors' parents and decisions taken as free inputs. Any value covers what path
control gives, and the CRC, traceback and sorter data drop out of the model. Every k-induction uses smtbmc with
Yices, and no proof covers a 64-bit sum.

Kept-index queue, mutant 99
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops the ``occupied`` term from ``fill[0]``, so entry 0 is refilled when a pop takes more entries than
the queue holds, and only then. ``make prove-queue`` runs three proofs, each by k-induction:

.. list-table::
   :header-rows: 1

   * - Proof
     - Scope and assumptions
     - What it shows
     - Time
   * - ``queue_relation``
     - Original and changed kept-index engine from zeros, no pop beyond the entries held
     - Every output and register of the two copies equal
     - 18 s
   * - ``queue_rate``
     - Pass scope, reset on the first edge
     - A pop exceeds the entries held only once the producer has given every index of the pass
     - 10 s
   * - ``queue_count``
     - Pass scope, at most K information leaves a pass, the rate lemma
     - No pop ever exceeds the entries held
     - 5 s

The rate lemma closes with the steps that the earlier reasoning used: SC leaf pairs stand an even leaf apart
and never in adjacent pipeline stages, so pops never come in adjacent cycles, and once the walker has started,
a producer with indices left holds two or more. The count lemma closes on the sum of indices held, picked,
unread and popped, which stays K, and on the information leaves handed to path control, which are popped or in
the sort pipeline. Together the three show that mutant 99 changes no port, from the same start, for inputs
whose good descriptors have n from 6 to 9 and whose passes have at most K information leaves. The whole target
takes 18 s and runs in CI.

Partial-sum clear, mutant 91
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts ``e_kind == KIND_LEAF`` in the third branch of the partial-sum update. Every stage, top-stage
and bank operation whose coming leaf is flagged frozen then clears the stages that the leaf would clear, and
frozen list leaves no longer update. The update only opens the column clock gates, and the next value of every
partial-sum register is the same in both copies, so the two differ only in when a clear is loaded.
``tests/formal/clear_tracker.sv`` follows this per stage: whether the copies may differ, and whether the changed
copy holds zero. ``make prove-clear`` runs six proofs:

.. list-table::
   :header-rows: 1

   * - Proof
     - Method
     - What it shows
     - Result
   * - ``clear_schedule``
     - k-induction, two schedulers
     - Every output but the partial-sum update and every register equal, and the changed update equal to the
       form that the lemma uses
     - PASS, 3 s
   * - ``clear_column0`` to ``clear_column3``
     - k-induction, two partial-sum blocks with free inputs, one column each
     - Every slice holds to its stage's state, the column's words agree wherever the stage read agrees, and the
       word selects agree
     - PASS, about 3.5 min each, 14 min in sequence
   * - ``clear_lemma``
     - abc pdr on the pass scope
     - Every g step reads a stage on which the copies agree
     - undecided, FAIL

The lemma is the step that needs the frozen flags of a leaf to be fetched before the operations above it, and
the sort of an information leaf to finish before the next leaf's first operation. PDR gave no verdict in 11
minutes on the drain proof's scope, in 20 minutes on the pass scope with the sorter data (836 latches after
reduction), and in 70 minutes on the final pass scope (370 latches), where it was stopped. A bounded check
(abc bmc3) of the final scope found no counterexample in 189 proof steps, 94 clock cycles, which is less than
an SC pass and its list rerun at N = 64, so it shows little. Mutant 91 therefore stays unproved. The
monitors run the same tracker in every bench run and find no g step that reads a stage on which the copies
differ. The relations assume scan_en low, and leave out the lane registers that a reset cycle loads,
which the specification lists among the data paths that every use overwrites first (Reset structure).

Monitors
~~~~~~~~

``tb/pdec_tb_monitors.sv`` binds three monitors into the design and ``make check-monitors``
(``tests/monitors/check_monitors.sh``) builds the bench with them and runs all 12 runs of design.json. In path
control one checks every pop against the entries held and the information leaves of each pass against its K,
one in the scheduler runs the tracker of mutant 91, and one in the ladder checks n of every good descriptor.
All 12 runs pass:

.. code-block:: text

   check_monitors: built in 150 s
   check_monitors: ran 12 runs in 75 s
   check_monitors: test=list: BENCH PASS, 0 monitor errors
       monitor: code sizes, 90 descriptor cycles checked, 0 errors
       monitor: partial sums, 49384 g steps checked, 56952 updates of the changed copy alone, 0 errors
       monitor: kept-index queue, 16921 pops and 220 passes checked, 0 errors
   check_monitors: PASS

Over the 12 runs they check 52,834 pops, 902 passes and 167,762 g steps. The target takes 3 min 46 s at two jobs,
so it runs outside CI. The Verilator model is compiled without optimisation, because the bench's own thread is one
C++ function of about 390,000 lines, whose compile at -O1 was stopped after 20 minutes.

The target was run again on commit e0a3933, beside a detailed route at eight
threads: all 12 runs passed with 0 monitor errors (built in 160 s, ran in 47 s, 3 min 29 s in all).

Failing inputs
~~~~~~~~~~~~~~

Every proof and monitor was run once on a changed design and failed:

.. code-block:: text

   clear_schedule, line 393 changed to a clear on e_frozen[1]:
     [survivors_clear_schedule] summary: engine_0 (smtbmc yices) returned FAIL for induction
     failed assertion ... at tests/formal/clear_schedule.sv:148.5-150.101
   clear_column3, pdec_psum.sv line 62 clearing without the !leaf[s] term:
     [survivors_clear_column3] summary: engine_0 (smtbmc yices) returned FAIL for induction
     failed assertion ... at tests/formal/clear_partial_sums.sv:129.5-129.111
   queue_relation, the mutant applied to all four entries:
     [survivors_queue_relation] summary: engine_0 (smtbmc yices) returned FAIL for induction
     failed assertion ... at tests/formal/queue_relation.sv:75.5-75.85
   queue_rate, a producer that picks every other cycle (pdec_kept_index.sv line 151):
     [survivors_queue_rate] summary: engine_0 (smtbmc yices) returned FAIL for induction
     failed assertion ... at tests/formal/queue_rate_lemma.sv:67.7-67.64
   queue_count, a producer that gives K - 1 indices (line 160):
     [survivors_queue_count] summary: engine_0 (smtbmc yices) returned FAIL for basecase
     failed assertion ... at tests/formal/queue_count_lemma.sv:94.7-94.81 step 5
   check-monitors, a producer that gives K - 1 indices (CHANGE on pdec_kept_index.sv line 160):
     check_monitors: test=sc_sweep: BENCH FAIL, 45 monitor errors
     MONITOR ERROR: [182.5 ns] pdec_tb.dut.u_core.u_path_ctrl.u_queue_monitor pops 2 kept indices while holding 0001
   check-monitors, line 393 of pdec_scheduler.sv changed to a clear on e_frozen[1]:
     check_monitors: test=sc_sweep: BENCH FAIL, 162 monitor errors
     MONITOR ERROR: [857.5 ns] pdec_tb.dut.u_core.u_scheduler.u_clear_monitor: a g step reads stage 0, which the
       changed update leaves different
   clear_lemma, line 390 of pdec_scheduler.sv changed so that SC leaf pairs no longer update:
     [survivors_clear_lemma] summary: engine_0 (abc pdr) returned FAIL
     failed assertion ... at tests/formal/clear_lemma.sv:75.7-75.63 step 71

Tool results
~~~~~~~~~~~~

.. code-block:: text

   before (commit 6a9d2da): PASS  mutants      2 of 2 items passed, 533 s
           all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   after  (this round):     PASS  mutants      2 of 2 items passed, 691 s
           all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
           note: survivor 91 (control): rtl/pdec_scheduler.sv:393: 'e_kind == KIND_LEAF' inverted
           note: survivor 99 (control): rtl/pdec_kept_index.sv:214: 'occupied[3'(i) + {1'b0, pop}]' stuck at 1

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 208 s
   figures: bench_first_pass_latency_cycles=1052 bench_cycles_per_candidate=1371.2

The mutant runs used ``-j 4`` before and ``-j 3`` after, and the bench ``-j 2``. The tool's bench is unchanged, so
its count is too.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 91
     - Survivor, reason argued from the RTL
     - Survivor. Schedule and partial-sum relations proved, the read lemma undecided (fail), its property held in
       all 12 bench runs
   * - 99
     - Survivor, reason argued from the RTL
     - Survivor in the tool's count, proved to change no port for inputs that the ingress passes, with the
       assumptions held in all 12 bench runs
   * - Tool count
     - control 17 of 20, all 30 of 30
     - control 17 of 20, all 30 of 30

Failed or not run
~~~~~~~~~~~~~~~~~

- ``clear_lemma`` gave no verdict, so mutant 91 is not proved. ``make prove-clear`` fails on it.
- ``make prove-clear`` was not run in one piece. Its tasks ran through the same script one group at a time: the
  schedule, the four columns in sequence, and the lemma with a 90-minute limit, stopped after 70 minutes.
- The first monitor run failed in the malformed and ahb runs (562 errors): the count compared a finished pass
  with the K of the candidate that the ladder had already taken. The monitor now takes K when the pass starts.
- The assumptions on the ingress (n and K information leaves a pass) are checked in simulation only.
- Not run: coverage, the gate-level simulations, the scan flush and ``make prove-drain``, since no RTL changed.

Fourth round
------------

Read lemma of mutant 91
~~~~~~~~~~~~~~~~~~~~~~~

PDR had to find an inductive strengthening of the read check by itself, on 370 latches, and never did. Plain
k-induction fails on the read check alone (at depth 20, in 14 s), because the tracker's ``differ`` bits last
across whole operations (a top-stage operation at N = 512 has 64 beats), so no short window of steps shows where
they were set. The proof needed the invariant written out.

``tests/formal/clear_lemma.sv`` now holds the read check together with 47 invariants of the pass scope, and the
lemma task runs k-induction (smtbmc with Yices) at depth 6, which is three clock cycles. The invariants say:

- The copies differ only on stages that the oldest leaf in the scheduler pipeline clears, or the leaf being
  sorted while an information leaf is in the sorter, and the changed copy holds zero on those stages. A g step
  reads the stage of its leaf's lowest set bit, which that leaf never clears.
- From the issue of an information leaf in a list pass to its survivors, the sorter's stage flags, the walker's
  wait count and the empty pipeline stages line up cycle by cycle, so survivors never meet an operation in
  execute and never cancel an early clear.
- In a list pass an even leaf issues in the cycle after its stage-1 operation, with the same frozen flag, and
  executes one cycle after it. When that leaf is frozen, the changed copy already holds zero on every stage the
  leaf clears.
- The word of frozen bits that a list leaf needs is valid before its stage-1 operation issues. The next word is
  requested when the first leaf of a word issues and is valid three leaves later, and word 0 is valid from the
  third beat of the top-stage operation.

Operations ahead of the first fetch carry stale frozen flags, so the mutant may clear early there wherever a
stale flag is set. Such a clear is always for the oldest leaf in the pipeline, which the first invariant allows.

``make prove-clear`` passes all six proofs. It was run once on the files of commit 0952c8c with
``PROOF_JOBS=1``, one task at a time, which took 14 minutes 51 seconds, and the lemma took about 4 seconds of
that:

.. code-block:: text

   [survivors_clear_lemma] engine_0.induction: ##   0:00:01  Temporal induction successful.
   [survivors_clear_lemma] summary: successful proof by k-induction.
   [survivors_clear_lemma] DONE (PASS, rc=0)
   prove_survivor: clear_schedule says PASS 0 62
   prove_survivor: clear_column0 says PASS 0 249
   prove_survivor: clear_column1 says PASS 0 482
   prove_survivor: clear_column2 says PASS 0 662
   prove_survivor: clear_column3 says PASS 0 869
   prove_survivor: clear_lemma says PASS 0 873
   prove_survivor: clear proofs took 859 s
   prove_survivor: PASS

The Makefile now gives the target a 30-minute limit in place of the script's 40 minutes. Further runs
outside the target checked the result. The same model proved by smtbmc with z3 in 34 s and by abc pdr in
5 minutes 11 seconds (``engine_0 (abc pdr) returned PASS``), and a cover run
(smtbmc with Yices, 10 minutes) reached a g step that reads while the copies differ, at step 79. That step is in
an SC pass at N = 64, on the second beat of the stage-4 g step of leaf 16, with stages 0 to 3 differing, so the
read check is not vacuous.

.. list-table::
   :header-rows: 1

   * - Proof
     - Before (commit e29c2f0)
     - After (commit 0952c8c)
   * - ``clear_lemma``
     - abc pdr, no verdict after 70 minutes, FAIL
     - k-induction at depth 6, PASS in about 4 s
   * - ``make prove-clear``
     - FAIL on the lemma
     - PASS, 14 min 51 s at one task at a time
   * - Mutant 91
     - Survivor, relations proved, read lemma undecided
     - Proved to change no port, for inputs whose good descriptors have n from 6 to 9

Failing inputs
~~~~~~~~~~~~~~

The lemma was run on two changed copies of the original RTL (``BASE_CHANGE`` of
``tests/formal/prove_survivor.sh``, ``TASKS=clear_lemma``), and failed on both. With information leaves
waiting 4 cycles instead of 5 (``pdec_walker.sv`` line 102), survivors reach the partial sums in the same cycle
as the next leaf's first operation, and the induction fails on the wait invariant. With SC leaf pairs that no
longer update (``pdec_scheduler.sv`` line 390), the induction fails on the tracker invariant. A bounded check of
that second copy (smtbmc with Yices, depth 80, 40 s) then found a real trace at step 41 in which a g step reads
a stage where the copies differ:

.. code-block:: text

   walker line 102 at 3'd4:
     [survivors_clear_lemma] summary: engine_0 (smtbmc yices) returned FAIL for induction
     failed assertion ... at tests/formal/clear_lemma.sv:191.7-191.74
   scheduler line 390 without SC pairs:
     [survivors_clear_lemma] summary: engine_0 (smtbmc yices) returned FAIL for induction
     failed assertion ... at tests/formal/clear_lemma.sv:205.7-205.68
     [bad_bmc] engine_0: ##   0:00:29  BMC failed!
     [bad_bmc] engine_0: ##   0:00:29  Assert failed in pdec_pass_scope: tests/formal/clear_lemma.sv:141.7-141.63

Line 141 is the read check, line 191 the wait of an information leaf in the read stage, and line 205 the
bound of the differing stages.

Failed or not run
~~~~~~~~~~~~~~~~~

- The tool's mutant run was not repeated. The bench did not change, so the tool still counts 91 as a survivor,
  and control logic stays at 17 of 20.
- The proof of 91, like that of 99, assumes that every good descriptor has n from 6 to 9. Only the bench
  monitors check this (``make check-monitors``), and they were not run again, since no RTL or monitor changed.
- ``make prove-clear`` was run with ``PROOF_JOBS=1``. Its default of two tasks at a time was not timed.
- The bounded check, the cover run and the z3 and PDR runs were made outside the target, from the models that
  it builds, and are not part of it.
