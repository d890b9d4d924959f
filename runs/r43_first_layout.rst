Run r43: first layout of release 1.5 and a trial sign-off
=========================================================

Run r43 built the first layout of the reworked loop (RTL of commit 732a3d8)
and ran the whole sign-off command on it (``signoff run signoff/amc.toml -j 6``)
beside the second and third mutant draws and ``make equiv``.

Global routing first overflowed by one track on one M2 edge over the SRAM
``u_cpmv_bank1_l1``, after the repairs on global routes:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (80.9, 31.9) (83.2, 34.2) um: 120% of what detailed routing can fill
   FAIL: global routing overflows by 1 tracks

The edge lies inside the SRAM's outline, where no cell pin is placed, so the
25% M2 reserve for pin access serves nothing there. The route stage now drops
the M2 reserve over every SRAM (commit e721f86), and the next route had no
overflow. Placement filled 59.3% of the core (cells 16,877 um2, release 1.4
53.8%), the south centre 59.1% and the north band 58.4%.

The sign-off command passed every check but the record, whose figures still
held release 1.4:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2474 s
   PASS  bench        16 of 16 items passed, 2586 s
   PASS  gatesim      24 of 24 items passed, 3750 s
   PASS  mutants      2 of 2 items passed, 4525 s
   FAIL  record       11 of 22 items passed, 0 s
           fail bench_dep_cu8_interval_cycles: 20.38, recorded as 30.32 (within 0.606)
           fail synth_cells: 92906, recorded as 78172 (within 1.56e+03)
           fail power_mw: 25.733, recorded as 24.932 (within 0.499)
   SIGNOFF FAIL amc (not signed off): 29 passed; failed: record

The project's ``make equiv`` on the same placement ended undecided on six
product bits of the neighbour unit's evaluator, whose offsets had become
signed:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 6 compare points are not decided: u_nbr.c_vx[21]$_DFF_P_:data, ...

A negative offset is now taken as the product of its low eight bits less 256
times the gradient (commit 82991b3), which keeps the unsigned multipliers of
release 1.4, and the equivalence was proved in 35 s. The second and third
mutant draws on that RTL passed (28 of 30 and 19 of 20, and 27 of 30 and 18
of 20). The temporal evaluations were overlapped after this run, so its
figures and survivors are superseded by run r44.
