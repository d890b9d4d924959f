Run r51: second layout, function checks and equivalence
=======================================================

``make gds`` with no global-routing reserve on M4 (commit ae6fea5): global
routing had no overflow, detailed routing left no violations, and the
post-route repair changed nothing (setup +19.1 ps, hold +1.1 ps in the flow's
own timing). ``signoff run signoff/amc.toml --only slack,electrical -j 4``
on that layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 929 s
   PASS  slack        39 of 39 items passed, 932 s
   figures: period_ns=0.909 setup_slack_ns=0.026841 hold_slack_ns=0.000144

Hold at FF was +0.1 ps, on ``u_temporal.assembly_l1[12]`` to
``u_temporal.out_l1[12]``, where the flow's timing read +1.1 ps. The
post-route hold target was raised by that 1.0 ps to 2 ps (commit 01a60a2).

Beside the layout, ``make function SIGNOFF_CORES=6`` (lock, design, bench,
coverage and the default mutant draw on the mended RTL) passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1098 s
   PASS  coverage     4 of 4 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 2442 s
           survivor 17, 22, 23, 30 (all); survivor 96, 106 (control)
   figures: bench_cu8_interval_cycles=6.49 bench_cu8_interval_picture_start_cycles=7.68 bench_dep_cu8_interval_cycles=17.59 bench_dep_cu8_interval_worst_cycles=25 bench_index_to_mv_cycles=8

The survivors are the same mutants as on release 1.5. ``make equiv`` on the
placed netlist proved it equal to the RTL, register by register, in 864 s,
beside the other runs.
