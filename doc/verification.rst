=====================
Canmore-AMC test plan
=====================

``amc`` is verified at its ports against a reference model, by one
self-checking top-level testbench that is written from the Canmore-AMC
specification and interface specification independently of the RTL. The
flow's own checks and the sign-off command cover the netlist and the layout.
The results quoted here come from the sign-off testbench run on commit
241a82b, which ran the eleven testbench runs and the mutants, and from the
layout runs r01 (trial synthesis) and r02 (placement at ``LANES = 2``).

Reference model
===============

The model is the SystemVerilog package ``amc_model_pkg`` (``model/``). It works
at the level of transactions and has no notion of cycles. Fed with the same
commands, indices, collocated picture and scale tables as the block, it
predicts the list contents of every CU and the MV and writeback beats in
order. It covers:

* the number formats and rounding, the affine model, the fallback flag and
  temporal scaling
* the inherited, constructed and temporal derivations, list order and zero
  fill
* expansion order, beat packing and the writeback beats
* the CPMV memory by bank and address, the stamps, and affine record writes
* tag resolution with kept selections, for affine and temporal selections
* the collocated picture as seen through the tiles of each CTU start
* the error flags.

The model does not cover the collocated requests or the registers, so the
testbench computes the expected tile requests and the register contents
itself. Cycle behaviour is not modelled either, and the testbench measures
latency, intervals and readiness itself.

Testbench
=========

The top is ``amc_tb`` (``tb/``). It instantiates the block once, with
behavioural models of the two SRAM macros, and selects a run with
``+test=NAME`` and ``+seed=N``. It does not reach inside the block.

======================  ==========================================================
Part                    Function
======================  ==========================================================
picture generator       CTU partitions with random splits, slice fields, merge
                        indices and a random collocated motion field
command source          sends CTU starts, merge CUs and affine records as early
                        as the interface allows, names CUs still in flight by
                        tag and others by record address or final motion
index source            offers each CU's merge index with random delay
collocated responder    checks each tile request against the tiles that the CTU
                        starts need, and answers with 128 beats from the
                        collocated field, with random gaps
MV and writeback sinks  drive ``mv_ready`` and ``wb_ready`` in patterns set by the
                        run, collect beats and rebuild the motion field
APB master              programs PIC_SIZE, tables and CTRL on pclk, keeps the
                        expected register contents, and checks read data and
                        PSLVERR
reset driver            applies ``rst_n`` and ``presetn`` for 40 ns at any
                        cycle, alone or together, and resets the stream sources
                        and sinks with ``rst_n``
scoreboard              compares each MV and writeback beat with the model
monitors                count the figures below, check the handshake rules and
                        the fixed latency, and check that no handshake output
                        is high while ``rst_n`` is low
watchdog                ends a run that makes no progress, as a failure
======================  ==========================================================

The command source also resolves the neighbours from the decoded motion
field, so the stream is one a decoder could send. A run ends with
``BENCH PASS`` only when all checks passed and all expected beats arrived.
Figures are printed as ``FIGURE name value``, and the sign-off command
records them as ``bench_name``. Each run must finish within 40 seconds.

Runs
====

The runs are named by their plusargs. The last column gives the result in the
sign-off testbench run on commit 241a82b.

