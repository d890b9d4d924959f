Clean rebuild against the new record, and CI
============================================

Run ``r23`` cloned commit fe6c7e7, which holds the figures that run r22
recorded in ``runs/signoff.csv``, into an empty checkout beside the locked
copies, linked ``build/`` to an empty folder, and ran ``make signoff``. It
took 1 hour 12 minutes 34 seconds (11.1 GB at most), with ``.ci/run``
running beside it for the first 19 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rtl          7 of 7 items passed, 3065 s
   PASS  clocks       16 of 16 items passed, 4002 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

The routed database has the MD5 sum of runs r19 and r20, and every figure
of ``report.json`` equals run r20 except the RTL simulation time (7.85 s),
so every recorded figure now matches exactly.

``.ci/run`` on a clean clone of commit fe6c7e7, with an empty ``HOME``,
passed in 18 minutes 58 seconds (1,138 s) beside run r23. The mutant check
took 1,136 s and the equivalence of the placed, gated netlist 431 s.
