Run r42: clean make signoff of release 1.4
==========================================

``make signoff SIGNOFF_CORES=8`` ran from a second clean checkout of commit
8e5e241, with ``build/`` linked to an empty folder, beside the release run
r41 and after the old build folders had been removed. It rebuilt the layout
of runs r31, r34 and r39 exactly (final DEF ``c1b62932...``), its own checks
passed as in run r39, and the sign-off command passed every check:

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed, 3047 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of run r41 (power 24.947 mW, setup +20.3 ps, hold
+3.1 ps). The run took 74 minutes, with the release run beside it.
