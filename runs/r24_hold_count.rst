Run r24: hold buffers by class, before any setting changed
===========================================================

Release 1.2 (commit 91953e4, layout of run r20) spends 16,395 hold buffers,
against 6,204 that a rebuild of release 1.1 (commit eb24769) inserts at its
clock-tree stage. This run counts them by the class of the endpoint and path
that each one serves, measures the hold slack that the endpoints had before
repair and how much hold slack each class loses from one stage's parasitics to
the routed layout, all before any setting changed.

``flow/hold_classes.tcl`` times every ``hold<N>`` buffer's worst hold path at
FF, one corner a session, in the functional mode with ``scan_en`` freed and in
shift mode, and takes the worse. A flop's gate group is the clock gate whose
tree reaches it, or none. ``flow/hold_classes.py`` writes the tables. "Before
repair" removes the hold buffers in memory and times the clock-tree stage
database again with placement parasitics. This is an approximation, because
the setup repair and the sizing done beside them stay. The release 1.1
rebuild ran the flow of commit eb24769 through the clock-tree stage in 2 min
13 s. Its count is 6,204 against the 6,573 that its own run inserted. Power
is the hold buffers' share of the sign-off's per-instance table of the
workload run (run r22, the same layout).

Hold buffers by class
---------------------

=========================  ==========  ==========  ==========  ===========  ==========
Class                      1.1 cts     1.2 cts     1.2 route   1.2 final    1.2 final
                                                   stage                    area um2
=========================  ==========  ==========  ==========  ===========  ==========
SRAM input                 723         1,365       400         1,765        146.7
port path                  1,137       1,825       272         2,096        189.9
scan link, one gate        2,873       924         221         1,169        86.7
scan link, across gates    1,457       9,451       786         10,294       859.1
data path, one gate        12          5           6           11           0.9
data path, across gates    2           495         631         1,046        83.6
rest (no load)             0           14          0           14           1.0
total                      6,204       14,079      2,316       16,395       1,367.8
=========================  ==========  ==========  ==========  ===========  ==========

The final hold buffers draw 422.6 uW of the 24.83 mW in the workload run
(1.7%): ports 216.5, SRAM inputs 88.1, scan links across gates 83.2, data
paths across gates 21.1 and scan links within one gate 13.0 uW.

Causes
------

* Scan links across gates (9,451 at the clock-tree stage, +7,994 over release
  1.1, more than the whole increase). Stitching by place ignores the 280 new
  gates, so 9,621 links join the flops of two gate groups. Launch and capture
  differ by the same 30 ps median as within one group, but the reconvergence
  credit is 16 to 19 ps across groups against 26 to 29 ps within one, because
  the derate acts on both unshared branches. A link has almost no delay
  between ``QN`` and ``SI``, so 79% of these links fell below the 15 ps
  target, against 8% of the links within one group.
* SRAM inputs (1,765 final). The SRAM clock pins arrive 62 to 83 ps after the
  flop mean at SS and 35 to 45 ps at FF, and the views' flat 50 ps hold time
  comes on top. Before repair the worst input had -26.1 ps.
* Port paths (2,096 final). The input is launched at the reference arrival of
  its input delay with a minimum delay of 0, and captured late, with no
  reconvergence credit. This class follows from the port budgets.
* Data paths across gates (1,046 final) grew mostly at the route stage, on
  the same derate as the links.

Worst paths before repair, release 1.2 clock-tree stage (ps at FF):

==========================  ======  ======  =======  ==============================================
Class                       slack   launch  capture  path
==========================  ======  ======  =======  ==============================================
SRAM input                  -26.1   186.8   248.7    ``u_cmd_in.entry_data[139]`` to ``u_cpmv_bank1_l0`` ``wd_in[104]``
port path                   -35.9   189.0   213.6    ``midx_value[0]`` to ``u_xbar.index_q[0]``
scan link, across gates     -13.6   176.4   216.7    ``u_seq.active_info[2]`` to ``u_seq.g_header[0].stage_q[2]`` ``SI``
scan link, one gate         -7.9    181.3   217.7    ``u_seq.read_index[7]`` to ``u_temporal.user_count[7]`` ``SI``
data path, across gates     -3.4    178.6   215.4    ``u_colrsp_port.out_data[202]`` to ``u_temporal.half_l1[10]``
==========================  ======  ======  =======  ==============================================

Loss of hold slack by class
---------------------------

Endpoints within 10 ps above their repair target (15 ps, SRAM inputs 30 ps),
release 1.2 layout, worse of both modes, in ps. The first split times the
clock-tree stage database with placement parasitics and then with a fresh
global route; the second times the global-routed database and then the final
database with its extracted parasitics, in a session with the FF libraries
alone.

=========================  ===========================  ===========================
Class                      placement to global routing  global routing to routed
                           n, median, p95, max          n, median, p95, max
=========================  ===========================  ===========================
SRAM input                 2, 16.4, 35.5, 37.6          68, -1.4, 10.6, 16.8
port path                  340, -2.9, 4.9, 7.4          38, 1.2, 3.0, 3.5
scan link, one gate        8282, 0.1, 0.9, 7.0          8043, -0.1, 0.9, 5.9
scan link, across gates    8331, -0.1, 4.4, 11.5        7253, -0.5, 2.7, 10.3
data path, one gate        1165, 0.2, 1.0, 6.6          1265, -0.2, 0.6, 5.4
data path, across gates    1976, 0.2, 5.9, 12.9         1510, -0.9, 3.0, 6.1
=========================  ===========================  ===========================

Over every SRAM input above its target, the loss from the clock-tree stage to
the routed layout has a 95th percentile of 16.2 ps (613 endpoints). The
specification's section "Hold budget and repair" derives the margins from
these figures.

The same session on the release 1.2 routed layout gives +11.7 ps of hold at
FF against sign-off's +11.0 ps, and +26.4 ps of setup at SS against sign-off's
+34.4 ps.

The clock report's new lines on the release 1.2 layout: flops alone spread
over 25.6 ps at SS and 21.3 ps at FF, gated and free flops differ by 3.5 ps and
0.9 ps in mean, no gate group is farther than 13.4 ps from the free flops, and
the flop-to-flop difference of capture and launch arrival lies between -13.7
and +17.5 ps at FF. The timer's 107.8 ps "skew" at FF is a check into a gate's
clock pin.

Not done
--------

The loss from placement to the routed layout leaves out the endpoints that
gained buffers at the route stage, so it is taken in the two splits above.
The global routes are a fresh route of the stored database, not the routes of
the route stage itself. The release 1.1 rebuild stops at the clock-tree
stage, so it has no power figure. Fourteen buffers hang on port buffer nets
and drive nothing.
