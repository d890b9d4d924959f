Run r48: release run of release 1.5
===================================

``signoff run signoff/amc.toml --release -j 6`` ran on the layout of commit
5e84001 in the working build (final DEF ``d6d5b6dc...``, the same as the clean
rebuild of run r47), beside run r47, and passed every check with the release
bars:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        16 of 16 items passed, 1648 s
   PASS  slack        39 of 39 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 3364 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true``. The figures equal those recorded in run
r45 (power 26.265 mW, setup +27.9 ps, hold +1.2 ps, 91,734 cells), and the
default mutant draw left the survivors of runs r44 and r45. The run took
68 min 51 s.
