Run r32: function checks of the release 1.3 RTL
================================================

The only RTL change of release 1.3 is the core reset ORed into the enables of
the crossbar's CU-field gates (commit cb4681b). On that RTL:

* ``signoff run signoff/amc.toml --only lock,design,bench,coverage,mutants``
  passed all five (bench 16 of 16 items, coverage 100% of lines and branches,
  mutants 29 of 30 and 18 of 20 control mutants caught). Every bench figure
  equals run r11: 8x8 interval 6.84 cycles, 7.67 with picture starts,
  dependent interval 29.98 (worst 44), index to first MV 8 cycles, tile fill
  414 cycles, lane idle 344 cycles.
* The mutant draw with ``--seed 2`` passed, survivors 0 and 30.
* The survivors are those of release 1.2 (17, 95 and 102 in the default draw,
  0 and 30 with ``--seed 2``), each at the same line, so no new survivor needs
  a reading in the test plan.
* ``make equiv`` proved the placed netlist equal to the RTL, register by
  register and gate enable by gate enable, with no bound::

     equivalence: paired job, eqcheck exit 0 after 448 s, peak 2146264 kB

  The placed database of runs r28 and r31 is the same file (same MD5), as is
  the stitch list.
* ``make latency-report`` (loop check of all twelve bench runs in the
  project's simulator) passed: 8 cycles from index to first MV for every CU,
  and the loop account of the depchain run (mean 34.41, worst 156 cycles in
  this simulator's random stream).
* The four-state reset simulation passed.

The clone stage now copies the six CU-field bits of ``u_xbar.g_info[1]``
behind their gate, which opens in reset, instead of taking them onto the free
clock with a hold multiplexer. The sign-off RTL comparison, equivalence and
gate-level checks of that netlist are those of the whole sign-off run on the
release layout (run r33).
