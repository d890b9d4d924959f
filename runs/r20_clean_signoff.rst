Clean rebuild and sign-off of release 1.2
=========================================

Run ``r20`` cloned commit 91953e4 into an empty checkout, linked ``build/``
to an empty folder, and ran ``make signoff`` (sign-off on 8 threads). The
commit holds the flow of commit 23faa8e, where the clone stage takes the
crossbar's gated registers onto the free clock before it copies them; the
commits after it change only views, the layout picture and documents. The
run rebuilt synthesis, the flow to GDS, the views and reports, the loop
check and latency report, the reset simulation and the scan shift, and then
ran the whole sign-off, in 1 hour 0 minutes 15 seconds (10.8 GB at most):

.. code-block:: text

   vt: 14791 of 87938 cells SLVT (16.8%)
   check: build/amc/place/amc_placed.def meets the floorplan and scan targets
   fanout: 0 registers over 32 sink pins
   reset: PASS
   scan: PASS, 8 chains
   latency: independent 8x8 intervals, steady state: 4 cycles x3, 6 cycles x34, 7 cycles x218
   PASS  gatesim      24 of 24 items passed, 2234 s
   PASS  equiv        6 of 6 items passed, 2331 s
   PASS  rtl          7 of 7 items passed, 2731 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS amc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable here because the empty checkout lay in a
folder without the locked copies beside it; the release run (run r21) and
the recording run (run r22) compared them and passed it. The routed
database is byte for byte that of run r19 (the same MD5 sum), so the layout
repeats exactly.

Figures of ``report.json`` against the recorded ones (run r18, layout of
commit 433a5d3, before the six crossbar bits were taken off their gate):

======================================  ==================  ==================
figure                                  run r18             run r20
======================================  ==================  ==================
setup func SS, shift SS (ps)            +34.4, +129.0       +34.4, +154.9
hold FF, all endpoints (ps)             +12.4               +11.0
placed cells                            101,266             101,126
standard-cell area (um2)                16,069.6            16,095.8
utilization after routing               57.8%               57.8%
wire length (um)                        837,424             830,042
power, workload at TT (mW)              24.79               24.83
clock network power (mW)                5.03                5.00
static IR drop VDD, VSS                 0.39%, 0.38%        0.85%, 0.74%
port register skew to the mean, SS      8.4 ps              10.0 ps
clock slew, worst (ps)                  29.9                36.6
rtl comparison                          FAIL (gated copies) PASS
======================================  ==================  ==================

Every recorded figure lies within the record bar. The static IR drop
doubled, though it stays under the 2% bar and near release 1.1's 0.81% and
0.60%: its worst point moved from the SRAM ``u_col_buf1_l1`` to the clock
trunk buffer ``clkbuf_3_3__f_clk_trunk_tap`` (x = 237.3 um, y = 76.4 um),
which the tree placed at the west end of a row beside the south-east SRAMs,
with 64 other cells of that spot below 0.697 V. The figure follows the
position of the largest clock buffers rather than the power, which barely
moved. It was not acted on for this release.

The flow's clock report of this layout (``runs/r20_reports.txt``) gives a
worst gate-enable setup slack of +69.9 ps at SS (``g_lane[0]``'s gate), and
a worst hold slack into an SRAM input of 17.6 ps at FF, above the 15 ps
repair margin. The README's figures of 64.9 ps and 23.7 ps before this run
were those of run r18's layout, read from a report that was not rebuilt for
run r19.

The latency report equals the excerpt of run r12, which gives the same
steady-state histogram (6 cycles x34, 7 cycles x218). The text of the
record of run r12 quotes 6 cycles x35 and 7 cycles x217, which its own
excerpt does not show; that text is left as it was written.

The bench figures equal those of run r11 (6.84, 7.67, 29.98 and 44 cycles,
8 cycles from index to first MV beat), coverage is 100% of lines and
branches, and the mutant draw catches 29 of 30 and 18 of 20, with
survivors 17, 95 and 102 as in run r15. The RTL comparison leaves 1,251 of
63,691 compare points to 64 random runs of 20,000 cycles (products of the
expansion lanes), with no difference.
