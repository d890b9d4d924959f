Release run of commit c1f99eb
=============================

Run ``r08`` was ``signoff run signoff/amc.toml --release -j 8 --out
build/signoff/release`` in the clean checkout of run r07, advanced to commit
c1f99eb, on the layout that run r07 had built. The commits between 4668c1a
and c1f99eb change only documents and the list of checks in ``make ci``, so
the layout, views and figures were those of run r07. The run shared the
machine with other work and took 4,466 s. It ended after the work that had
started it had been landed, so its verdict was first read when the next
work began:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4012 s
   PASS  clocks       16 of 16 items passed, 4465 s
   PASS  sdc          23 of 23 items passed, 4466 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check left out. Every
figure equals that of run r07.

The README had expected the run to fail on the open row of
``signoff/pending``. That was wrong. The row's key (``dependent_interval``)
has no colon, so it is one of the project's own items, which the command
does not judge. The release bars cover the command's own checks, and none
of those was open. The dependent-CU loop stays open as the project's item.
