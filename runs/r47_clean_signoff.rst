Run r47: clean make signoff of release 1.5
==========================================

``make signoff SIGNOFF_CORES=8`` ran from a clean checkout of commit 5e84001,
with ``build/`` linked to an empty folder, beside the release run r48. It
rebuilt the layout of run r45 exactly (final DEF ``d6d5b6dc...``), its own
checks passed (floorplan check, fanout report with 0 of 6,275 registers over
32 sinks, four-state reset simulation, scan shift through all eight chains,
the loop check from the testbench's start and from random starts at seeds 1
to 6, the comparison of both simulators, views and reports), and the sign-off
command passed every check:

.. code-block:: text

   loop-check: 12 traced runs from the bench's start, 12 runs from a random start at each of the seeds 1 2 3 4 5 6, in 38 s
   loop: 60 dependent indices, interval mean 18.28, worst 27, best 10 cycles
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  gatesim      24 of 24 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 3040 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

An earlier clean ``make signoff`` of commit b803ccc failed the ``rebuilt``
check, because the committed views were still those of release 1.4, and was
stopped (see run r45). This run took 78 min 5 s, with the release run beside
it.
