Run r35: release run of release 1.3
===================================

``signoff run signoff/amc.toml --release`` ran on the layout of run r34
(commit 22f933b), in the checkout of that run, with the release bars::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` and no check left out. The run took about
55 minutes at ``-j 8``.

Before and after
----------------

Release 1.2 is the layout of run r20 (figures of runs r20 to r24), release
1.3 the layout of runs r31, r33 and r34. Hold buffers are counted by class
with ``flow/hold_classes.tcl`` and ``flow/hold_classes.py`` (runs r24 and
r31); the clock figures come from the clock report at SS and FF.

======================================================  =========================  =========================
Figure                                                  Release 1.2                Release 1.3
======================================================  =========================  =========================
hold buffers inserted by the clock-tree repair          14,079                     2,453
- SRAM inputs                                           1,365                      26
- port paths                                            1,825                      2,262
- scan links within one gate group                      924                        42
- scan links across gate groups                         9,451                      8
- data paths within one / across gate groups            5 / 495                    0 / 110
- no load                                               14                         5
hold buffers inserted by the route repair               2,316                      49
cells changed by the post-route repair                  no such stage              none (nothing below target)
hold buffers in the final netlist                       16,395                     2,502
- SRAM inputs, ports, links in / across groups          1,765, 2,096, 1,169 /      36, 2,273, 47 / 9
                                                        10,294
- data paths in / across groups, no load                11 / 1,046, 14             0 / 132, 5
hold buffer power in the workload run                   422.6 uW                   226.8 uW
placed cells                                            101,126                    87,754
standard-cell area                                      16,095.8 um2               14,923.2 um2
utilization placed, routed                              53.6%, 57.8%               53.8%, 55.1%
WNS setup SS func, shift; TNS                           +34.4, +154.9 ps; 0        +20.3, +129.4 ps; 0
hold FF, all endpoints                                  +11.0 ps                   +3.1 ps
hold FF, SRAM inputs (clock report)                     17.6 ps                    22.0 ps
flop arrival spread SS, FF                              25.6, 21.3 ps              32.8, 24.6 ps
gated less free flops, mean, SS, FF                     -3.5, -0.9 ps              -4.2, -1.8 ps
SRAM clock pins less flop mean, SS                      +61.9 to +83.1 ps          -24.4 to -4.5 ps
SRAM clock pins less flop mean, FF                      +34.6 to +45.0 ps          -17.6 to -6.3 ps
port registers to the mean, SS (sign-off)               10.0 ps                    10.7 ps
gate enable setup, worst, SS                            +69.9 ps                   +52.9 ps
power, workload at TT                                   24.83 mW                   24.43 mW
clock network power                                     5.00 mW                    4.83 mW
static IR drop VDD / VSS                                0.85% / 0.74%              0.49% / 0.60%
CI (``.ci/run``, clean clone)                           18 min 58 s                19 min 7 s
======================================================  =========================  =========================

Targets of the release: SIGNOFF PASS (runs r34 and r35), hold at or above
the bar at FF everywhere (+3.1 ps) and at least 15 ps at the SRAM inputs
(22.0 ps), setup met at SS in both modes, port registers within 45 ps of the
mean (10.7 ps), no crossbar or lane feeder over 32 sinks (worst 32 of
6,277), and fewer placed cells (-13.2%), less standard-cell area (-7.3%)
and less workload power (-1.6%) than release 1.2. All are met.

Hold at FF fell from +11.0 to +3.1 ps and setup at SS from +34.4 to +20.3 ps.
Neither is a miss: the repairs now aim just above the bar by class instead
of padding every endpoint by 15 ps, and the wider skew bound of the tree
takes setup slack that the block did not need. SRAM input hold at sign-off
rests on the typical-only views.
