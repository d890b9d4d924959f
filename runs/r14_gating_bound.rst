Bound on clock gating
=====================

Run ``r14`` synthesized the release 1.1 RTL (commit 9c9cb51) flat twice with
the project's synthesis script, at the slow corner, every register kept
under its RTL name: once as the flow does, and once with clock gates
inferred on register enables (``SYNTH_INFER_GATES=1``, ICGx1 cells). The
second count bounds what gates written into the RTL can save, and sets the
cell target of release 1.2: the gated RTL must synthesize to no more than
3% above it.

=================================  ==========  ==========  ============  ==========
Synthesis of the release 1.1 RTL   cells       registers   area um2      clock gates
=================================  ==========  ==========  ============  ==========
flat, as the flow runs it          96,554      20,580      22,321.6      14
flat, gates inferred               86,044      20,580      21,545.5      1,797
=================================  ==========  ==========  ============  ==========

The inferred run put 1,783 gates before 12,091 register bits, none of which
kept its multiplexer. It left 294 bits ungated in sets too small to pay and
1,781 whose enable is late or untimed::

   Note: [SEQ-011] module amc: 1783 clock gates for 12095 bits, of which 0 keep a
   multiplexer; no gate for 294 bits in small sets and 1781 with a late or untimed enable

The bound is 86,044 cells, so the gated RTL may come to 88,625 cells. The
plan expected about 83,500 from the proportion of an earlier trial; the
inferred run saves 10.9% here rather than 14.6%, because the registers of
release 1.1 that already sit behind the 14 gates of the RTL (the lanes, list
slots, table banks and SRAM wrappers) need no new gate. The flat count of
release 1.1 read 96,546 in its own run; the 8 cells of difference were not
traced.

The register record of the inferred run lists, for each bit, the inferred
gate in front of it. Grouped by unit, it gave the candidate list from which
the gates of the RTL were written:

======================================  ==========
unit                                    gated bits
======================================  ==========
u_nbr                                   3,956
u_inherit_left, u_inherit_above         1,232 each
u_temporal                              1,199
u_construct                             1,044
u_xbar                                  707
u_list                                  661
u_colrsp_port, u_wb_port, u_colreq_port 336, 256, 64
g_lane[0], g_lane[1]                    280
u_seq                                   205
u_mv_out                                194
SRAM wrappers (read data)               638
u_apb, u_regs, u_cmd_in                 41, 33, 13
======================================  ==========

Both runs took about 20 s on four threads. Neither netlist was laid out.
