Timing at global route on the new outline
=========================================

Three builds of the 247.05 x 82.35 um strip were taken to global route. All three buffer the ports at placement,
repair slew and capacitance with 10% of margin, add the shift-mode hold checks of the reset inputs to every hold
repair, and balance the clock tree on placement parasitics (runs/clock_tree.rst). Setup is repaired with 25 ps
of margin, because the clean build's global route read -27.0 ps where the extraction of its routed layout read
-46.5 ps. Hold keeps 10 ps, because that extraction found no functional hold path under 0 ps after a repair to
+10 ps (worst +0.9 ps, ``pointer_reg[44]`` to ``magnitude_reg[6]``).

Registers merged across lane groups
-----------------------------------

On the unpadded build the global route's worst paths all started at one register:

.. code-block:: text

   -38.5 u_core.g_group[3].u_group.operand_pick[2] -> u_core.g_group[0].u_group.output_reg[52]
     35   37.0   90.6  181.8  790.1 v place8524/Y (BUFx5_ASAP7_75t_L)

Each lane group has its own operand_pick register in the RTL, and all four load the same value from the
scheduler's broadcast. Synthesis merged them after flattening (opt_merge), so the copy in lane group 3, at the
east end, drove the operand selects of all four groups across the strip within the cycle. The synthesis script
now marks every flop keep while the flattened design is optimized and clears the mark afterwards, so equal
registers of different modules stay apart. The netlist then holds 28 operand_pick bits (4 x 7) instead of 7,
and 57,089 cells.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Hold buffers (clock tree, global route)
     - Worst path
   * - Unpadded, merged registers
     - -38.5 (TNS -2.65 ns)
     - +12.6
     - 6,697 (15 ps margin), 1,252
     - operand_pick of lane group 3 to lane groups 0 and 1
   * - Padded, merged registers
     - +15.6
     - +8.2
     - 5,142, 129
     - surv_valid_reg to partial-sum column 0
   * - Padded, registers kept apart
     - +10.1
     - +5.9
     - 5,225, 3
     - surv_valid_reg to lane group 3's operand_b_reg

Remaining setup path
--------------------

The worst path of both padded builds starts at the sorter's surv_valid_reg and fans out through an OR chain
and two large buffers (23 and 74 loads) into the partial-sum columns and the operand registers. At global
route it loses 74 ps to clock skew (launch 439.4 ps, capture 365.3 ps), because the tree was balanced on
placement parasitics. With the tree balanced on the global routes this path would have that margin back; the
global route stage cannot balance yet (runs/clock_tree.rst). A copy of the register for each column, which would
move the long wire ahead of the register, was not made in this session.
