Run r30: clock tree without the largest buffer
==============================================

To bring the clock power of run r28 down, a copy of commit 5e7af38 ran with
BUFx16f taken off the tree builder's list, which kept it as the root and
trunk buffer. The builder then made
1,160 buffers, 863 of them BUFx12f, whose drive adds up to more than run
r28's. ``--only slack,electrical,power`` passed, but the workload run drew
more::

   figures: power_mw=24.977 period_ns=0.909 setup_slack_ns=0.028025 hold_slack_ns=0.001828

The change was dropped.
