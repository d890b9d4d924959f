===========================
Canmore-AMC release history
===========================

Canmore-AMC (``amc``) is the affine subblock merge candidate block of an 8K
H.266/VVC decoder pipe, one flat ASAP7 macro with eight SRAMs, clocked at
909 ps. A release is one commit of the repository, for which a clean ``make
signoff`` and a run of ``signoff run signoff/amc.toml --release`` on the same
layout both gave **SIGNOFF PASS**. Figures are given with the runs that made
them, and the record of each run in ``runs/`` gives its details. The present
release and its open items are given in the README.

Release 1.5
===========

Release 1.5 is commit 5e84001 (RTL as of c2fdcbd, with the views of its
layout). ``make signoff`` from a clean checkout of it rebuilt the layout of the
record run r45 exactly and gave **SIGNOFF PASS** (run r47, 30 checks passed),
and ``signoff run signoff/amc.toml --release`` on the same layout gave
**SIGNOFF PASS** with the release bars (run r48, 30 checks passed, release
true). The commits after 5e84001 change only the README, the run records and
the layout picture. The record of run r45 gives the loop by z-order position.

Release 1.5 is the third attempt at the dependent-CU loop, the interval from
one merge index handshake to the next when each 8x8 CU in z-order names the
CU before it by tag. Work that no pending name affects now starts when a CU
reaches the head of the command queue: CP4 and, where A1 is final, the
subblock temporal candidate in the temporal unit, and the projection of
inherited sources in memory or in the row above in their pipes. A source named
by tag is projected once by the neighbour unit's evaluator from the selection
in the tag store, and no record is read for it. The selection reaches the
neighbour unit through a register of its own, the list places its five entries
in one step with a fallback unit per entry, the sequencer's prefetch starts
from the temporal result, and temporal evaluations of names overlap. The
specification gives the loop cycle by cycle ("Dependent-CU loop account"),
first as planned and then as measured. Function, every result bit, the ports,
the pin order and the outline are those of release 1.4, and the testbench,
its reference model and its case file were held fixed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - dependent 8x8 interval, worst
     - 30.32, 44 cycles
     - 17.59, 25 cycles
   * - independent 8x8 interval
     - 6.82 cycles
     - 6.49 cycles
   * - merge index to first MV
     - 8 cycles
     - 8 cycles
   * - cells synthesized, final layout
     - 78,172, 87,754
     - 91,734, 103,296
   * - cell area, utilization placed
     - 14,923.2 um2, 53.8%
     - 17,391.7 um2, 59.4%
   * - setup SS, hold FF
     - +20.3 ps, +3.1 ps
     - +27.9 ps, +1.2 ps
   * - workload power at TT
     - 24.95 mW
     - 26.27 mW
   * - CI, clean clone
     - 22 min 54 s beside a sign-off run
     - 23 min 49 s alone at 8 cores (r44), 14 min 49 s at 12 cores (r49)


The record of run r45 gives the loop by z-order position against the paper
account and release 1.4.

Open at release 1.5
-------------------

- The dependent-CU loop misses the plan's 16 cycles after three attempts:
  17.59 cycles on the testbench's own stimulus, at its floor of 18 where A1
  names the CU in flight (A1's evaluation, the two centre passes of the
  subblock temporal candidate and the temporal unit's pass pipeline). Temporal
  names of earlier CUs add their evaluations, one every 3 to 4 cycles
  (``signoff/pending``).
- Mutant survivors of the frozen testbench on the release RTL, read cycle by
  cycle in the test plan: 17, 22, 23, 30 and control 96, 106 of the default
  draw, 0, 23 and control 103 with ``--seed 2``, and 11, 18, 22 and control 94,
  103 with ``--seed 3`` (``signoff/pending``). 22 and control 106 act only on the
  loop's cycles, which the testbench does not pin (the loop check in CI fails
  on 22). Four are stimulus gaps whose cases follow in the next test release,
  with mutant 27 of the release 1.4 third draw and the APB access cycles after
  ``presetn``, which are printed, not checked.
