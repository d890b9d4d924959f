Run r41: release 1.4
====================

Release 1.4 strengthens the verification of release 1.3 and changes nothing
else. Its code commit is 8e5e241; the commits after it change only the
README, the run records, the pending list and the documents. Run r41 was
``signoff run signoff/amc.toml --release -j 6`` in the clean checkout of run
r39, brought forward to commit 41ae3d0 (documents and pending list only), on
the layout that run r39 built, which equals those of runs r31 and r34. A
first attempt stopped at once because the disk was full (run r39).

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3988 s
         note: not a full proof: 1227 of 63694 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3991 s
         note: survivor 17 (all): rtl/amc_clock_gate.sv:8: ... inverted at pin CLK of u_nbr.g_motion[0].u_motion_gate.u_icg
         note: survivor 102 (control): rtl/amc_temporal.sv:1334: 'tev_state == TEV_PLACE' stuck at 1, in the logic of u_temporal.tev_index
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_cu8_interval_cycles=6.82 bench_cu8_interval_picture_start_cycles=7.9
   bench_dep_cu8_interval_cycles=30.32 bench_dep_cu8_interval_worst_cycles=44 bench_index_to_mv_cycles=8
   bench_tile_fill_cycles=421 bench_lane_idle_cycles=321 synth_cells=78172 cell_area_um2=14923
   power_mw=24.947 setup_slack_ns=0.020311 hold_slack_ns=0.003072
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults (release true)

Before and after
----------------

Release 1.3 is given on the testbench's own stimulus (runs r36 and r37) and,
where it differs, on the earlier stimulus (runs r33 and r34).

==================================  ==============================  ==============================
Figure                              release 1.3                     release 1.4
==================================  ==============================  ==============================
8x8 interval, steady                6.82 cycles (6.84 earlier)      6.82 cycles
8x8 interval with picture starts    7.90 cycles (7.67 earlier)      7.90 cycles
dependent 8x8 interval, worst       30.32, 44 (29.98, 44 earlier)   30.32, 44 cycles
index to first MV                   8 cycles                        8 cycles
tile fill, lane idle                421, 321 (414, 344 earlier)     421, 321 cycles
power, workload at TT               24.93 mW, clk at 910 ps         24.95 mW, clk at 909 ps
                                    (24.43 mW earlier)
coverage, lines and branches        100%, 100%                      100%, 100%
mutants, default draw               29/30, 18/20: 17, 95, 102       29/30, 19/20: 17, 102
mutants, ``--seed 2``               28/30, 20/20: 0, 30             28/30, 20/20: 0, 30
mutants, ``--seed 3``               not run                         26/30, 19/20: 9, 18, 20, 27, 102
all bench runs, simulation time     8.97 s (r34), 9.32 s (r36)      9.39 s (r41), 10.92 s (r42)
CI, clean clone                     19 min 7 s                      22 min 54 s, beside run r39
==================================  ==============================  ==============================

The release 1.3 column gives its layout on the new stimulus (runs r36 and
r37) with the figures on the earlier stimulus in brackets (runs r33 and
r34); its mutant figures are those of run r32. The workload power rises by
0.06% from run r37 to run r41 with the testbench clock set to 909 ps, inside
the record's 2%. Setup (+20.3 ps), hold (+3.1 ps), cell area (14,923 um2)
and every layout figure equal the record of run r33, since the layout is
the same.

Fault copies and mutants
------------------------

Each copy of the RTL holds one fault and was kept outside the repository.
"First fails" names the run of the release 1.4 testbench that fails first
on it, and where it stays listed, the reason.

==========================================================  ==========================================================
Fault copy or mutant                                        First fails, or why it stays listed
==========================================================  ==========================================================
``~rst_n`` taken out of the ``u_seq.u_state_gate`` enable    ``+test=resets`` in Verilator from the testbench's start
                                                            (STATUS reads 0, expected 1, in the gated ``rst_n``
                                                            case); also the loop check from random starts at seeds
                                                            2, 3 and 5
descriptor passes one cycle after its last result (F1)      the loop check as CI runs it (ten named runs, from the
                                                            testbench's start and at seed 2); no testbench run
pending counts of tag resolution not cleared (F4)           ``+test=resets`` with ``+segment=pairs`` alone (a named
                                                            pair not reached in 4000 cycles)
job given the pass register first (F14)                     no failure: the pass account shows 281 cycles against
                                                            283, and the loop's cycles are not pinned
``~rst_n`` out of the list's build gate enable              ``+test=resets`` (no progress after the core reset)
PIC_SIZE, busy count and table entry reset terms            ``+test=resets`` (read back after the gated reset)
temporal generation and column count reset terms            ``+test=resets`` (core reset during a tile response)
header valid, lane gate, crossbar CU field and stamp        listed: no port sequence shows them (test plan, "Known
reset terms                                                 misses")
tag-store enable without ``sel_valid``                      listed: no port sequence shows it (test plan, "Known
                                                            misses")
mutant 95 of the default draw                               ``+test=depchain`` (MV beat mismatch), both simulators
mutant 102 of the default draw                              listed: changes only the dependent loop's cycles
mutant 17 of the default draw                               listed: no effect at the ports without delays
mutants 0 and 30 of the second draw                         listed: no effect at the ports
mutant 5 of the second draw                                 ``+test=clips`` (writeback beat mismatch)
mutant 8 of the second draw (release 1.1)                   ``+test=apbreset`` (PSLVERR in access cycle 2)
mutants 9, 18, 20 and 102 of the third draw                 listed: no effect at the ports after a reset
mutant 27 of the third draw                                 listed: acts at the ports through a B0 name with B1
                                                            unavailable, which the stimulus lacks
==========================================================  ==========================================================
