Sign-off of the reworked loop
=============================

Run ``r06`` built the RTL of run r05 (commit 5140c99 with the timing fixes of
the commits after it, content as at commit ed6dfd4) from synthesis to GDS on
the outline fixed at RTL freeze, built the hand-off views and reports, and
ran the whole sign-off with ``--record``:

.. code-block:: text

   SIGNOFF PASS amc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Synthesis now takes 16 s and the flow to GDS a few minutes on 8 threads, and
the sign-off run took about 40 minutes. ``rebuilt`` passed for the first time,
since the LEF and the three Liberty views are now committed and rebuilt.

=====================  ================  ================  ===============
figure                 r04               r06               limit
=====================  ================  ================  ===============
setup slack, func SS   +24.6 ps          +16.7 ps          >= 0
hold slack, func FF    +2.7 ps           +3.6 ps           >= 0
setup slack, shift SS  +135.1 ps         +98.4 ps          >= 0
port skew, clk SS      8.3 ps            4.3 ps            <= 45 ps
clock slew, TT         27.6 ps           28.9 ps           <= 60 ps
IR drop VDD / VSS      0.69 / 0.64%      0.81 / 0.60%      <= 2%
power (workload, TT)   44.7 mW           47.4 mW           estimate
synthesized cells      91,297            96,546            <= 150,000
placed cells           103,674           112,571           -
cell area              15,855 um2        17,156 um2        -
core, um               261.2 x 163.4     261.2 x 163.4     fixed
die area               44,519 um2        44,519 um2        <= 44,600 um2
utilization            57.3%             60.3%             54% at start
SLVT share (placed)    9.96%             12.6%             <= 35%
router violations      0                 0                 0
lines / branches       100 / 100%        99.70 / 99.63%    >= 90%
mutants                30/30, 19/20      29/30, 18/20      >= 26/30, 14/20
dependent 8x8 CU       42.44 cycles      29.98 cycles      plan 16, listed
=====================  ================  ================  ===============

The floorplan check after placement gives 58.0% of the core, 4.0 points
above the 54% start of the frozen outline, and the routed layout 60.3%. The
neighbour evaluator's second list and the out-of-order resolution account
for most of the 5,249 added cells.

The paths that limit the clock (``flow/worst_paths.py`` on the sign-off
timing folder):

.. code-block:: text

   setup, func, SS:
     +16.7 ps  u_xbar.info_q[1]$_DFFE_PP_ -> u_nbr.res_avail[6]$_DFFE_PP_
     +16.8 ps  u_xbar.info_q[1]$_DFFE_PP_ -> u_nbr.res_ih[50]$_DFFE_PP_
     +16.9 ps  u_xbar.info_q[1]$_DFFE_PP_ -> u_nbr.err_tag$_DFF_P_
     +16.9 ps  u_xbar.info_q[1]$_DFFE_PP_ -> u_temporal.tev_state[0]$_DFFE_PP_
   hold, func, FF:
      +3.6 ps  u_colrsp_port.out_data[72]$_DFFE_PP_ -> u_col_buf1_l1.u_macro
      +4.1 ps  u_cmd_in.entry_data[949]$_DFFE_PP_ -> u_cpmv_bank0_l0.u_macro
      +4.8 ps  u_cmd_in.entry_data[954]$_DFFE_PP_ -> u_cpmv_bank0_l0.u_macro
      +5.6 ps  u_colrsp_port.out_data[72]$_DFFE_PP_ -> u_col_buf0_l1.u_macro

Setup is now limited by the selection forwarded from the crossbar into tag
resolution, the path that run r05 shortened. Hold is limited, as before, by
register-to-SRAM inputs. The flow repairs hold to a margin of 15 ps in its
own timing at both corners and ended with +5.2 ps at its last report;
sign-off's extraction reads +3.6 ps at FF, so the margin that the flow
leaves at sign-off is 3.6 ps. Every mode is non-negative at every corner.

The mutant check left three survivors, all passing the limits: 20 (bit 1 of
the position that a broken temporal name clears, now killed by the depchain
segment of commit 57f5e83), 90 (the temporal unit loading its
``col_from_l0`` flag on every cycle instead of with the descriptor) and 101
(a fallback flag stage in the list unit held off, which only an all-ones
start reaches). Coverage fell from 100% to 99.70% of lines and 99.63% of
branches with the new resolution logic.

The clock, fanout and pin reports and the read-back comparison of the views
are in ``runs/r06_reports.txt``. At SS the read-back differs by at most
4.49 ps (``midx_valid`` setup, -85.07 ps in the block against -80.58 ps in
the model), within the 5 ps tolerance.

The SRAM views are typical only, so SRAM paths, power and IR drop are
estimates. DRC and LVS see the SRAMs as their LEF pins.
