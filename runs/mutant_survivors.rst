Mutant survivors
================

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

These reasons come from reading the RTL and from the runs with the mutants on. None of them was proved
formally.
