=====================
Canmore-AMC test plan
=====================

``amc`` is verified at its ports against a reference model, by one
self-checking top-level testbench that is written from the Canmore-AMC
specification and interface specification independently of the RTL. The
flow's own checks and the sign-off command cover the netlist and the layout.
The testbench and the model are being written, so no figure is quoted here
yet. A figure added later names the run that made it.

Reference model
===============

The model is the SystemVerilog package ``amc_model_pkg`` (``model/``). It works
at the level of transactions and has no notion of cycles. Fed with the same
commands, indices, collocated picture and APB accesses as the block, it
predicts the MV and writeback beats in order, the collocated requests, and
the register read data and PSLVERR responses. It covers:

* the number formats and rounding, the affine model, the fallback flag and
  temporal scaling
* the inherited, constructed and temporal derivations, list order and zero
  fill
* expansion order, beat packing and the writeback beats
* the CPMV memory by bank and address, the stamps, and affine record writes
* tag resolution with kept selections, for affine and temporal selections
* tiles, buffers, generations and the request sequence of each CTU start
* the register map, the table banks and their busy counts, and the error
  flags

Cycle behaviour is not modelled. The testbench checks the fixed figures
(latency, intervals, readiness) against the specification directly.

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
collocated responder    answers requests with 128 beats from the collocated
                        field, with random gaps
MV and writeback sinks  drive ``mv_ready`` and ``wb_ready`` in patterns set by the
                        run, collect beats and rebuild the motion field
APB master              programs PIC_SIZE, tables and CTRL on pclk, and checks
                        read data and PSLVERR
reset driver            applies ``rst_n`` and ``presetn`` at any cycle, alone or
                        together, and resets the stream sources and sinks with
                        ``rst_n``
scoreboard              compares each beat, request and register access with the
                        model
monitors                count the figures below and check the handshake rules
                        and fixed latency
watchdog                ends a run that makes no progress, as a failure
======================  ==========================================================

The command source also resolves the neighbours from the decoded motion
field, so the stream is one a decoder could send. A run ends with
``BENCH PASS`` only when all checks passed and all expected beats arrived.
Figures are printed as ``FIGURE name value``. All runs together must finish
within 40 seconds.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 50 22 14

   * - Run
     - Intent
     - Figures
     - Covers
   * - ``test=workload``
     - Sustained mixed traffic with outputs always ready: streams of 8x8 CUs
       with final neighbours, z-order chains, large affine and temporal CUs,
       P and B slices. Gives the activity for power.
     - ``cu8_interval_cycles`` (at most 8), ``index_to_mv_cycles`` (at most
       9, 8 expected), ``dependent_interval_cycles`` (at most 16)
     - R1, R3
   * - ``test=stalls``
     - Random gaps on all input streams and random ``mv_ready`` and
       ``wb_ready``, with commands that name CUs whose beats wait in the
       packer.
     - ``index_to_mv_cycles`` with ``mv_ready`` high
     - S1
   * - ``test=depchain``
     - z-order 8x8 chains named by tag, commands sent before the previous
       index, ``mv_ready`` low while the next command arrives, named CUs that
       select the temporal candidate.
     - ``dependent_interval_cycles``
     - R1, S1, S6
   * - ``test=ctu``
     - A CTU start in the cycle after the last CU's index, with an affine CU
       of the right column inherited by the next CTU, and a 64x64 temporal
       CU still expanding. Also a CTU start that reassigns a buffer under a
       waiting CU.
     -
     - R2, S2
   * - ``test=fallback``
     - Entries on each side of the 165 and 225 thresholds, in one list and
       in both, four- and six-parameter, and the check case of the
       specification. Latency for affine and temporal selections.
     - ``index_to_mv_cycles`` per selection kind
     - R3
   * - ``test=wbstall``
     - ``wb_ready`` low across three selections with ``mv_ready`` high. Each
       record once and in order, and a constant latency.
     - ``index_to_mv_cycles``
     - R4
   * - ``test=tiles``
     - Reset followed by CTU 0 with a temporal CU and a bound on
       ``midx_ready``. A picture two tiles wide with a rightward shift in the
       left tile's right column. Generations under reassigned buffers.
       128x128 temporal CUs followed by 8x8 CUs, and a CTU of 128x64 CUs.
     - ``tile_fill_cycles``, ``lane_idle_cycles``
     - R5, R8, S2
   * - ``test=apbreset``
     - Odd and even numbers of accesses, then each reset alone at its minimum
       length, with all registers read back in the first access after
       release. Each reset in every clk and pclk cycle of an APB read and
       write.
     -
     - R6, S3
   * - ``test=resets``
     - Each reset alone and both together at the minimum length, in
       mid-traffic: during a tile response, inside a merge CU command, during
       expansion and writeback. An access on each port in the first cycle
       after each reset ends.
     -
     - S3, S4
   * - ``test=edges``
     - Picture right and bottom edges, first CTUs of rows, all CU sizes from
       8 to 128 each way, ``max_cand`` 1 to 5, SbCol clipping, CP4
       availability, saturating MVs and scale factors.
     -
     -
   * - ``test=errors``
     - Each row of "Errors" in the interface specification: malformed
       commands, out-of-range fields and indices, bad tags, unmapped
       addresses, table writes to a busy bank and PIC_SIZE writes while busy.
     -
     - S5

