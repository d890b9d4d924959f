Run r56: continuous integration of release 1.6
==============================================

``.ci/run`` ran on a clean clone of commit 2dd4869, with an empty ``HOME``,
its first 5 minutes beside the end of the sign-off run r54 and then alone. It
passed in 17 min 8 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   figures: bench_cu8_interval_cycles=6.49 bench_cu8_interval_picture_start_cycles=7.68 bench_dep_cu8_interval_cycles=17.59 bench_dep_cu8_interval_worst_cycles=25 bench_index_to_mv_cycles=8
   equivalence: paired job, eqcheck exit 0 after 682 s, peak 2176740 kB
   exit 0 after 1028 s

The equivalence of the placed netlist took 682 s, against 58 to 76 s on
release 1.5 (runs r44 and r49), and 864 s in the working build beside other
runs (run r51); it is the last step of the run and now sets its length. The
cause was not examined.
