Lane count
==========

The lane count is set after the first synthesis to the value that comes nearest 50,000 cells, within 16 to 32,
provided the specification's throughput and latency limits hold. Both values were synthesized with the same
recipe (logic on LVT and SLVT, the RTL of commit 7608814), and both were run through the testbench's latency and
workload runs (Verilator, the bench of the same commit, a copy of the RTL with the LANES default changed).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells at synthesis
     - first_pass_latency_cycles
     - cycles_per_candidate
   * - 32
     - 57,308
     - 1,052
     - 1,371.2
   * - 16
     - 53,007
     - 1,404
     - 1,791.4

.. code-block:: text

   LANES = 16, test=latency:   FIGURE first_pass_latency_cycles 1404
   LANES = 16, test=workload:  FIGURE cycles_per_candidate 1791.4

Sixteen lanes come 4,300 cells nearer the estimate, but a first-pass success at N = 512 then leaves 1,404 cycles
after its last LLR beat, against the limit of 1,300. The SC pass grows from 1,034 to about 1,390 issue cycles,
because the nodes of 64 LLRs and more take twice the beats. LANES therefore stays at 32, and the cell count of
57,308 stands as measured against the estimate of 50,000.
