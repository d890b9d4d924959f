Run r52: the release 1.6 figures recorded
=========================================

``make gds`` with the post-route hold target of 2 ps (commit 01a60a2): the
post-route repair added three hold buffers and read hold +2.2 ps, and
``signoff run --only slack,electrical`` read setup +26.8 ps and hold +2.7 ps.
``make views-commit`` wrote the views into ``views/``, and the project's own
checks passed in the working build (``make check-floorplan fanout-report
reset-sim scan-shift latency-report sim-compare reports``): placement 59.5%
of the core (south centre 58.9%, north band 58.8%, west strip 23.3%), SLVT
15.3% of 104,384 placed cells, 0 of 6,275 registers over 32 sink pins, every
chain shifted, the loop check and 24 of 24 simulator comparisons equal.

``signoff run signoff/amc.toml --record -j 8`` then ran on that layout
(75 min, beside the mutant draws of run r53) and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
           0.026841 ns (at least 0), u_nbr.pending[15]$_DFF_P_/QN to u_temporal.tev_point_y[7]$_DFF_P_/D
           0.002737 ns (at least 0), u_temporal.assembly_l1[13]$_DFF_P_/QN to u_temporal.out_l1[13]$_DFF_P_/D
   PASS  clocks       0.011465 ns (at most 0.04545), 0 of 1139 port registers over
   PASS  ir           0.44571 % (at most 2) VDD, 0.466 % VSS
   PASS  size         91360 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  coverage     99.907 % lines, 99.866 % branches (at least 90)
   PASS  mutants      26 of 30 caught, 18 of 20 caught
   PASS  power        26.27 mW on the run test=workload, mode func, corner TT
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final layout has 103,218 cells (639,306 components, 536,088 of them
fillers and taps), final DEF md5 ``2ebcb72d...``. Against release 1.5 (run
r45): synthesized cells 91,912 against 91,734 (the sign-off count, buffers
and ties aside, 91,360 against 91,181), cell area 17,404 against 17,391.7 um2,
setup +26.8 against +27.9 ps, hold +2.7 against +1.2 ps, port skew 11.5
against 12.6 ps, IR drop 0.45%/0.47% against 0.64%/0.68%, power 26.27 mW
both. The testbench figures are unchanged (the new cases lie in the CTU-start
and writeback runs, which give none of them). Coverage still misses only the
default arm of the temporal unit's evaluation state.
