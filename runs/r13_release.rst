Release 1.1
===========

Run ``r13`` was ``signoff run signoff/amc.toml --release -j 8 --out
build/signoff/release`` in the checkout of run r12 (commit eb24769), on the
layout, views and reports that ``make signoff`` had just rebuilt there. It
took 56 minutes 39 seconds (14.6 GB at most) and had the machine to itself.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2807 s
   PASS  clocks       16 of 16 items passed, 3386 s
   PASS  sdc          23 of 23 items passed, 3387 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check left out. Every figure
equals that of run r12 except the RTL simulation time (6.70 s against
5.90 s). No release bar failed. The command judges only its own checks, so
the project's open item in ``signoff/pending`` (the dependent-CU loop
against the plan's 16 cycles) did not stop the release and stays open, as do
the items that the README lists.

=======================  =============  =============
figure                   run r10 (1.0)  run r13 (1.1)
=======================  =============  =============
verdict                  PASS           PASS
setup, hold (ps)         +16.7, +3.6    +16.7, +3.6
``cu8_interval_cycles``  7.67           6.84
power, mW                47.41          47.96
mutants, default draw    30/30, 19/20   30/30, 19/20
run time                 2,720 s        3,399 s
=======================  =============  =============
