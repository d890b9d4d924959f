First top-level testbench runs on the RTL
=========================================

Run ``r03`` was the first build of the complete RTL with the top-level
testbench (commit 7518236 with the bench of d9ebe30, in Verilator). Only the
fallback and two other runs got far; most runs stopped with no progress:

.. code-block:: text

   BENCH FAIL extreme motion: no progress after 40000 cycles: ... cmd_ready 0 midx_ready 0
   BENCH FAIL writeback back-pressure: first index: not reached in 2000 cycles
   BENCH FAIL port active while rst_n is low: cmd_ready 1 midx_ready 0 colrsp_ready 1 ...

Probes on the unit handshakes found three faults between units that the unit
benches, each written against stubs, could not see.

* The temporal unit answers a named-neighbour evaluation in the cycle that it
  accepts the request, while the neighbour unit expected the answer later. The
  answer was written to the wrong position and the request stayed pending, so
  resolution hung after the first temporal selection that a later CU named.
* The temporal unit counted a CU against the buffers when its last beat
  arrived, with the stamp of that moment, but the CU takes its stamp when it
  reaches the head of the command queue. A CU queued behind a CTU start was
  counted against the old generation and released against the new one, so the
  refill of the old buffer waited for ever. A separate pulse now marks the
  cycle in which the stamp is taken.
* The port registers cleared their ready bits at the first clock edge of the
  reset, so cmd_ready and colrsp_ready were still high in the cycle in which
  rst_n fell. Every handshake output is now gated by the asynchronously
  asserted core reset.

The same runs also showed that cmd_ready stayed high while CTRL.enable was
0, because the port register took beats on its own. The port now closes at a
command boundary.

After commit 453e155 ten of the eleven runs passed; the remaining failure was
a table bit that the testbench and the registers read differently, settled in
the interface specification (bit 15 of a table entry reads 0).

==============  ======================  =====================
run             before (7518236)        after (453e155)
==============  ======================  =====================
runs passing    3 of 11                 10 of 11
index to MV     8 cycles                8 cycles
8x8 interval    16.63 cycles            16.44 cycles
==============  ======================  =====================

Later runs under the sign-off command, from random starts, found a 9-cycle
latency after an mv_ready stall just before the handshake (fixed in 241a82b)
and a PIC_SIZE write accepted while a list was still being built.

This run was of the testbench alone, so it has no setup or hold paths.
