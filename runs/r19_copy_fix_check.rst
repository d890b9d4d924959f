Check of the copies taken off their gates
=========================================

Run ``r19`` laid out commit 23faa8e, where the clone stage takes six bits of
``u_xbar.g_info[1].info_part`` off their clock gate onto the free clock with
a hold multiplexer before it copies them, and ran the sign-off command's
checks that run r18 failed or that the change can move (``--only
rtl,equiv,gatesim,slack,electrical``)::

   PASS  electrical   13 of 13 items passed, 634 s
   PASS  slack        39 of 39 items passed, 636 s
   PASS  equiv        6 of 6 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 869 s
   PASS  rtl          7 of 7 items passed, 1446 s
   figures: period_ns=0.909 setup_slack_ns=0.034431 hold_slack_ns=0.010969

Setup is unchanged at +34.4 ps, and hold at FF is +11.0 ps against +12.4 ps
in run r18, within the 2% of the period that the record check allows. The
views and layout picture of this layout are committed. The other checks
(power, IR drop, DRC, LVS, routing, clocks and the rest) were not run on
this layout, and neither a clean ``make signoff`` of the final commit nor
the release run was made, so release 1.2 is not signed off.

``.ci/run`` on a clean clone of commit 23faa8e passed in 1,172 s, beside
this run on the same machine.
