Run r55: release run of release 1.6
===================================

``signoff run signoff/amc.toml --release -j 6`` ran on the layout of the
record run r52 in the working build (commit 608d09e, final DEF
``2ebcb72d...``, the same file as the clean rebuild of run r54), beside run
r54:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        39 of 39 items passed, 3418 s
   PASS  mutants      2 of 2 items passed, 5142 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives ``release: true`` and no check not run. It took 87 min 18 s.