- Coverage misses the default arm of the temporal unit's two-bit evaluation
  state, which no state reaches after a reset (99.91% of lines, 99.86% of
  branches).
- Bit-exactness rests on this team's reading of H.266 in the specification.
  It was not compared with a reference decoder.
- The SRAM views are typical only and have no layout, so SRAM timing, power
  and IR figures are estimates, and DRC and LVS see the SRAMs as their pins.
- A tag-store enable without its selection valid, and the reset terms of the
  sequencer's header valids, the lane gates, the crossbar's CU fields and
  the temporal stamp, each dropped alone, passed every run on the release 1.4
  RTL, since no port sequence shows them; they were not made again on release
  1.5 (``signoff/pending``).
- A descriptor that passes one cycle late (F1) is seen by the loop check in
  CI, not by the sign-off command's testbench runs or mutant check.
- ``make equiv`` reads the placed netlist, so faults of the later flow stages
  (as in runs r17 and r18) show only in the sign-off command's checks.
- Hold at FF leaves 1.2 ps at sign-off (an APB input, ``apb_pwdata[9]`` to
  ``u_apb.br_wdata[9]``). The repairs aim just above the bar, and the post-route
  repair stage, not a margin, is what keeps the last endpoints there.
- Port paths keep their hold buffers, because the port budgets give every
  input a minimum delay of 0 from the mean clock arrival (integration
  notes, "Port budgets").
- Workload power rose by 5.3% with the shorter loop and the added registers.

- Found after the release and mended in release 1.6: a merge CU selected
  after two later CTU starts overwrote an affine record of the newer CTU in
  the CPMV memory, and STATUS.idle read 1 (so PIC_SIZE writes were performed)
  while writeback beats waited in the writeback port register.

Release 1.4
===========

Release 1.4 is commit 8e5e241. ``make signoff`` from a clean checkout of it
gave **SIGNOFF PASS** (run r42, 30 checks passed), and ``signoff run
signoff/amc.toml --release`` on the same layout gave **SIGNOFF PASS** with the
release bars (run r41, 30 checks passed, release true). A first clean ``make
signoff`` (run r39) failed its rtl check while the machine's disk filled up,
and the same layout passed that check in runs r41 and r42. The commits after
8e5e241 change only the README, the run records, the pending list and the
documents. The record of run r41 gives the tables of this release.

Release 1.4 strengthens the verification and changes nothing else. The RTL,
constraints, flow and layout are those of release 1.3, and the layout was
rebuilt exactly. The verification changed as follows.

- The testbench draws its stimulus from its own generator, one stream for
  each process, seeded by ``+seed``, runs its port drivers in one fixed
  order, and draws each value in a statement of its own. The project's
  simulator and the sign-off command's Verilator now give the same port
  traces, figures and cycle counts in every run (``make sim-compare``, 24 of
  24 runs equal), so the loop account describes the sign-off runs. The
  testbench clock now runs at 909 ps, where it ran at 910 ps before.
- Each reset alone is tested in mid-traffic with every clock-gate group
  that holds a reset value closed and its load term low for the whole
  reset, then every port in the first cycle after it. A copy without the
  reset term of ``u_seq.u_state_gate`` now fails ``+test=resets`` from the
  testbench's own start, and the pending-count copy fails the F4 sweep run
  alone. The test plan tables every reset clause against its run.
- The loop check starts its monitors with the first reset, passes from
  random starts at seeds 1 to 6 on every run, and runs in continuous
  integration at seed 2 on the ten runs that name CUs in flight, where the
  one-cycle-late descriptor copy (F1) fails it.
- New cases catch mutant 95 (a temporal error at A0 after A1 resolved) and
  mutant 5 of the second draw (models of the row above in both command
  queue entries). The held-job case provokes the growth of the path from
  descriptor to next index that F14 foresaw (283 against 281 cycles in a
  copy that gives the job the pass register first). The APB release trials
  set their clk to pclk offsets themselves, down to half a picosecond from
  each pclk edge, and still catch mutant 8.
