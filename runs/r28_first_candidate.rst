Run r28: first complete layout of the hold rework
=================================================

Commit b19d7c8 with the M6 reserve removed (commit b786f91 onwards): the SRAM
tap, chains stitched by gate group, margins by class with padding only below
the margin, and the post-route repair stage. The flow ran from synthesis to
GDS with no overflow, and the post-route repair stage found nothing to do::

   post_route: slow setup before repair, worst slack by mode: func 28.0 shift 7087.2 ps, target 0 ps
   post_route: slow meets the target in both modes, nothing changed
   post_route: fast hold before repair, worst slack by mode: func 2.4 shift 2.4 ps, SRAM inputs 24.9 ps, target 1 ps, SRAM inputs 16 ps
   post_route: fast meets the target in both modes, nothing changed

The finish stage found 0 routing rule violations, 0 antenna violations and no
register over 32 sinks. ``signoff run signoff/amc.toml --only
slack,electrical,power`` on its own folder passed all three checks::

   figures: power_mw=24.862 period_ns=0.909 setup_slack_ns=0.032684 hold_slack_ns=0.002216

Hold buffers fell from 16,395 to 2,831 in the final netlist (2,548 on port
paths, 171 at SRAM inputs, 67 on data paths across gates, 40 on scan links,
5 without a load) and placed cells from 101,126 to 88,180. The power of the
workload run, however, was 0.03 mW above release 1.2. By the sign-off's
per-instance table, the hold buffers drew 0.18 mW less, but the clock buffers
drew 0.28 mW more: this tree had 151 BUFx16f against 86 in release 1.2, most
of the increase in the levels above the leaves. The tree was the builder's
own, before any tap or repair (1,041 buffers, 895 leaves, against 1,120 and
1,000 in release 1.2), on a placement that differs from release 1.2's only by
the new OR term in the crossbar.

The clock report of this layout gives the SRAM clock pins 8.7 to 33.3 ps
before the flop mean at SS, SRAM input hold of 24.9 ps at FF, and gate enable
setup of 72.0 ps at SS. The scan shift simulation of the restitched netlist
passed on all eight chains, as did the floorplan check and the early
sign-off. The layout was not kept, because of its power.
