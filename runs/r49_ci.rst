Run r49: continuous integration of release 1.5 at 12 cores, alone
=================================================================

``.ci/run`` ran on a clean clone of commit c9c3569, with an empty ``HOME``
and nothing else on the machine, with the sign-off command's function checks
on 12 cores (commit 71ab6b6). It passed in 14 min 49 s, against 23 min 49 s
at 8 cores in run r44:

.. code-block:: text

   equivalence: paired job, eqcheck exit 0 after 58 s, peak 1185888 kB
   SIGNOFF PARTIAL amc (not signed off): 5 passed; not run: ...
   exit 0