- The integration notes state the minimum input delay of 0 from the mean
  clock arrival that the port budgets assume and the 2,273 hold buffers it
  costs, and ``flow/hold_classes.py`` takes its windows from the flow's
  present hold margins.

Closed by this release: one stimulus for both simulators, resets tested with
the gates closed and every reset clause tabled, the gate reset term of
``u_seq.u_state_gate`` caught from the testbench's start, the loop check from
random starts and in CI, mutant 95 caught, the F14 growth provoked, a fault of
a named pair's state failing the F4 sweep alone, the APB trials' clk to pclk
offsets set by the testbench, and the testbench clock at 909 ps.

Figures against release 1.3
---------------------------

Both releases are compared on one stimulus, that of the testbench's own
generator. The release 1.3 figures are those of its layout on this stimulus
(runs r36 and r37). On the earlier stimulus that layout gave 24.43 mW, a
steady 8x8 interval of 6.84 cycles and a dependent 8x8 interval of 29.98
cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.3 layout on the new stimulus (r36, r37)
     - release 1.4 (r41, r40)
   * - 8x8 interval steady, with picture starts
     - 6.82, 7.90 cycles
     - 6.82, 7.90 cycles
   * - dependent 8x8 interval, worst
     - 30.32, 44 cycles
     - 30.32, 44 cycles
   * - index to first MV
     - 8 cycles
     - 8 cycles
   * - tile fill, lane idle
     - 421, 321 cycles
     - 421, 321 cycles
   * - power, workload at TT
     - 24.93 mW (testbench clock 910 ps)
     - 24.95 mW (testbench clock 909 ps)
   * - coverage, lines and branches
     - 100%, 100% (release 1.3, run r32)
     - 100%, 100% (1,962 lines, 675 branches)
   * - mutants, default draw
     - 29 of 30, 18 of 20; survivors 17, 95, 102 (r32)
     - 29 of 30, 19 of 20; survivors 17, 102 (r41)
   * - mutants, ``--seed 2``
     - 28 of 30, 20 of 20; survivors 0, 30 (r32)
     - 28 of 30, 20 of 20; survivors 0, 30 (r40)
   * - mutants, ``--seed 3``
     - not run
     - 26 of 30, 19 of 20; survivors 9, 18, 20, 27, 102 (r40)
   * - all bench runs (sign-off simulation time)
     - 9.32 s (r36)
     - 9.39 s (r41)
   * - CI (``.ci/run``, clean clone)
     - 19 min 7 s (commit 22f933b)
     - 22 min 54 s (commit 8e5e241, beside a sign-off run)

Targets at release 1.4
----------------------