Coverage and mutants
====================

Mutants are run from the first landing whose testbench passes, and line and
branch coverage from RTL freeze, both by the sign-off command. A surviving
mutant is answered with a better test, and the design is never changed to
remove one. An exclusion from coverage carries its reason.

Own scripts
===========

The project's own scripts check the targets that the sign-off command does not
measure. Each is shown to fail once on a bad input before it is relied on.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Script
     - Checks
     - Bad input shown
   * - floorplan check (in CI)
     - The placed design and the flow's settings against the floorplan and
       scan targets: utilization per region, channel blockages, pin sides and
       the north-edge order, macro places and orientations, the clock pin's
       place, the eight chains and their clocks, signal layers up to M7 and
       supply pins on M9.
     - a flipped macro, a pin out of order
   * - scan shift simulation
     - In shift mode, a pattern through every chain of the scanned netlist,
       checked at ``scan_out`` after the chain's length.
     - a broken chain
   * - four-state reset simulation
     - From an unknown state, each reset at its minimum length alone and
       together. No control output (valid, ready, PREADY, PSLVERR) is unknown
       after reset.
     - a flop without reset on a control path
   * - latency report
     - The index-to-first-MV count per selection kind from the workload run,
       for hand-off.
     - a missing figure
   * - fanout report
     - On the routed design, the sink pins reached through buffers from every
       register that feeds the crossbar or the lanes, at most 32.
     - a limit of 1
   * - SLVT share
     - Cells by threshold voltage in the final netlist, SLVT at most 35%.
     - a limit of 0%
   * - layout tables (``doc/gen_layout_tables.py --check``)
     - The bit-layout tables of the interface specification against the
       package ``amc_pkg``.
     - a package with one field widened (fails, exit 1)

Skew at port registers (45 ps, 5% of the period) is measured by the sign-off
clock check at every corner, so the project keeps no script for it. The block
is flat, so there is no timing across a hierarchy to check.

The sign-off command also runs the testbench on both netlists, equivalence,
clock-domain crossings, timing in both modes, power, IR drop, DRC and LVS.

Not yet run
===========

The layout-table check has been run and passes on the current package. The
offsets it prints were also compared, field by field, with the packed layouts
that Verilator elaborates from ``amc_pkg`` (143 fields and widths, all
equal). Nothing else in this plan has been run. The testbench, the model, the
other own scripts and the flow are being written. Until each run passes, its
row stays in this plan with its result, and a failing run stays in as a listed
miss.

Known weaknesses
================

These were found by reading the RTL against the specification, and no run
shows them yet.

* Temporal scaling in the temporal unit computes ``(p + 127) >> 8``, which
  rounds a negative product that lies exactly half-way away from zero
  (``p = -128`` gives -1). The specification's ``round(p, 8)`` gives 0, as the
  standard does. A factor of 128 with an odd negative MV shows it, so
  ``test=edges`` must contain such products, and the model must follow the
  specification.
* The fallback rule reads a bi-predicted entry by the 225 test alone.
  ``test=fallback`` contains a bi-predicted zoom with ``dhx = dvy`` between
  1536 and 3071, where the other reading of the rule would differ.
