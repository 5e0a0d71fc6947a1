Scan flush check
================

``scripts/check_scan_flush.sh NETLIST FOLDER`` traces every chain of a flat netlist back from its
``scan_out`` through buffers, inverters and SI pins to its ``scan_in``, then shifts a pattern through all
chains in Icarus with ``scan_en`` and ``test_mode`` high and both resets released. Each chain gets a
0011 head and a PRBS31 sequence of its own, and every bit that leaves a chain after the first flush is
compared with what went in, delayed by the traced length and inverted where the trace counts an odd
number of inversions (each SDFH stage inverts). Cell models come from the typical Liberty files, the
SRAMs from ``models/``.

Runs on the netlists written from ``placed.odb`` and from the first clock-tree database (commit 0cab31c
flow) gave the same chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Polarity
   * - 0
     - hclk
     - 52
     - non-inverting
   * - 1 to 6, 8 to 12, 16 to 18
     - clk
     - 354
     - non-inverting
   * - 7
     - clk
     - 356
     - non-inverting
   * - 13, 14, 15, 19
     - clk
     - 355
     - inverting

All 6,784 scan flops are on a chain. The placed netlist (55,526 instances) passed in 92 s.

Damaged copies made by ``scripts/scan_fault.py`` at chain 5, flop 178, each failed with exit 1:

.. code-block:: text

   swap    chains 5 and 6   first wrong bit at shift 390
   cut     chain 5          first wrong bit at shift 179, 177 scan flops on no chain
   enable  chain 5          first wrong bit at shift 354, got x (seen only by the simulation)

A missing netlist, a path without ``iverilog``, a time-out and a short chain table each fail as well.

The simulation has no delays other than a 50 ps clock-to-output on storage cells, so it checks
connections and polarity, not shift timing, which shift-mode timing covers. The expected lengths come
from the netlist itself, so a chain that is rewired consistently, with a flop bypassed, is caught only
by the count of flops on no chain.