The table gives the targets of the requirements against the measured figures
of the release 1.4 layout, which is the release 1.3 layout rebuilt exactly
(runs r31, r33 and r41). Setup is taken at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner, with 5% on-chip variation, extracted
parasitics and the 10% derate on the SRAM views. Testbench figures come from
its run ``+test=workload`` on the testbench's own stimulus. Where a figure
rests on the typical-only SRAM views (paths through the SRAMs, power, IR drop)
it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - target (requirements)
     - measured, runs r33 and r41 (commits 22f933b and 8e5e241)
     - status
   * - core clock 909 ps, setup at SS
     - +20.3 ps worst slack (func), +129.4 ps (shift)
     - met
   * - hold at FF
     - +3.1 ps worst slack, both modes; 22.0 ps into SRAM inputs (floor 15 ps)
     - met
   * - APB at 200 MHz, asynchronous
     - crossings listed and bounded to 909 ps; no negative slack
     - met
   * - port budgets (365, 410, 500 ps, APB 2.5 ns)
     - held by the sign-off timing of every mode and corner
     - met
   * - port registers within 45 ps of the mean clock arrival
     - 10.7 ps at SS
     - met
   * - merge index to first MV: at most 9 cycles, the same for every CU
     - 8 cycles for every CU
     - met
   * - one 8x8 CU accepted every 8 cycles (independent CUs, steady state)
     - 6.82 cycles (runs r37 and r41); 6.72 to 6.88 at seeds 1 to 6. With
       picture starts, where CUs wait for the first tiles: 7.90 (7.73 to 10.64
       at seeds 1 to 6)
     - met
   * - z-order 8x8 CUs naming the previous CU (plan: 16 cycles)
     - 30.32 cycles (runs r37 and r41; 29.98 on the earlier stimulus), below
       the pipe's share of 32
     - missed, listed
   * - about 50,000 cells (plan 100,000, size check at 1.5 times: 150,000)
     - 78,172 synthesized, 87,754 placed
     - under the plan
   * - SLVT at most 35% of cells
     - 16.6% after placement
     - met
   * - outline about 1.6:1, long side north, 54% start, die at most 44,600 um2
     - 265.5 x 167.7 um die (44,519 um2), 53.8% after placement, 55.1% after
       routing
     - met
   * - signals on M1 to M7, power on M8 and M9
     - routing check passed
     - met
   * - static IR drop at most 2% per rail
     - VDD 0.49%, VSS 0.60%
     - met (estimate)
   * - no register feeding the crossbar or lanes over 32 sinks after routing
     - none of 6,277 over 32 (``make reports``)
     - met
   * - power of the workload run below release 1.1 (47.96 mW)
     - 24.95 mW at TT (run r41; 24.43 mW on the earlier stimulus)
     - met (estimate)
   * - DRC, LVS, equivalence, crossings
     - all pass
     - met
   * - coverage and mutants
     - 100% of lines and branches; 29/30 and 19/20 mutants (run r41), 28/30 and
       20/20 with ``--seed 2``, 26/30 and 19/20 with ``--seed 3`` (run r40),
       survivors listed
     - met
   * - placed netlist equal to the RTL, in CI
     - proved register by register and gate enable by gate enable, with no
       bound (``make equiv``, 448 s, run r32; 436 s in CI)
     - met
   * - hand-off views
     - LEF, Liberty SS/TT/FF committed in ``views/`` and held equal to the
       rebuilt ones
     - met

Open at release 1.4
-------------------

The five survivors of the third draw, found after the testbench was frozen,
and mutant 102 of the default draw, which acts only on the dependent loop's
cycles, get their better tests with the loop's rework. No case could be
written for a tag-store enable without ``sel_valid`` or for four gate reset
terms, because no port sequence shows them (Canmore-AMC test plan, "Known
misses").

These and the other open items stood at release 1.4 as follows.

- The dependent-CU loop takes 30.32 cycles on the testbench's own stimulus
  (29.98 on the earlier one) against the plan's 16 (``signoff/pending``). Two
  attempts are recorded in run r05. The 22 cycles from a CU's descriptor
  through the builders, the list and the crossbar to its next index
  remain, and the path grows by two cycles where a job's centre pass waits
  (the held-job case).
- Bit-exactness rests on this team's reading of H.266 in the specification.
  It was not compared with a reference decoder.
- The SRAM views are typical only and have no layout, so SRAM timing, power
  and IR figures are estimates, and DRC and LVS see the SRAMs as their pins.
- Mutant survivors of the release 1.4 testbench, each read cycle by cycle in
  the test plan: 17 and 102 of the default draw, 0 and 30 with ``--seed 2``,
  and 9, 18, 20, 27 and 102 with ``--seed 3`` (``signoff/pending``). The third
  draw's survivors were found after the testbench was frozen.
- A tag-store enable without ``sel_valid``, and the reset terms of the
  sequencer's header valids, the lane gates, the crossbar's CU fields and
  the temporal stamp, each dropped alone, pass every run, since no port
  sequence shows them (``signoff/pending``).
- A descriptor that passes one cycle late (F1) is seen by the loop check in
  CI, not by the sign-off command's testbench runs or mutant check.
- ``make equiv`` reads the placed netlist, so faults of the later flow stages
  (as in runs r17 and r18) show only in the sign-off command's checks.
- Hold at FF leaves 3.1 ps at sign-off (a scan link between two free flops,
  ``u_xbar.load_q[26]`` to ``u_seq.taken_q``) and 22.0 ps into SRAM inputs,
  whose timing rests on the typical-only views. The repairs aim just above
  the bar, and the post-route repair stage, not a margin, is what keeps the
  last endpoints there.
- Port paths keep 2,273 hold buffers, because the port budgets give every
  input a minimum delay of 0 from the mean clock arrival (integration
  notes, "Port budgets").

Release 1.3
===========

Release 1.3 is commit 22f933b. ``make signoff`` from a clean checkout of it
gave **SIGNOFF PASS** (run r34, 30 checks passed), and ``signoff run
signoff/amc.toml --release`` on that layout then gave **SIGNOFF PASS** with
the release bars (run r35, 30 checks passed). The record of run r35 gives the
before-and-after table. Run r33 recorded the figures of the same layout in
``runs/signoff.csv``. The commits after 22f933b change only the README, the
run records and the documents.

Release 1.3 finds why release 1.2 paid for hold with 16,395 buffers and fixes
each cause where it arises, with function, every port cycle, pin order and the
outline unchanged. Run r24 gives the count, and runs r25 to r33 the layouts.

- Scan links between clock gate groups carried 10,294 of the buffers. A link
  has almost no delay from ``QN`` to ``SI``, and across two gates it pays the
  5% derate on both unshared branches, about 10 ps at FF. The chains are now
  stitched so that one gate's flops follow one another (293 links between
  groups, from 9,175), with chain count, clocks and lengths unchanged.
