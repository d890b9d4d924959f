Run r37: the new baseline recorded
==================================

Run r37 was ``signoff run signoff/amc.toml --only bench,power --record -j 4``
on commit 9cfeb44, the testbench with its own generator, the loop check's
random starts and the held-job case, on the unchanged release 1.3 layout. It
renewed the eight figures of those two checks in ``runs/signoff.csv`` and
left the others, which the layout gives, as run r33 recorded them.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 594 s
   PASS  power        4 of 4 items passed
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   figures: bench_cu8_interval_cycles=6.82 bench_cu8_interval_picture_start_cycles=7.9
   bench_dep_cu8_interval_cycles=30.32 bench_dep_cu8_interval_worst_cycles=44 bench_index_to_mv_cycles=8
   bench_tile_fill_cycles=421 bench_lane_idle_cycles=321 power_mw=24.932

Every figure equals run r36, since the held-job case joined the depchain run
and changed neither the workload nor the tiles run. The whole run took
25 min 47 s.
