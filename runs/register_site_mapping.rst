Register-site mapping of new netlists
=====================================

The register-site script must map every scripted register of any reasonable netlist and leave none unplaced. It
was run on three synthesized netlists at LANES = 32: the committed synthesis and two syntheses whose settings the
script was not written against. Each synthesis ran through the ORFS Makefile with the project's flow/config.mk,
the project's DONT_USE_CELLS list and NUM_CORES=4, the two new ones in folders of their own under
build/variants. Each took 4 to 5 minutes.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Synthesis
     - Cells
     - Flops
     - Standard cells (um2)
   * - committed
     - ``make synth``: flow/synth.tcl reads the RTL by module, names each flop inside its own module, then
       flattens, and maps logic with ORFS's abc_speed.script to LVT and SLVT
     - 57,386
     - 6,855
     - 7,153.4
   * - area
     - ORFS's own synthesis script ($FLOW_HOME/scripts/synth.tcl) with ``ABC_AREA=1``: flattened at the start,
       flops named after the wire that they drive with the cell type appended, full adders extracted, and
       logic mapped with abc_area.script to LVT, SLVT and RVT (64% of the cells came out RVT)
     - 57,346
     - 6,834
     - 6,886.3
   * - flat
     - flow/synth.tcl with the module-by-module naming replaced as shown below: flattened at the start, merged
       over the whole design with ``opt -full`` (opt_merge -share_all and opt_share), and flops named after
       flattening
     - 57,272
     - 6,855
     - 7,135.2

The area netlist was made with:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/variants/area/orfs \
     NUM_CORES=4 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*" \
     SYNTH_SCRIPT=$FLOW_HOME/scripts/synth.tcl ABC_AREA=1 synth

The flat netlist used the same command with ``SYNTH_SCRIPT`` set to a copy of flow/synth.tcl in the build
folder, in which everything from ``synth -top $top -noabc`` to the second ``opt -purge`` was replaced by:

.. code-block:: text

   synth -top $top -flatten -noabc
   opt -full -purge
   techmap
   opt -purge

The ``techmap`` was needed because opt_share leaves coarse multiplexers after mapping, and the first attempt
without it stopped at ``check -assert`` with three unmapped ``$mux`` cells.

Cause
-----

The script as committed (commit 42e1411) read only the names that the committed synthesis gives. On the area
netlist it stopped at the first flop, because ORFS appends the cell type to each flop's name:

.. code-block:: text

   Error: sites.tcl, 36 sites: u_core.g_group[0].u_group.operand_a_reg[0]$_DFF_P_ looks like a scripted register but matches no site rule

On the flat netlist the lane-group output registers took the name of the bank port that they drive, as in the
first synthesis (first_synthesis). A copy of the committed script stopped on the missing bits:

.. code-block:: text

   Error: sites_committed.tcl, 78 sites: 256 register bits are missing from the netlist, first {output 0 0} {output 0 1} {output 0 2} {output 0 3} {output 0 4}

In the area netlist the same registers are named ``u_core.g_group[q].u_group.output_word[n]$_DFF_P_``, and in
the flat one ``u_core.g_bank[2q].u_bank.write_data[n]``. The operand, metric and partial-sum registers keep
their own names in all three.

Fix
---

The name rules of flow/sites.tcl now accept the cell-type suffix and, for the output and metric registers, the
names of every port that they drive unchanged (the specification, Floorplan and clocking, Register sites). Each
rule gives the column and bit of its name form. The banks are looked up among the macros only, since flops can
now carry a bank's name. The script stops when two flops map to one bit, counts the registers that it found and
placed, and with ``SITES_MAP_ONLY=1`` writes nothing. scripts/check_register_sites.py reads the same rules.
``make check-sites-map`` runs it on build/flow/1_synth.odb in CI, or on the database named by SITES_NETLIST.

Results
-------

Each netlist was given to ``make check-sites-map SITES_NETLIST=...``, which ran the floorplan, macro, tap and
scan-swap stages and the site script in 26 to 28 s. Before the fix, the committed script ran as the 8_sites stage
after stages 2 to 7 on the committed and area netlists, and on the mapping target's scan-swapped database of the
flat netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before the fix
     - Found
     - Placed
     - Left over
   * - committed
     - 2,860 found and placed
     - 2,860
     - 2,860
     - 0
   * - area
     - stopped at the first flop name
     - 2,860
     - 2,860
     - 0
   * - flat
     - stopped, 256 output bits missing
     - 2,860
     - 2,860
     - 0

The tool's lines were the same for all three netlists:

.. code-block:: text

   sites: 2860 flops match a site rule
   sites: 2860 of 2860 register bits found, 0 missing, 0 without a site
   sites: column 0 placed, 143 partial-sum slices
   sites: column 1 placed, 128 partial-sum slices
   sites: column 2 placed, 120 partial-sum slices
   sites: column 3 placed, 120 partial-sum slices
   sites: 2860 registers, 2860 found, 2860 placed, 0 left over
   sites: mapping checked, nothing written

Every register of the two new netlists got the same site, by column and bit, as in the committed one. The site
table that the 8_sites stage writes for the committed netlist is the same file before and after the fix, and the
same as the one written from the mapping target's stages, which leave out the pins and the power grid.
check_register_sites.py passed on each netlist's database straight after the site script (worst 0.000 um),
which shows only that it reads the new name forms.

The remaining name forms (``u_core.output_word``, the leaf pair's ``llr_a`` and ``llr_b``, an odd bank's
``write_data`` without ``u_bank``, and the sorter's and traceback's ``metric``) appeared in none of the three
netlists. They were tried on a copy of the committed scan-swapped database with 192 output and metric flops
renamed to them: every register got its committed site, and check_register_sites.py passed on the result with
the sites at 0.000 um.

Not run
-------

The two new netlists were not placed or routed, so the post-route site check (within 2 um and in slice order)
covers only the committed build. LANES = 16 was not run. The stops on a missing bit and on a register without a
free site were each seen once on a damaged database (flow_checks). The final count of unplaced registers has
never found one, since a register without a free site stops the script first.