- The SRAM clock gates sat on leaf nets, so the SRAM clock pins came 62 to
  83 ps after the flops at SS. Each gate is now tapped from the tree where
  its SRAM clock pin lands 15 ps before the flop mean at SS, a target derived
  in the Canmore-AMC specification from input setup and hold, read setup and
  the gate enable ("Hold budget and repair").
- The repairs aimed 15 ps over the 8 ps uncertainty everywhere and padded
  endpoints that already met it. Each repair now takes a margin by class
  from the measured loss of its class (5 and 3 ps, SRAM inputs 31 and 26 ps)
  and pads only what misses.
- A post-route repair stage (``make post-route``) times the routed layout one
  corner a session on parasitics extracted in a session of their own, and
  repairs setup and hold against the bar plus the measured difference to
  sign-off before the finish stage. On the release layout it found nothing
  below its targets and changed nothing. At a raised target it added and
  routed 48 buffers with no violation (run r29).
- The clock tree is built with a 40 ps skew bound in place of 25 ps, which
  gave smaller tree buffers and 0.43 mW less power (runs r28 and r31).
- The crossbar's CU-field gates take the core reset in their enables, so
  the clone stage copies those bits behind their gate and no longer adds
  hold multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.2 (r20, r24)
     - release 1.3 (r31, r33)
   * - hold buffers at the clock-tree stage: SRAM, port, scan link in one gate
       / across gates, data path across gates, other
     - 1,365, 1,825, 924 / 9,451, 495, 19; 14,079 in all
     - 26, 2,262, 42 / 8, 110, 5; 2,453 in all
   * - hold buffers added on global routes, and after routing
     - 2,316, none (no such stage)
     - 49, none (post-route stage found nothing)
   * - hold buffers in the final netlist, and their power
     - 16,395, 423 uW
     - 2,502, 227 uW (2,273 on port paths)
   * - placed cells, standard-cell area
     - 101,126, 16,095.8 um2
     - 87,754, 14,923.2 um2
   * - utilization placed, routed
     - 53.6%, 57.8%
     - 53.8%, 55.1%
   * - setup SS func, shift; TNS both modes
     - +34.4, +154.9 ps; 0
     - +20.3, +129.4 ps; 0
   * - hold FF, all endpoints; SRAM inputs
     - +11.0 ps; 17.6 ps
     - +3.1 ps; 22.0 ps
   * - flop arrival spread SS, FF
     - 25.6, 21.3 ps
     - 32.8, 24.6 ps
   * - gated less free flops, mean, SS, FF
     - -3.5, -0.9 ps
     - -4.2, -1.8 ps
   * - SRAM clock pins less flop mean, SS, FF
     - +61.9 to +83.1, +34.6 to +45.0 ps
     - -24.4 to -4.5, -17.6 to -6.3 ps
   * - port registers to the mean, SS
     - 10.0 ps
     - 10.7 ps
   * - power, workload at TT; clock network
     - 24.83 mW; 5.00 mW
     - 24.43 mW; 4.83 mW
   * - static IR drop VDD / VSS
     - 0.85% / 0.74%
     - 0.49% / 0.60%
   * - CI (``.ci/run``, clean clone)
     - 18 min 58 s
     - 19 min 7 s (commit 22f933b)

