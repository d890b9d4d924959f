Run r34: clean make signoff of release 1.3
==========================================

``make signoff`` ran from a clean checkout of commit 22f933b in a folder
beside the locked copies, with ``build/`` linked to an empty folder, from
synthesis to the whole sign-off, in about 61 minutes. It rebuilt the layout
of run r31 exactly: the final database and DEF have the same MD5 as those of
run r31 (``48d58b1a...`` and ``c1b62932...``). The post-route repair stage
found nothing below its targets and changed nothing::

   post_route: slow setup before repair, worst slack by mode: func 12.8 shift 7066.8 ps, target 0 ps
   post_route: slow meets the target in both modes, nothing changed
   post_route: fast hold before repair, worst slack by mode: func 2.6 shift 2.6 ps, SRAM inputs 22.0 ps, target 1 ps, SRAM inputs 16 ps
   post_route: fast meets the target in both modes, nothing changed

The project's own checks before the sign-off (floorplan check, fanout report,
reset simulation, scan shift through all eight restitched chains, loop check
and latency report, views with their read-back, clock, fanout and pin
reports) passed. The verdict::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal the record of run r33: power 24.429 mW, setup +20.3 ps,
hold +3.1 ps, cell area 14,923 um2, 78,172 synthesized cells. The finish stage
of this run checked the post-route database: 0 routing rule violations, 0
nets over the antenna ratio, no register over 32 sinks.

Beside it, ``.ci/run`` on a clean clone of the same commit with an empty
``HOME`` passed in 1,147 s (19 min 7 s): mutants 1,145 s, bench and coverage
533 s, ``make equiv`` 436 s. Excerpts of the reports are in
``runs/r34_reports.txt``.
