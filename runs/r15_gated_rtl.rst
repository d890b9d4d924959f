Gated RTL: synthesis, function and equivalence
==============================================

Run ``r15`` collects the checks of the gated RTL before layout. The gates
were written unit by unit on the RTL of commit 4684273, which holds
``u_nbr.temporal_held`` in three bits and brings the scan test enable into
every unit, and merged at commit a1976dc. Commit b1ab319 then gave each
scale-table entry its own gate in place of the two bank gates, and commit
d235520 took the unused test enable off the writeback unit, which left the
netlist unchanged byte for byte.

Synthesis
---------

=================================  ==========  ==========  ============  ==========
Flat synthesis                     cells       registers   area um2      clock gates
=================================  ==========  ==========  ============  ==========
release 1.1 RTL (run r14)          96,554      20,580      22,321.6      14
release 1.1 RTL, gates inferred    86,044      20,580      21,545.5      1,797
RTL of commit 4684273              96,822      20,579      22,353.8      14
gated RTL, commit b1ab319          78,086      20,579      20,526.1      292
=================================  ==========  ==========  ============  ==========

The gated RTL lies 9.2% below the bound, where the target allowed 3% above
it (88,625 cells). Synthesis infers nothing here: the gates are the 292
instances of ``amc_clock_gate``, 280 new ones and 12 kept from release 1.1
(two lanes, two list slots, eight SRAMs). It comes below the inferred
bound because more bits lost their multiplexer: 14,217 flops behind the
152 new gates outside the scale tables and 1,920 table bits behind their
entry gates, against 12,091 bits in the inferred run, which left 1,781 bits
with a late or untimed enable and 294 in small sets. One register bit fewer than
release 1.1 (20,579) is the fourth bit of ``temporal_held``. The unit
counts moved by about 1,000 cells from one synthesis to the next as the
timing-driven mapping chose other adder forms, so the counts by unit in the
commit messages are read within that noise.

Five held groups keep their multiplexer because their enable came within
about 150 ps of the gate's setup in synthesis: ``u_nbr.temporal_held``
(14.8 ps), ``u_nbr.todo`` (123 ps), the result header of each inherited
pipe (144 to 184 ps) and the constructed builder's current corners (105 to
125 ps). The specification lists them with the groups that are too narrow or
load every cycle.

Function
--------

``signoff run signoff/amc.toml --only design,bench`` passed 16 of 16 items,
and every figure equals run r11::

   PASS  bench        16 of 16 items passed, 574 s
   figures: bench_cu8_interval_cycles=6.84 bench_cu8_interval_picture_start_cycles=7.67
   bench_dep_cu8_interval_cycles=29.98 bench_dep_cu8_interval_worst_cycles=44
   bench_index_to_mv_cycles=8 bench_tile_fill_cycles=414 bench_lane_idle_cycles=344

``make latency-report`` and ``make loop-check`` in the simulator gave the
same report and loop account as on release 1.1 (2,823 CUs, 8 cycles from
index to first beat for every size, steady interval 6.83, dependent mean
29.68, loop account worst 156), and ``make reset-sim`` passed.

Coverage and both mutant draws ran on the gated RTL. Coverage reached 100%
of 1,962 lines and 675 branches. The default draw caught 29 of 30 (one
proved equivalent) and 18 of 20, and the draw with ``--seed 2`` 28 of 30
(one proved equivalent) and 20 of 20 (one proved equivalent). Mutants 17,
95 and 102 of the default draw and 0 and 30 of the second survive; the test
plan reads each cycle by cycle, and they stand in ``signoff/pending``. Five
mutants of the two draws acted on a new gate or its enable, and all five
were caught.

Fault copies outside the repository, each with one gate enable registered
(the command queue's beat gates, the temporal descriptor gate, a port
skid's output gate, the list queue's entry gates), failed the stalls and
workload runs. A copy with the temporal term dropped from the enable of
``res_motion`` failed the workload, stalls and depchain runs. A copy with
``~rst_n`` dropped from ``u_seq.u_state_gate`` passed every run and was
caught only from random start states, which is listed.

Equivalence
-----------

``make equiv`` on the placement of commit b1ab319 spent its budget of 180 s
with 2,450 multiplier cones of ``u_nbr`` undecided (exit 2). The same job
with a budget of 900 s proved every register and every gate enable equal to
the RTL, with no bound, in 563 s on four threads (458 s on eight), and
``tools/equiv.mk`` now gives the job 900 s on six threads. The tools notes
give the runs.

Power estimate
--------------

``make gate-estimate`` counted, in the simulator's workload run, the cycles
in which each gate is open (15,231 cycles), and the flops behind each gate
in the synthesized netlist. With the clock power of a flop and of the leaf
tree per flop taken from the sign-off power of run r11::

   total: 152 gates, 14217 flops behind them, mean open share 0.052, estimated saving 19.51 mW

The 128 scale-table entry gates and the gates of release 1.1 are left out,
since their flops were gated before. Against 47.96 mW (run r11) the
estimate is about 28.5 mW.
