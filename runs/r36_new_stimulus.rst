Run r36: the release 1.3 layout on the testbench's own stimulus
================================================================

Until release 1.3 the testbench drew its stimulus from the simulator's
``$urandom``, and its port drivers ran as separate processes on the clk
edge, sharing counters and queues. The project's simulator and Verilator,
which the sign-off command runs the testbench in, therefore saw different
stimulus from one seed, and the loop account did not describe the sign-off
runs. Three changes made both simulators see one stimulus (commits 3a9c205,
973395a and a270ecc):

* Every draw comes from the testbench's own generator, one 64-bit xorshift
  stream for each process that draws, started from ``+seed`` and the
  stream's number.
* The port drivers and monitors run as one process in a fixed order, the
  test thread resumes only after them, the beat gaps are drawn in every
  cycle, and pclk runs half a picosecond off the clk grid.
* Each value is drawn in a statement of its own. Verilator evaluated the two
  draws inside the arguments of ``mv_of`` in the other order, so the streams
  parted at the first random motion (cycle 752 of the stalls run) until
  this was changed.

With the first two changes alone, the port traces of eight of the twelve
runs still differed at the bench's seed, each first in the content of a
command beat, with every earlier handshake in the same cycle. With the third, ``make sim-compare`` found all 24 runs (the twelve
runs at the bench's seed and at seed 1) equal in both simulators, handshake
by handshake, with the same figures and cycle counts (commit 987a385, 7 min).

Run r36 was ``signoff run signoff/amc.toml --only bench,power -j 4`` on
commit 987a385 with the release 1.3 layout, unchanged (``make gds`` found
nothing to rebuild). It measured the figures on the new stimulus:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 533 s
   PASS  power        4 of 4 items passed, 1421 s
   figures: bench_cu8_interval_cycles=6.82 bench_cu8_interval_picture_start_cycles=7.9
   bench_dep_cu8_interval_cycles=30.32 bench_dep_cu8_interval_worst_cycles=44 bench_index_to_mv_cycles=8
   bench_tile_fill_cycles=421 bench_lane_idle_cycles=321 power_mw=24.932

===================================  ===========================  =========================
Figure                               ``$urandom`` (runs r11, r33)  own generator (run r36)
===================================  ===========================  =========================
8x8 interval, steady                 6.84 cycles                  6.82 cycles
8x8 interval with picture starts     7.67 cycles                  7.90 cycles
dependent 8x8 interval               29.98 cycles                 30.32 cycles
dependent 8x8 interval, worst        44 cycles                    44 cycles
index to first MV                    8 cycles                     8 cycles
tile fill                            414 cycles                   421 cycles
lane idle                            344 cycles                   321 cycles
workload run                         15,750.5 ns, 384.8 nJ        14,432.7 ns, 359.8 nJ
power, workload at TT                24.43 mW                     24.93 mW
of which clock network, SRAMs        4.83 mW, 13.24 mW            4.87 mW, 13.41 mW
all bench runs (rtl_simulation_s)    8.97 s (run r34)             9.32 s
===================================  ===========================  =========================

The layout is the same, so the power moved with the stimulus alone. The new
workload run does 6.5% less work (energy) in 8.4% less time, so its mean
power is 2.1% higher. The figures of run r36 are the new baseline against
which later releases are compared, and the README compares releases only on
one stimulus. Run r37 recorded them.
