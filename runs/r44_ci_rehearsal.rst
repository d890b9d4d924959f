Run r44: continuous integration of the release 1.5 RTL, alone
=============================================================

``.ci/run`` ran on a clean clone of commit c2fdcbd (the release RTL, with the
overlapped temporal evaluations), with an empty ``HOME`` and nothing else on
the machine. It passed in 23 min 49 s:

.. code-block:: text

   loop: 60 dependent indices, interval mean 18.28, worst 27, best 10 cycles
   list-test: PASS
   equivalence: paired job, eqcheck exit 0 after 76 s, peak 1548876 kB
   PASS  bench        16 of 16 items passed, 617 s
   PASS  coverage     4 of 4 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 1427 s
           86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   exit 0

The function checks (the sign-off command's lock, design, bench, coverage and
mutant checks on 8 cores) set the length: the testbench build and its runs
took 10 min, the mutants another 13 min, and every other job of ``make ci``
had ended after about 9 min. The run is over the asked 20 minutes, so the
function checks now get 12 cores in ``make ci`` (commit 71ab6b6).

The default mutant draw of this run is the release's. Its survivors (17, 22,
23 and 30 of the general set, 96 and 106 of the control set) are read in the
test plan. Release 1.4 caught 29 of 30 and 19 of 20 in this draw.
