Gated layout, and a fault of the clone stage
============================================

Run ``r17`` laid out the gated netlist at the placement density of 0.55
(commit d568438) and ran the sign-off command's layout checks on it
(``--only`` gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, levels, goals and faults).
The floorplan check passed with the west strip at 20.2%, and the timing,
electrical and physical checks that had ended passed::

   PASS  slack        39 of 39 items passed, 692 s
   PASS  electrical   13 of 13 items passed, 688 s
   PASS  lvs          7 of 7 items passed, 454 s

The gate-level runs of the final netlist failed in every run but the APB
trials and part of the writeback stall runs, while those of the synthesized
netlist passed::

   FAIL  gatesim      13 of 24 items passed, 1916 s
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL writeback beat mismatch

The command's equivalence of the final netlist named 36 bits each of
``u_wb_port.out_data`` and ``u_wb_port.skid_data`` as different. Tracing one
of them back through the netlists of each stage found the cause in the
clone stage. Placement had put a clock inverter (``CKINVDCx16``) between
``u_wb.pending_l0`` and one input of the AO32 cell that selects the
writeback beat, and an INVx3 and INVx11 pair before another input of the
same cell. The clone stage, which splits the sinks of a register that feeds
over 32 pins among copies of it, counted only cells named ``INV*`` as
inverting, so it took the clock inverter for a buffer and connected the
first input to the copy's output without an inverter::

   stitch  _101815_ AO32x1  A1 = INVx11(INVx3(pending_l0.QN))   B2 = CKINVDCx16(pending_l0.QN)
   clone   _101815_ AO32x1  A1 = pending_l0_copy3.QN            B2 = pending_l0_copy3.QN

The equivalence of ``make equiv`` reads the placed netlist, before the clone
stage, so it could not see this; the sign-off command's equivalence and
gate-level runs of the final netlist did. The fault had not shown in
release 1.1 because no clock inverter lay in the cloned nets there.

The fix counts ``CKINV*`` cells as inverting in the traversal of
``flow/fanout.tcl`` (commit after d568438). The flow was run again from the
clone stage, and run r18 signs off the result. The power, IR drop, DRC,
routing and clock checks of this run had not ended when it was stopped, so
it gives no figures for them.

=============================  ===========================  ======================
Figure                         Run r17, before the fix      release 1.1 (run r12)
=============================  ===========================  ======================
setup slack, func SS           +26.3 ps                     +16.7 ps
setup slack, shift SS          +141.7 ps                    +98.4 ps
hold slack, FF                 +12.4 ps                     +3.6 ps
floorplan check                passed, west strip 20.2%     passed, 49.5%
gate-level runs, final         failed (writeback beats)     passed
equivalence, final             36 + 36 bits differ          passed
=============================  ===========================  ======================
