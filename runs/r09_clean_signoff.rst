Clean rebuild and sign-off with the directed clip cases
=======================================================

Commit a31a84d added directed cases to ``+test=clips`` that pass every
list, component and lane copy of each clip on both sides, and an
``INTERVAL`` line for each independent 8x8 interval of the workload run.
The RTL, constraints and flow did not change. Run ``r09`` cloned commit
bb416f0 into an empty checkout beside the locked limits, linked ``build/``
to an empty folder, and ran ``make signoff`` on 8 threads. It rebuilt
synthesis, the flow to GDS, the views and reports, the loop check and
latency report, the reset simulation and the scan shift, and then ran the
whole sign-off, in 64 minutes (14.8 GB at most):

.. code-block:: text

   latency: 2216 CUs over 12 runs, 996 more left out with mv_ready low at the first beat
   latency: independent 8x8 intervals: 4 cycles x3, 6 cycles x6, 7 cycles x50, 11 cycles x1, 19 cycles x1, 20 cycles x1, 35 cycles x1
   scan: PASS, 8 chains
   reset: PASS
   PASS  mutants      2 of 2 items passed, 2469 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The layout repeated exactly: every figure of ``report.json`` equals that of
runs r07 and r08 except the RTL simulation time (5.74 s against 6.17 s).
Coverage stayed at 100% of 1,993 lines and 805 branches, and the mutant
check caught 30 of 30 and 19 of 20, with control mutant 101 surviving as
before.

The second draw of the mutants, ``signoff run signoff/amc.toml --only
mutants --seed 2 -j 4``, was run on the same commit outside this run. It
caught 28 of 30 (2 proved equivalent) and 20 of 20 (2 proved equivalent).
Mutant 24, a constant of the neighbour evaluator's upper clip, was caught
by ``+test=clips``. Mutants 8 (the APB reset held off, which needs an access
inside a synchronizer window) and 27 (an SRAM enabled while idle) survived.

======================================  ==========  ==========
figure                                  run r07     run r09
======================================  ==========  ==========
clip sides passed by ``+test=clips``    not counted 74 of 74
CUs in the latency report               2,193       2,216
mutants, default draw (all, control)    30/30 19/20 30/30 19/20
mutants, seed 2 (all, control)          not run     28/30 20/20
setup slack, func SS                    +16.7 ps    +16.7 ps
hold slack, FF                          +3.6 ps     +3.6 ps
======================================  ==========  ==========