Every bench figure equals run r11, coverage is 100% of lines and branches,
the mutant survivors are those of release 1.2 (17, 95, 102 and, with
``--seed 2``, 0 and 30), and ``make equiv`` proves the new RTL's placed
netlist with no bound (run r32). Port paths keep most of the hold buffers,
because an input's minimum delay of 0 is counted from the mean clock arrival
and its capture register is derated late. Setup slack at SS fell from +34.4
to +20.3 ps with the wider skew bound, and hold at FF from +11.0 to +3.1 ps,
since the margins no longer pad what meets them.

Closed by this release: the hold buffers counted by class and cut from 16,395
to 2,502 by fixing each cause, the SRAM clock tap, hold margins by class, the
post-route repair stage, and the crossbar copies behind their own gate.

Release 1.2
===========

Release 1.2 is commit 91953e4. ``make signoff`` from a clean checkout of it
gave **SIGNOFF PASS** (run r20), and ``signoff run signoff/amc.toml
--release`` on that layout then gave **SIGNOFF PASS** with the release bars
(run r21, 30 checks passed, the others not applicable). Run r22 recorded the
figures of that layout in ``runs/signoff.csv``, and run r23 repeated ``make
signoff`` from a clean checkout of commit fe6c7e7, which holds that record.
It gave **SIGNOFF PASS** with 30 checks passed on the same layout. The commits
after 91953e4 change only that record, the run records and the documents.

