Full flow and sign-off of the frozen RTL
========================================

Run ``r04`` built the RTL of commit 71a0e4a from synthesis to GDS with the
flow of commit 88f0af0 (``make gds``) and ran the sign-off command on the
result. It was run in three parts on the same layout while the
configuration was being completed: the layout, logic, timing and deck
checks, the function checks (bench, coverage, mutants, gate-level
simulation, goals), and structure and crossings again once the fixed and
unread port bits and the crossings were listed (commit 3d423a3). A whole
run with ``--record`` on that commit then gave the verdict below and wrote
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first global route of this RTL left one horizontal track of overflow
over the crossbar at the core centre (gcell at 131.7, 98.0 um), and the
route stage stopped before detailed routing, as it must. Global routing
then kept 5% instead of 10% of M4 and M6 in reserve; it ended with no
overflow and detailed routing with no violations in 14 s.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    4 of 6 items passed      (before the ports were listed)
   FAIL  crossings    1 of 2 items passed      (before the crossings were listed)

=====================  =============  ===============
figure                 r04            limit
=====================  =============  ===============
setup slack, func SS   +24.6 ps       >= 0
hold slack, func FF    +2.7 ps        >= 0
setup slack, shift SS  +135.1 ps      >= 0
port skew, clk SS      8.3 ps         <= 45 ps
clock slew, TT         27.6 ps        <= 60 ps
IR drop VDD / VSS      0.69 / 0.64%   <= 2%
power (workload, TT)   44.7 mW        estimate
synthesized cells      91,297         <= 150,000
placed cells           103,674        -
core, um               261.2 x 163.4  about 1.6:1
utilization            57.3%          54% at start
router violations      0              0
DRC markers judged     0              0
lines / branches       100 / 100%     >= 90%
mutants                30/30, 19/20   >= 26/30, 14/20
8x8 interval           7.67 cycles    <= 8
index to first MV      8 cycles       <= 9
=====================  =============  ===============

The paths that limit the clock, from the sign-off timing of this run
(``flow/worst_paths.py`` on its timing folder):

.. code-block:: text

   setup, func, SS:
     +24.6 ps  u_inherit_left.p1_hi1[3]$_DFFE_PP_ -> u_inherit_left.p2_raw0[39]$_DFFE_PP_
     +26.7 ps  g_lane[0].u_lane.stage4_prod_b_y[0]$_DFF_P_ -> g_lane[0].u_lane.stage5_y[31]$_DFF_P_
     +27.0 ps  u_inherit_left.p1_hi1[3]$_DFFE_PP_ -> u_inherit_left.p2_raw0[40]$_DFFE_PP_
     +27.4 ps  u_inherit_above.p1_lo2[0]$_DFFE_PP_ -> u_inherit_above.p2_raw0[22]$_DFFE_PP_
   hold, func, FF:
      +2.7 ps  u_colrsp_port.out_data[94]$_DFFE_PP_ -> u_col_buf1_l1.u_macro
      +6.7 ps  u_temporal.half_l1[10]$_DFFE_PP_ -> u_col_buf1_l1.u_macro
      +7.9 ps  u_temporal.exp_b_addr[6]$_DFFE_PP_ -> u_col_buf0_l1.u_macro
     +10.7 ps  u_cmd_in.entry_data[247]$_DFFE_PP_ -> u_cpmv_bank1_l1.u_macro

Setup is limited by the sums of the inherited projection and the lanes'
products, hold by register-to-SRAM inputs, whose pins all lie on the
macros' west edge.

The DRC deck also left 64,597 markers in 15 rules that stock blocks break
too, which it does not judge. The IR drop and power rest on the SRAMs' typical views and the figures of
the requirements (1.6 mW per 256x128, 0.9 mW per 256x64), so they are
estimates. The DRC deck ran on 92 of the die's 459 windows, and the SRAMs
have no layout in the kit, so DRC and LVS see them as their LEF pins. The
rtl check proved 60,365 of 61,438 compare points and covered the rest (in
the lanes' temporal product stages) with 20,000 random cycles. Hold is the
tightest margin: 2.7 ps on a collocated response register into an SRAM
write-data pin at FF.

A rebuild of commit 9e8b84e from a clean checkout through ``make signoff``
(40 minutes on a loaded machine) gave every figure of this run exactly and
passed the same 28 checks. Its record check failed, because
``runs/signoff.csv`` was committed later:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for amc: run once with --record, and commit it
   SIGNOFF FAIL amc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks were added to ``make signoff`` after that commit
and ran on this run's layout: the fanout report, the four-state reset
simulation and the scan shift simulation pass.
