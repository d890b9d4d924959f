Clean rebuild and sign-off of release 1.1
=========================================

Commit eb24769 holds the testbench of release 1.1: the steady segment of
the workload run, the design review's cases F1, F2, F4, F6 and F14, the APB
release-order trials, the loop check in the project's simulator, and the
register-by-register equivalence in CI. The RTL, constraints and flow did not
change. Run ``r12`` cloned the commit into an empty checkout, linked
``build/`` to an empty folder, and ran ``make signoff`` on 8 threads. It
rebuilt synthesis, the flow to GDS, the views and reports, the loop check
and latency report, the reset simulation and the scan shift, and then ran
the whole sign-off, in 65 minutes 49 seconds (13.5 GB at most):

.. code-block:: text

   latency: 2823 CUs over 12 runs, 1044 more left out with mv_ready low at the first beat
   latency: independent 8x8 intervals, steady state: 4 cycles x3, 6 cycles x35, 7 cycles x217
   scan: PASS, 8 chains
   reset: PASS
   PASS  gatesim      24 of 24 items passed, 2236 s
   PASS  mutants      2 of 2 items passed, 2708 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The layout repeated exactly. Against ``make signoff`` of commit 86c2520 (the
release 1.0 tree, run in an empty checkout the same day, SIGNOFF PASS), the
only figures of ``report.json`` that moved are those of the testbench's
workload run and what follows from its activity:

======================================  ==================  ==================
figure                                  commit 86c2520      run r12
======================================  ==================  ==================
``cu8_interval_cycles``                 7.67                6.84 (steady)
``cu8_interval_picture_start_cycles``   not printed         7.67
workload run, simulated                 13,521 ns           16,336 ns
power, mW                               47.41               47.96
static IR drop, VDD                     0.807%              0.807%
RTL simulation, s                       5.98                5.90
setup, hold (ps)                        +16.7, +3.6         +16.7, +3.6
coverage, lines and branches            100%, 100%          100%, 100%
mutants, default draw                   30/30, 19/20        30/30, 19/20
======================================  ==================  ==================

``runs/r12_reports.txt`` holds the excerpts of the clock, fanout and pin
reports, the views' read-back and the latency report of this run. Apart from
the latency report they equal those of run r09. The equivalence of the
placed netlist (``make equiv``) is part of ``make ci``, not of ``make
signoff``, and was not run here. It passed in the CI run on commit e6e2325
in 64 s.
