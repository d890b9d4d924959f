Run r54: clean make signoff of release 1.6
==========================================

``make signoff SIGNOFF_CORES=8`` ran from a clean clone of commit 608d09e,
with ``build/`` linked to an empty folder, beside the release run r55. It
rebuilt the layout of the record run r52 exactly (final DEF ``2ebcb72d...``),
its own checks passed (floorplan check, fanout report with 0 of 6,275
registers over 32 sinks, four-state reset simulation, scan shift through all
eight chains, the loop check from the testbench's start and from random
starts at seeds 1 to 6, the comparison of both simulators, views and
reports), and the sign-off command passed every check:

.. code-block:: text

   check: build/amc/place/amc_placed.def meets the floorplan and scan targets
   fanout: 0 registers over 32 sink pins
   reset: PASS
   scan: PASS, 8 chains
   loop: 60 dependent indices, interval mean 18.28, worst 27, best 10 cycles
   compare: 24 of 24 runs equal
   PASS  rebuilt      4 of 4 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

It took 97 min 28 s with the release run beside it.
