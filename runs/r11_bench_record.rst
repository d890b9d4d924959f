Testbench figures of release 1.1
================================

Release 1.1 changes the testbench, the project's own checks and the
equivalence job, not the RTL, constraints or flow. The layout therefore
came from ``make signoff`` of commit 86c2520 (release 1.0 and its records)
in an empty checkout on 8 threads. That run rebuilt the block in 70 minutes
and gave SIGNOFF PASS (30 checks passed), with every figure equal to run
r09.

Run ``r11`` was ``signoff run signoff/amc.toml --only
design,bench,coverage,mutants,power --record -j 8`` on commit 3a99699, the
merged testbench of release 1.1, with that layout. It wrote the changed
figures to ``runs/signoff.csv``. The second draw of the mutants, ``--only
mutants --seed 2 -j 6``, ran beside it on the same commit.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 500 s
   PASS  coverage     4 of 4 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 1358 s
   PASS  power        4 of 4 items passed, 1583 s
   figures: bench_cu8_interval_cycles=6.84 bench_cu8_interval_picture_start_cycles=7.67 ... power_mw=47.96
   second draw:
   PASS  mutants      2 of 2 items passed, 801 s

The workload run now ends with 256 independent 8x8 CUs sent once both
tiles of a small picture are written, and ``cu8_interval_cycles`` is their
mean gap. The earlier figure, which includes the waits for a picture's first
tiles, is kept as ``cu8_interval_picture_start_cycles``. The extra segment
raised the workload's power by 1.2%, within the 2% of the record check, and
it was recorded with the rest.

======================================  ================  ================
figure                                  run r09 (1.0)     run r11 (1.1)
======================================  ================  ================
``cu8_interval_cycles``                 7.67              6.84 (steady)
``cu8_interval_picture_start_cycles``   not printed       7.67
``dep_cu8_interval_cycles``             29.98             29.98
``index_to_mv_cycles``                  8                 8
power, mW                               47.41             47.96
coverage, lines and branches            100%, 100%        100%, 100%
mutants, default draw                   30/30, 19/20      30/30, 19/20
mutants, ``--seed 2``                   28/30, 20/20      29/30, 20/20
survivors                               101; 8, 27        101; 27
======================================  ================  ================

The loop check and latency report ran in the project's simulator on the same
commit: twelve runs passed with the bound checks, and the latency report gave
8 cycles for each of 2,823 CUs. Timing, layout and the other checks were not
run in r11. They are judged by the clean sign-off of the release commit.