Release 1.2 puts clock gates written in the RTL on every held register group
of 3 bits or more (280 new gates, 292 in all), with function, latency, every
port cycle, pin order and the outline unchanged. Five groups keep their
multiplexer because their enables come too late for the gate. The table gives
the figures against release 1.1, and the record of run r21 gives it with its
sources.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1
     - release 1.2
   * - flat cells at synthesis (bound with inferred gates: 86,044, run r14)
     - 96,554 (r14)
     - 78,086 (r15)
   * - flops, clock gates
     - 20,580, 14
     - 20,579, 292
   * - placed cells, standard-cell area
     - 112,571, 17,156.2 um2
     - 101,126, 16,095.8 um2
   * - utilization placed, routed
     - 58.0%, 60.3%
     - 53.6%, 57.8%
   * - SLVT share after placement
     - 12.6%
     - 16.8%
   * - setup func SS, shift SS; TNS both modes
     - +16.7, +98.4 ps; 0
     - +34.4, +154.9 ps; 0
   * - hold FF, all endpoints
     - +3.6 ps
     - +11.0 ps
   * - hold FF at SRAM inputs (flow's clock report)
     - 5.2 ps
     - 17.6 ps (bar 0, repair margin 15 ps)
   * - power, workload at TT
     - 47.96 mW (r12)
     - 24.83 mW; estimated 28.5 mW before layout (r15)
   * - static IR drop VDD / VSS
     - 0.81% / 0.60%
     - 0.85% / 0.74%
   * - port register skew to the mean, SS
     - 4.3 ps
     - 10.0 ps
   * - gate enable setup slack, SS
     - \-
     - +69.9 ps worst (lane gate)
   * - CI (``.ci/run``, clean clone)
     - 19 min 34 s
     - 18 min 58 s (commit fe6c7e7)

Figures without a run are those of run r20 against runs r06 and r12. Every
bench figure equals release 1.1, coverage is 100% of lines and branches, and
``make equiv`` proves the gated netlist without the old ``temporal_held``
bound (900 s budget, 458 to 563 s). New mutant survivors are 17, 95, 102
(default draw) and 0, 30 (``--seed 2``), read cycle by cycle in the test plan
and listed in ``signoff/pending``. The APB bridge end sits in the west strip,
and placement runs at density 0.55 so that the strip stays inside its band.
Two flow faults found by the sign-off command were fixed. The clone stage took
clock inverters for buffers (run r17), and copies of gated registers held
power-up values of their own (run r18, fixed in commit 23faa8e). Runs r14 to
r23 in ``runs/`` give the details.

The static IR drop of the final layout is about twice that of run r18's. Its
worst point is a clock trunk buffer at a row end beside the south-east SRAMs,
which the tree put there in this layout. It is under the 2% bar and was left
as it is.

Closed by this release: clock gates in the RTL with the power of the workload
run cut from 47.96 mW to 24.83 mW, the read by ``u_nbr.temporal_held`` kept
in range so that the equivalence needs no bound, and the APB bridge's pclk end
in the west strip.

Release 1.1
===========

Release 1.1 is commit eb24769. ``make signoff`` from a clean checkout of it
gave **SIGNOFF PASS** (run r12), and ``signoff run signoff/amc.toml
--release`` on that layout then gave **SIGNOFF PASS** with the release bars
(run r13, 30 checks passed, the others not applicable). Its testbench figures
were recorded in run r11. It changed the following since release 1.0.

- ``cu8_interval_cycles`` is measured in steady state, on 256 independent 8x8
  CUs sent once the tiles they read are written (6.84 cycles). The figure
  with picture starts is printed apart (7.67 cycles), and the specification
  defines both.
- The design review's cases F1, F2, F4, F6 and F14 are written into the
  depchain and resets runs, each shown to fail on an RTL copy with its
  fault, and the loop check checks the descriptor's pass cycle.
- The APB trials release ``rst_n`` and ``presetn`` apart with a transfer held
  over the release, which catches mutant 8 of the second draw. Mutants 101
  and 27 stay listed survivors, with the reason in the test plan.
- ``make equiv`` proves the placed netlist register by register and is back
  in ``make ci``.
- The testbench sets its own time unit. Without it the simulator stopped at
  its start, since the half periods of clk rounded to zero. The loop check
  and latency report now run in the simulator.

The RTL, constraints and flow did not change, and the layout repeated
exactly. The commits after eb24769 change only the README, the run records
and the tools notes. Every item then on the list of open items stayed open at
this release.

Closed by this release: the design review's cases F1, F2, F4, F6 and F14
(Canmore-AMC test plan, "Dependent loop, limits and latency"), the 8x8
interval measured in steady state, a better test for mutant 8 of the second
draw, the placed-netlist equivalence back in CI, and the loop check and
latency report in the project's simulator.

Release 1.0
===========

Release 1.0 is commit bb416f0. ``make signoff`` from a clean checkout of it
gave **SIGNOFF PASS** (run r09), and ``signoff run signoff/amc.toml
--release`` on that layout then gave **SIGNOFF PASS** with the release bars
(run r10, 30 checks passed, the others not applicable). The commits after
bb416f0 change only the README, the run records, the test plan, the
integration notes, the report-excerpts target of the Makefile, and
``.ci/run``, which now runs the CI targets two at a time.

An earlier release run on commit c1f99eb, with the layout of run r07, had not
ended when that work was landed. It later gave SIGNOFF PASS as well (run r08).
The README had then expected it to fail on the open row of
``signoff/pending``, which was wrong, because that row is one of the project's
own items, which the command does not judge.

Closed by this release: function against the specification in twelve
testbench runs, the outline, floorplan, power grid, scan (eight chains,
shifted through every chain), clock trees, routing, the GDS merge, the
hand-off views and the latency, clock, fanout and pin reports, and the whole
sign-off.

Open at this release were the items on the list of open items as it then
stood, among them those that release 1.1 closed.
