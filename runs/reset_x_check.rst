Four-state reset check
======================

scripts/check_reset_x.sh elaborates the RTL with Yosys (Icarus 13 cannot read the array parameters of the
interleaver table), simulates it in Icarus with the macro models and the kit's ICG model, holds both resets low
for the minimum length of 32 ns with both clocks running and every input idle, and then requires every control
output of the block (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_out``) to be 0 or 1 for 200 ns after release, and both
stream ports to be closed during the reset.

On the RTL of commit e656689 it passes in about 30 s:

.. code-block:: text

   reset-x: both resets low for 32 ns
   reset-x: resets released, checking outputs for 200 ns
   RESET-X PASS
   check_reset_x: PASS

It was run once on a copy of the RTL in which the egress entry flags (``entry_valid`` in rtl/pdec_egress.sv)
lose their reset, with ``RTL_DIR`` pointing at the copy. It then fails and exits 1:

.. code-block:: text

   RESET-X: m_axis_tvalid bit 0 is x at    34.0 ns
   RESET-X: m_axis_tlast bit 0 is x at    34.0 ns
   RESET-X: m_axis_tdata bit 0 is x at    34.0 ns
   RESET-X FAIL: 594 unknown outputs
   check_reset_x: FAIL

Not checked here: outputs while inputs are unknown, and any output after an access or a transfer, which the
testbench's reset runs cover on two-state simulation.
