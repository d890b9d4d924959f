Release 1.0
===========

Run ``r10`` was ``signoff run signoff/amc.toml --release -j 8 --out
build/signoff/release`` in the checkout of run r09 (commit bb416f0), on the
layout, views and reports that ``make signoff`` had just rebuilt there. It
took 2,720 s, sharing the machine with a run of ``bash .ci/run`` on a clean
clone of the same commit, which passed in 20 minutes 32 seconds.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  clocks       16 of 16 items passed, 2720 s
   PASS  sdc          23 of 23 items passed, 2720 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check left out, and every
figure equals that of run r09. No release bar failed. The command judges
only its own checks, so the project's open item in ``signoff/pending`` (the
dependent-CU loop against the plan's 16 cycles) did not stop the release
and stays open, as do the items that the README lists.
