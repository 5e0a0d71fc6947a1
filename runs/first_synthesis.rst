First synthesis
===============

The first synthesis of the full RTL (``make synth``, LANES = 32) let ABC map logic to all three threshold
flavours, as the platform does when ASAP7_USE_VT names LVT, SLVT and RVT. It was repeated at LANES = 16 for the
cell count.

.. code-block:: text

   LANES = 32:  81400 cells, L 8529, SL 13487, R 59374, flops 6740, buffers 8171, area 11560.2 um2
   LANES = 16:  72859 cells, L 8229, SL 12062, R 52558, flops 6611, buffers 7720, area 10707.9 um2

Diagnosis
---------

ABC put 73% of the cells on RVT, which is the slowest flavour at the slow corner, and the floorplan from this
netlist came out at 264 x 88 um. The register-site stage then stopped on the first new netlist:

.. code-block:: text

   sites: 256 register bits are missing from the netlist, first {output 0 0} {output 0 1} ...

read_slang had flattened the design while reading it, and the output register of each lane group took the name
of the port it drives, ``u_core.g_bank[0].u_bank.write_data``, instead of ``output_reg``.

At the time, read_slang also stopped in rtl/pdec_psum.sv with "unroll limit of 4000 exhausted". These runs used
``SYNTH_SLANG_ARGS=--unroll-limit=1000000`` on the command line, and the loop was reported for a fix in the RTL.

Fix
---

The synthesis script maps logic to the thresholds in SYNTH_MAP_VT (LVT and SLVT) and loads RVT only for the clock
gate of the wrapper. It reads the RTL with ``--keep-hierarchy``, names every flop after its register bit inside its
own module, and only then flattens.

.. list-table::
   :header-rows: 1

   * - LANES
     - Mapping
     - Cells
     - SLVT
     - Flops
     - Area (um2)
   * - 32
     - LVT, SLVT, RVT
     - 81,400
     - 16.6%
     - 6,740
     - 11,560
   * - 16
     - LVT, SLVT, RVT
     - 72,859
     - 16.6%
     - 6,611
     - 10,708
   * - 32
     - LVT, SLVT
     - 65,633
     - 11.9%
     - 6,739
     - 10,172
   * - 16
     - LVT, SLVT
     - 55,415
     - 12.2%
     - 6,676
     - 9,296

Areas include the 2,505 um2 of the ten macros. The RTL changed while these runs were made, so rows of one LANES
value compare recipes and the two values are not an exact pair.

After the partial-sum unit was rewritten, the same recipe gave 57,308 cells (10.9% SLVT, 6,784 flops) at
LANES = 32 with SCAN_CHAINS = 20, and 53,007 cells (11.3% SLVT, 6,676 flops, 9,104 um2) at LANES = 16 on the rtl/ of
about 01:00, before SCAN_CHAINS changed. LANES = 16 comes nearer the plan's 50,000 cells, by about 4,300 cells.
