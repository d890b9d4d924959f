Runs
====

One row for each run that decided something; area counts cells and SRAMs.
Slack figures are in ps at the
slow corner for setup and the fast corner for hold; "ideal" marks figures
before the clock tree. A record of each run stands beside this table.

===  =======  =============  ========  ===  =======  ========  ===  ============  ========================================
run  commit   stage reached  WNS ps    TNS  hold ps  overflow  DRC  area um2      record
===  =======  =============  ========  ===  =======  ========  ===  ============  ========================================
r01  7518236  synthesis      -90 est.  -    -        -         -    21,227        trial synthesis, LANES = 2 to 6
r02  6b36ac8  placement      +41.95    0    ideal    -         -    23,549        placement at two lanes
r03  7518236  testbench      -         -    -        -         -    -             first testbench runs on the RTL
r04  3d423a3  GDS, sign-off  +24.6     0    +2.7     0         0    24,282        full flow and sign-off of the frozen RTL
r05  5140c99  testbench      -         -    -        -         -    -             dependent-CU loop, two attempts
r06  ed6dfd4  GDS, sign-off  +16.7     0    +3.6     0         0    25,583        sign-off of the reworked loop, views
r07  4668c1a  GDS, sign-off  +16.7     0    +3.6     0         0    25,583        clean rebuild by make signoff
r08  c1f99eb  release run    +16.7     0    +3.6     0         0    25,583        release bars on the r07 layout: PASS
r09  bb416f0  GDS, sign-off  +16.7     0    +3.6     0         0    25,583        clean rebuild with directed clip cases
r10  bb416f0  release run    +16.7     0    +3.6     0         0    25,583        release 1.0: PASS
r11  3a99699  testbench      -         -    -        -         -    -             release 1.1 testbench figures recorded
r12  eb24769  GDS, sign-off  +16.7     0    +3.6     0         0    25,583        clean rebuild of release 1.1: PASS
r13  eb24769  release run    +16.7     0    +3.6     0         0    25,583        release 1.1: PASS
r14  9c9cb51  synthesis      -         -    -        -         -    22,322        bound on clock gating: 96,554 and 86,044 cells
r15  b1ab319  synthesis      -         -    -        -         -    20,526        gated RTL: 78,086 cells, bench, mutants, equiv
r16  d235520  finish         -         -    -        0         0    -             first gated layout: west strip 7.9%, failed
r17  d568438  GDS, checks    +26.3     0    +12.4    0         0    -             clone stage lost an inverter: gatesim failed
r18  433a5d3  GDS, sign-off  +34.4     0    +12.4    0         0    24,497        recorded figures; FAIL on rtl (gated copies)
r19  23faa8e  GDS, checks    +34.4     0    +11.0    0         0    -             copies off their gates: rtl, equiv, gatesim pass
r20  91953e4  GDS, sign-off  +34.4     0    +11.0    0         0    24,523        clean rebuild of release 1.2: PASS
r21  91953e4  release run    +34.4     0    +11.0    0         0    24,523        release 1.2: PASS
r22  91953e4  record run     +34.4     0    +11.0    0         0    24,523        figures of the r20 layout recorded: PASS
r23  fe6c7e7  GDS, sign-off  +34.4     0    +11.0    0         0    24,523        clean rebuild against the new record: PASS
r24  97ba3ab  count, timing  +26.4     -    +11.7    -         -    24,523        hold buffers by class, loss by class
r25  cb4681b  clone          -         -    -        -         -    -             clone guard stopped on a gate with reset
r26  b786f91  route          -         -    -2.6     1         -    23,728        hold padding, one track over the M6 reserve
r27  b786f91  route          -         -    -        1         -    23,553        stitched by gate: one track over the M6 reserve
r28  b19d7c8  GDS, checks    +32.7     0    +2.2     0         0    23,564        first full layout: 24.86 mW, not kept
r29  b19d7c8  post-route     +28.0     0    +6.1     0         0    -             post-route repair at a raised 6 ps target
r30  5e7af38  GDS, checks    +28.0     0    +1.8     0         0    23,618        tree without BUFx16f: 24.98 mW, dropped
r31  cc38b6d  GDS, checks    +20.3     0    +3.1     0         0    23,502        skew bound 40 ps: 24.43 mW, release layout
r32  cb4681b  RTL checks     -         -    -        -         -    -             bench, coverage, both mutant draws, equiv: pass
r33  0ab5ebd  record run     +20.3     0    +3.1     0         0    23,350        release 1.3 figures recorded: PASS
r34  22f933b  GDS, sign-off  +20.3     0    +3.1     0         0    23,350        clean rebuild of release 1.3: PASS
r35  22f933b  release run    +20.3     0    +3.1     0         0    23,350        release 1.3: PASS
r36  987a385  testbench      -         -    -        -         -    23,350        1.3 layout on the own stimulus: 24.93 mW
r37  9cfeb44  record run     -         -    -        -         -    23,350        new baseline recorded (bench, power)
r38  1c44f98  RTL checks     -         -    -        -         -    -             merged testbench: survivor 5 of the 2nd draw
r39  8e5e241  GDS, sign-off  +20.3     0    +3.1     0         0    23,350        clean rebuild: rtl failed as the disk filled
r40  8e5e241  RTL checks     -         -    -        -         -    -             second and third mutant draws: pass
r41  8e5e241  release run    +20.3     0    +3.1     0         0    23,350        release 1.4: PASS
r42  8e5e241  GDS, sign-off  +20.3     0    +3.1     0         0    23,350        clean rebuild of release 1.4: PASS
r43  732a3d8  GDS, sign-off  +7.1      0    +0.8     1         0    25,827        first 1.5 layout, route fixed: FAIL on record alone
r44  c2fdcbd  CI             -         -    -        -         -    -             CI alone 23 min 49 s; default draw 26/30, 18/20
r45  c2fdcbd  record run     +27.9     0    +1.2     0         0    25,819        release 1.5 figures recorded: PASS
r46  c2fdcbd  RTL checks     -         -    -        -         -    -             second and third mutant draws: pass
r47  5e84001  GDS, sign-off  +27.9     0    +1.2     0         0    25,819        clean rebuild of release 1.5: PASS
r48  5e84001  release run    +27.9     0    +1.2     0         0    25,819        release 1.5: PASS
r49  c9c3569  CI             -         -    -        -         -    -             CI alone at 12 cores: 14 min 49 s, pass
r50  e41cfb8  route          -         -    -        1         -    -             first 1.6 layout: one track over the M4 reserve
r51  ae6fea5  GDS, checks    +26.8     0    +0.1     0         0    -             no M4 reserve; function checks, equiv: pass
r52  01a60a2  record run     +26.8     0    +2.7     0         0    25,831        release 1.6 figures recorded: PASS
r53  01a60a2  RTL checks     -         -    -        -         -    -             second and third mutant draws: pass
r54  608d09e  GDS, sign-off  +26.8     0    +2.7     0         0    25,831        clean rebuild of release 1.6: PASS
r55  608d09e  release run    +26.8     0    +2.7     0         0    25,831        release 1.6: PASS
r56  2dd4869  CI             -         -    -        -         -    -             CI of release 1.6: 17 min 8 s, pass
===  =======  =============  ========  ===  =======  ========  ===  ============  ========================================