.. list-table::
   :header-rows: 1
   :widths: 13 45 17 13 12

   * - Run
     - Intent
     - Figures
     - Covers
     - Result
   * - ``+test=workload``
     - Sustained mixed traffic with outputs always ready: streams of 8x8 CUs
       with final neighbours, z-order chains, large affine and temporal CUs,
       affine records, B and P slices. Gives the activity for power.
     - ``cu8_interval_cycles``, ``dep_cu8_interval_cycles``,
       ``index_to_mv_cycles``
     - R1, R3
     - pass
   * - ``+test=stalls``
     - Random gaps on all input streams and random ``mv_ready``,
       ``wb_ready`` and ``colreq_ready``, in B and P slices, with backward
       prediction off, and with slice fields and table bank changing from CU
       to CU.
     - ``index_to_mv_cycles``
     - S1
     - pass
   * - ``+test=depchain``
     - z-order 8x8 chains named by tag, commands sent before the previous
       index, neighbours named after their MVs passed the lanes with
       ``mv_ready`` low, named CUs that select the temporal candidate, and
       chains under back-pressure.
     - ``index_to_mv_cycles``
     - R1, S1, S6
     - pass
   * - ``+test=ctu``
     - A CTU start in the cycle after the last CU's index, with an affine CU
       of the right column inherited by the next CTU, a 64x64 temporal CU
       still expanding at the next CTU start, and a CU waiting for its index
       while the next CTU's first CU needs the new tile for CP4.
     - ``index_to_mv_cycles``
     - R2, S2
     - pass
   * - ``+test=fallback``
     - Entries on each side of the 165 and 225 thresholds, in one list and in
       both, four- and six-parameter, from a case file, among them
       bi-predicted entries with ``dhx = dvy`` of 1528 and 1536, where only the
       225 test decides. The check case of the specification, MVs that clip
       at 18 bits, and the latency of affine and temporal selections.
     - ``index_to_mv_cycles``
     - R3
     - pass
   * - ``+test=wbstall``
     - ``wb_ready`` low for 40 cycles across three selections with
       ``mv_ready`` high. Each record once and in order, and a constant
       latency.
     - ``index_to_mv_cycles``
     - R4
     - pass
   * - ``+test=tiles``
     - A core reset followed by CTU 0 with a temporal CU whose index must be
       taken within 800 cycles. A picture two tiles wide with a rightward
       shift in the left tile's right column. Two 128x128 temporal CUs
       followed by 8x8 CUs, and a CTU of 128x64 temporal CUs, counting
       expansion and idle cycles.
     - ``tile_fill_cycles``, ``lane_idle_cycles``, ``index_to_mv_cycles``
     - R5, R8, S2
     - pass
   * - ``+test=apbreset``
     - Odd and even numbers of accesses, then each reset alone at 40 ns, with
       all registers read back in the first access after release. Each reset
       alone in every clk and pclk cycle of an APB read and of a write.
     -
     - R6, S3
     - pass
   * - ``+test=resets``
     - Each reset alone and both together at 40 ns, in mid-traffic: during a
       tile response, inside a merge CU command, during expansion and
       writeback, and an APB reset while the core runs. Commands and accesses
       start in the first cycle after each reset ends.
     - ``index_to_mv_cycles``
     - S3, S4
     - fail
   * - ``+test=edges``
     - Picture right and bottom edges that are not CTU multiples, every CU
       size from 8 to 128 each way, ``max_cand`` 1 to 5, SbCol clipping by
       large shifts, CP4 at the CTU row and picture edges, saturating MVs and
       scale factors, and a factor of 128 against odd MVs, which gives
       products exactly half-way between two results.
     - ``index_to_mv_cycles``
     -
     - pass
   * - ``+test=errors``
     - Each row of "Errors" in the interface specification: malformed
       commands, out-of-range fields and indices, broken tag names, all error
       flags at once, unmapped and misaligned addresses, unlisted bits,
       writes to STATUS, commands while CTRL.enable is 0, table writes to a
       busy bank and PIC_SIZE writes while busy.
     - ``index_to_mv_cycles``
     - S5
     - fail

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Figure
     - Definition
     - Target
     - Measured on 241a82b
   * - ``cu8_interval_cycles``
     - mean gap, in clk cycles, between the last-beat acceptances of
       consecutive independent 8x8 merge CU commands
     - 8
     - 16.49 (``+test=workload``, 63 gaps), missed
   * - ``dep_cu8_interval_cycles``
     - mean gap between the index handshakes of consecutive CUs of a z-order
       chain named by tag
     - 16 (plan)
     - 44.32 (``+test=workload``, 63 gaps), missed
   * - ``index_to_mv_cycles``
     - largest count of clk edges from an index handshake to the CU's first
       MV beat with ``mv_ready`` high. The testbench fails on any count other
       than 8.
     - 8 (at most 9)
     - 8 in every run
   * - ``tile_fill_cycles``
     - mean gap from a tile request's acceptance to its 128th response beat
     - none
     - 385 (``+test=tiles``)
   * - ``lane_idle_cycles``
     - output cycles without a beat from the first of two 128x128 temporal
       CUs to the last of the 64 8x8 CUs behind them
     - none
     - 719 (``+test=tiles``)

The testbench prints the two intervals but does not fail on them. The run
``+test=depchain`` prints a dependent interval of 46.44 cycles over 63 CUs
as a message, not as a figure.

Coverage and mutants
====================

Mutants are run from the first landing whose testbench passes, and line and
branch coverage from RTL freeze, both by the sign-off command. A surviving
mutant is answered with a better test, and the design is never changed to
remove one. An exclusion from coverage carries its reason.

