Release 1.2
===========

Run ``r21`` was ``signoff run signoff/amc.toml --release -j 8 --out
build/signoff/release`` in the checkout of run r20 (commit 91953e4), on the
layout, views and reports that ``make signoff`` had just rebuilt there. The
checkout had been moved beside the locked copies, so the lock check ran. It
took 53 minutes 45 seconds (10.4 GB at most), beside run r22 on 7 threads.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 2146 s
   PASS  equiv        6 of 6 items passed, 2168 s
   PASS  rtl          7 of 7 items passed, 2399 s
   PASS  mutants      2 of 2 items passed, 2422 s
   PASS  clocks       16 of 16 items passed, 3214 s
   PASS  sdc          23 of 23 items passed, 3215 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check left out. Every
figure equals that of run r20 except the RTL simulation time (6.95 s against
8.05 s). No release bar failed. The command judges only its own checks, so
the project's own rows in ``signoff/pending`` (the dependent-CU loop, the
mutant survivors of the gated RTL and the reset term of a gate enable) did
not stop the release and stay open.

Run ``r22`` was ``signoff run signoff/amc.toml --record -j 7 --out
build/signoff/record`` in a second clean checkout of commit 91953e4 with a
copy of run r20's build (the sign-off folder left out). It gave SIGNOFF PASS
(29 passed; record not applicable, since it writes the record) in 51
minutes 43 seconds, with every figure equal to run r20, and wrote
``runs/signoff.csv``. Against run r18's record, four figures moved: cell
area 16,069.6 to 16,095.8 um2, hold 12.4 to 11.0 ps, power 24.79 to
24.83 mW and wire length 837,424 to 830,042 um.

Before and after
----------------

Release 1.1 figures are from runs r06 and r12 (sign-off and clock report of
the release 1.1 layout) and run r14 (flat synthesis); release 1.2 figures
are from run r20 unless another run is named.

===========================================  =====================  =====================
figure                                       release 1.1            release 1.2
===========================================  =====================  =====================
flat cells at synthesis                      96,554 (r14)           78,086 (r15)
bound, release 1.1 RTL with inferred gates   86,044 (r14)           -
flops                                        20,580                 20,579
clock gates                                  14                     292 (280 new)
groups left with a multiplexer (late)        -                      5
placed cells                                 112,571                101,126
standard-cell area, um2                      17,156.2               16,095.8
utilization placed, routed                   58.0%, 60.3%           53.6%, 57.8%
SLVT share after placement                   12.6%                  16.8%
WNS func SS, shift SS, ps                    +16.7, +98.4           +34.4, +154.9
TNS func, shift                              0, 0                   0, 0
hold FF, all endpoints, ps                   +3.6                   +11.0
hold FF at SRAM inputs, ps (clock report)    5.2                    17.6
power, workload at TT, mW                    47.96 (r12)            24.83 (estimate 28.5, r15)
static IR drop VDD, VSS                      0.81%, 0.60%           0.85%, 0.74%
port register skew to the mean, SS, ps       4.3                    10.0
gate enable setup slack, SS, ps              -                      +69.9
CI (``.ci/run``, clean clone)                19 min 34 s            18 min 58 s (fe6c7e7)
sign-off, clean ``make signoff``             PASS (r12)             PASS (r20)
release run                                  PASS (r13)             PASS (r21)
===========================================  =====================  =====================

The power came out 3.7 mW below the estimate made before layout: by the
sign-off report's groups the flops fell from 21.72 to 4.32 mW and the clock
network from 10.35 to 5.00 mW (the Canmore-AMC specification, "Clock
gating"). The static IR drop rose a little over release 1.1 although the
power halved; its worst point is a clock trunk buffer at a row end beside
the south-east SRAMs (run r20 record). Port register skew rose from 4.3 to
10.0 ps of the 45 ps bar, since the tree is built through the gates.
