Run r31: skew bound of 40 ps, the release 1.3 layout
====================================================

Beside run r30, the tree was built with ``-max_skew 40`` in place of 25 ps.
The 25 ps bound was set when scan links crossed gate groups everywhere; after
stitching by gate group the hold buffers sit mostly on port paths, and a wider
bound lets the builder balance with fewer large buffers. The tree had 1,071
buffers (42 BUFx16f, 586 BUFx12f, 258 BUFx8, 185 BUFx4). The clock-tree
repair inserted 2,413 hold buffers for 1,010 endpoints, and the post-route
repair stage again changed nothing (setup +12.8 ps at SS, hold +2.6 ps and
SRAM inputs 22.0 ps at FF in its own timing).

``--only slack,electrical,power`` on its own folder::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: power_mw=24.429 period_ns=0.909 setup_slack_ns=0.020311 hold_slack_ns=0.003072

============================  ==============  ==============  ==============
Figure                        run r28         run r30         run r31
============================  ==============  ==============  ==============
clock skew bound              25 ps           25 ps           40 ps
tree buffers (BUFx16f)        1,060 (151)     1,160 (11)      1,071 (42)
power, workload at TT         24.862 mW       24.977 mW       24.429 mW
clock network power           5.261 mW        -               4.833 mW
setup SS, func                +32.7 ps        +28.0 ps        +20.3 ps
hold FF                       +2.2 ps         +1.8 ps         +3.1 ps
placed cells                  88,180          88,538          87,754
hold buffers, final           2,831           -               2,502
============================  ==============  ==============  ==============

Hold buffers of the final netlist by class (run r31): 2,273 on port paths,
36 at SRAM inputs (16 endpoints), 132 on data paths across gates, 47 on scan
links within a gate group, 9 on scan links across groups and 5 without a
load. They draw 226.8 uW in the workload run, against 422.6 uW in release
1.2. Flops spread over 24.6 ps at FF against 19.0 ps in run r28, and no two
flops joined by a path differ by more than 22.4 ps.

The clock report gives the SRAM clock pins 16.2 ps before the flop mean at SS
on average (4.5 to 24.4 ps before it), 13.3 ps before it at FF, SRAM input
hold of 22.0 ps at FF, port registers within 11.4 ps of the flop mean at SS
and the worst gate enable at +52.9 ps at SS (a lane gate). Scan shift, the
floorplan check, the fanout report, the reset simulation and the read-back of
the views passed on this layout. This layout was taken for release 1.3; its
build was copied into the release build, since the inputs of every stage are
the same, and the whole sign-off was then run on it with ``--record`` (run
r33).
