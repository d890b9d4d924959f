Sign-off of the gated layout, with the figures recorded
=======================================================

Run ``r18`` ran the whole sign-off command with ``--record`` on the layout
of commit 433a5d3 (views of commit 5418797), the gated netlist at a placement density of 0.55 with the
clone stage's inverter fix, and wrote ``runs/signoff.csv``. It failed one
check::

   SIGNOFF FAIL amc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record
   FAIL  rtl          6 of 7 items passed, 2260 s
         fail random: 2 differences from the RTL in 64 random runs of 20000 cycles:
         g_lane[1].u_lane.half_x_q[1] in cycle 0, g_lane[1].u_lane.half_y_q[1] in cycle 0

The same run's equivalence of the final netlist with the synthesized one and
its gate-level runs of both netlists passed (24 of 24). The comparison with
the RTL runs from matching start states, and the two lane registers read,
among others, six bits of ``u_xbar.g_info[1].info_part`` (the CU size
fields of the chosen entry) through copies that the clone stage had made.
Those bits sit behind the crossbar's gate ``g_info[1].u_info_gate``, whose
enable is the load condition alone. A copy behind such a gate keeps a
power-up value of its own until the first load, so the netlist holds more
state than the RTL; in release 1.1 the same registers had a hold
multiplexer, and a copy took its original's value in the first cycle. A
trial layout of the same commit with no copies at all passed the RTL
comparison (7 of 7 items, 722 s), which confirmed the copies as the cause.

The fix (commit 23faa8e) takes a register of ``u_xbar`` that the clone stage
must copy off its gate and onto the free clock, with an AO22 hold
multiplexer on the gate's enable, before it is copied. Six bits of
``info_part`` are treated so. Trying ``u_seq`` as well added a seventh
register (``u_seq.active``, whose gate opens in reset), and that layout
overflowed global routing by one M6 track at (76.4, 16.0) um, so ``u_seq``
was left out. Run r19 checks the fix.

The other checks passed. Against release 1.1 (run r12):

=============================  =================  =================
Figure                         release 1.1 (r12)  run r18
=============================  =================  =================
cells at synthesis, sign-off   96,546             78,078
placed cells, sign-off         112,571            101,266
standard-cell area             17,156.2 um2       16,069.6 um2
utilization after routing      60.3%              57.8%
setup, func SS                 +16.7 ps           +34.4 ps
setup, shift SS                +98.4 ps           +129.0 ps
TNS, both modes                0                  0
hold, FF (all endpoints)       +3.6 ps            +12.4 ps
power, workload at TT          47.96 mW (r11)     24.79 mW
power in the SRAMs             13.20 mW           13.24 mW
static IR drop, VDD / VSS      0.81% / 0.60%      0.39% / 0.38%
port register skew, SS         4.3 ps             8.4 ps
wire length                    919,467 um         837,424 um
coverage, lines and branches   100% / 100%        100% / 100%
mutants, default draw          30/30, 19/20       29/30, 18/20
=============================  =================  =================

The power figure falls by 23.2 mW, against 19.5 mW estimated before layout
(run r15); the clock power of the block is now 5.03 mW. The SRAM figures
rest on typical-only views and are estimates. The default mutant draw left
mutants 17, 95 and 102, as in run r15.