In the sign-off run on commit 241a82b the general set caught 29 of 30
mutants (96.7%, at least 85% required) and the control set 18 of 20 (90%, at
least 70% required). Three mutants of the general set and one of the control
set were proved equivalent and are not counted. The three survivors are
listed under "Known misses". Coverage has not been run.

Own scripts
===========

The project's own scripts check the targets that the sign-off command does not
measure. Each must be shown to fail once on a bad input before it is relied
on.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - Script
     - Checks
     - Bad input
     - State
   * - floorplan check (in CI)
     - The placed design and the flow's settings against the floorplan and
       scan targets: utilization per region, channel blockages, pin sides and
       the north-edge order, macro places and orientations, the clock pin's
       place, the eight chains and their clocks, signal layers up to M7 and
       supply pins on M9.
     - a flipped macro, a pin out of order (not yet shown)
     - passes on run r02
   * - scan shift simulation
     - In shift mode, a pattern through every chain of the scanned netlist,
       checked at ``scan_out`` after the chain's length, with the inversion of
       each stage.
     - a broken chain
     - not yet run
   * - four-state reset simulation
     - From an unknown state, each reset at its minimum length alone and
       together. No control output (valid, ready, PREADY, PSLVERR) is unknown
       after reset.
     - a flop without reset on a control path
     - not yet run
   * - latency report
     - The index-to-first-MV count per selection kind from the workload run,
       for hand-off.
     - a missing figure
     - not yet run
   * - fanout report
     - On the routed design, the sink pins reached through buffers from every
       register that feeds the crossbar or the lanes, at most 32.
     - a limit of 1
     - not yet run
   * - SLVT share
     - Cells by threshold voltage in the final netlist, SLVT at most 35%.
     - a limit of 0%
     - not yet run on a final netlist
   * - layout tables (``doc/gen_layout_tables.py --check``)
     - The bit-layout tables of the interface specification against the
       package ``amc_pkg``.
     - a package with one field widened (shown, exit 1)
     - passes

Skew at port registers (45 ps, 5% of the period) is measured by the sign-off
clock check at every corner, so the project keeps no script for it. The block
is flat, so there is no timing across a hierarchy to check. The floorplan
check of run r02 reads 8,186 SLVT cells of 99,632 (8.2%) after placement.

Not yet run
===========

The sign-off command has run only its testbench and mutant checks on commit
241a82b. Coverage, the testbench on the netlists, equivalence, clock-domain
crossings, timing in both modes, power, IR drop, DRC and LVS have no recorded
run yet. The flow is recorded through placement (run r02), so the clock tree,
routing and the hand-off views are open, and so are the own scripts marked
above. The model's self-test (``tests/model``) passed its 290 checks in a run
made after commit 241a82b that is not among the recorded runs.

Known misses
============

* ``+test=errors`` fails. A PIC_SIZE write made just after a merge CU was
  accepted, with its index held back, ends OKAY and is performed (PIC_SIZE
  then reads 0x00400040 instead of 0x01000100). Reading the RTL of commit
  241a82b shows that the idle condition behind STATUS.idle does not count a
  CU whose list is still being built. The busy-bank checks of the same run
  report no error.
* ``+test=resets`` fails. Its third mid-traffic case waits for a writeback
  beat before it resets the core, and none came within 20,000 cycles,
  although no MV or writeback beat was outstanding (31 merge CUs accepted and
  31 indices taken). The core reset of that case was applied with no
  writeback pending, so a core reset during expansion and writeback is not
  yet covered. The later cases of the run (an APB reset in mid-traffic and
  both resets together) report no error.
* The independent 8x8 interval is 16.49 cycles against 8. In the RTL of
  commit 241a82b the constructed builder takes a descriptor only after the
  bottom-right motion (CP4) of the one before has arrived from the temporal
  unit, which is one limit on the interval. No run yet shows how much of the
  gap it explains.
* The dependent 8x8 interval is 44.32 cycles against the plan's 16. Its cause
  has not been established.
* Three mutants survive and each needs a better test: ``u_apb.acknowledged``
  stuck at 1 where it loads ``apb_prdata``, the ``desc_valid`` condition that
  loads the temporal unit's ``desc_from_l0`` stuck at 1, and ``f0_valid``
  stuck at 0 where it sets ``f1_active`` in the list unit.
