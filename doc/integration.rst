==============================
Canmore-AMC integration notes
==============================

``amc`` is a flat ASAP7 hard macro, one instance per decoder pipe. Its north
edge abuts the prediction cluster and carries all wide ports. APB, clocks,
resets and scan enter on the west edge. The port behaviour is given in the
Canmore-AMC interface specification, and the function in the Canmore-AMC
specification.

The core measures 259.848 um by 162.540 um and the die 264.168 um by
166.860 um, with a margin of 2.16 um on each side (run r02). The derivation is
given under "Floorplan" in the Canmore-AMC specification. Positions below are
in um from the die's south-west corner. The LEF view is the reference for the
final size and all pin positions.

North edge
==========

The pins lie on M5 and are placed in this order, west to east. Within a
group, valid comes first, then ready, then the data bits from bit 0 upward.

=====  ===================  ================================================  =====
Order  Interface            Pins, west to east                                Count
=====  ===================  ================================================  =====
1      command              cmd_valid, cmd_ready, cmd_data[0] to [255]        258
2      merge index          midx_valid, midx_ready, midx_value[0] to [2]      5
3      collocated request   colreq_valid, colreq_ready, colreq_data[0]        34
                            to [31]
4      collocated response  colrsp_valid, colrsp_ready, colrsp_data[0]        258
                            to [255]
5      MV output            mv_valid, mv_ready, mv_data[0] to [255]           258
6      writeback            wb_valid, wb_ready, wb_data[0] to [127]           130
=====  ===================  ================================================  =====

The 943 pins are grouped rather than spread evenly, with 2 um between
groups. The command pins are packed from x = 4.16 um toward the merge index
pins, which are centred over the core at x = 132.08 um (run r02), near the
list slots and crossbar that they steer. The other groups spread east from
there to x = 260.0 um.

West edge
=========

The pins lie on M4 at a pitch of 0.288 um, in three groups with 2 um between
them, south to north. The CPMV macros occupy the west edge below
y = 86.16 um, so the pins start above them.

=====  ============  ======================================================  ===============
Order  Group         Pins, south to north                                    From y (about)
=====  ============  ======================================================  ===============
1      scan          scan_en, scan_in[0] to [7], scan_out[0] to [7]          90.2
2      core clock    rst_n, clk                                              109.7
3      APB           pclk, presetn, apb_psel, apb_penable, apb_pwrite,       112.0
                     apb_paddr[0] to [11], apb_pwdata[0] to [31],
                     apb_prdata[0] to [31], apb_pready, apb_pslverr
=====  ============  ======================================================  ===============

``clk`` is placed at y = 109.98 um (run r02), above the CPMV macros, where the
clock trunk starts. The APB group ends near y = 136 um.

Supplies
========

``VDD`` and ``VSS`` are brought out as the block's M9 straps, and the chip grid
connects to them there. Inside, the cells take their rails on M1 and M2, and
straps run on M5 to M9 over the core and the SRAMs. Signals use M1 to M7
only.

=====  ===========================  =========  =========
Layer  Use                          Width, um  Pitch, um
=====  ===========================  =========  =========
M1     rails along the rows         0.018      0.54
M2     rails along the rows         0.018      0.54
M5     straps                       0.12       5.4
M6     straps                       0.288      5.4
M7     straps                       0.544      10.8
M8     straps                       1.6        21.6
M9     straps, block supply pins    1.6        21.6
=====  ===========================  =========  =========

The block meets a static IR drop of 2% per rail on its grid. Drops at the chip
level add to it, so the chip grid must keep its share separate from the
block's 2%.

Clocks and modes
================

=====  ===================  =========================  ========================
Clock  Functional           Shift                      Source
=====  ===================  =========================  ========================
clk    909 ps (1.1 GHz)     10 ns (100 MHz)            pipe clock
pclk   5 ns (200 MHz)       10 ns (100 MHz)            APB clock, asynchronous
=====  ===================  =========================  ========================

Neither clock is divided or generated inside the block, so every port is timed
to ``clk`` or ``pclk`` as it enters. ``scan_en`` selects the mode. It is held
at 0 in functional operation and at 1 for scan shift, when the clock gates
pass the clock and both resets are held inactive inside the block. There are eight chains (``scan_in[k]`` to
``scan_out[k]``), chains 0 to 6 on clk and chain 7 on pclk.

Timing budgets
==============

Each budget is the part of the cycle that the chip side may take, for inputs
and outputs alike, counted from the mean clock arrival at the block's
registers. The block's clock insertion delay is given in its Liberty views.

=====================  =====  ==========  ====================================
Interface              Clock  Budget      Block's share of the cycle
=====================  =====  ==========  ====================================
command                clk    365 ps      544 ps
merge index            clk    500 ps      409 ps
collocated request     clk    365 ps      544 ps
collocated response    clk    410 ps      499 ps
MV output              clk    365 ps      544 ps
writeback              clk    365 ps      544 ps
APB                    pclk   2.5 ns      2.5 ns
all ports, shift       both   2.5 ns      7.5 ns
=====================  =====  ==========  ====================================

Every data port is registered next to its pins inside the block.

Resets
======

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip needs no synchronizer of its own. Each reset
must be held low for at least 8 pclk cycles (40 ns), alone or together. The
block's handshake outputs are low from the moment ``rst_n`` falls. For up to
about 17 ns after ``rst_n`` rises, APB accesses to core registers still end
with PSLVERR.

The chip must reset, together with ``rst_n``, the logic behind the core-clock
ports:

* the command source, which drops a partly sent command
* the merge index source, which drops its pending indices
* the collocated responder, which drops its outstanding requests and beats
* the MV and writeback sinks, which drop a CU's output cut short.

``presetn`` resets the APB master with the block's APB slave, and a ``presetn``
alone keeps every core register. After ``rst_n``, firmware writes PIC_SIZE and
the scale tables, sets CTRL.enable, and the first command is a CTU start of a
new picture (``pic_start`` set).

Hand-off views
==============

The Makefile builds all views from the routed database. No view has been
built from a recorded run yet, because the flow has been recorded only
through placement (run r02).

===============  ==============================================================
View             Content
===============  ==============================================================
GDS              the layout, merged with the cell and macro layouts
LEF              abstract with pins, obstructions and the M9 supply pins
Liberty          timing and power at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
                 FF (0.77 V, 0 C)
netlist          the final gate-level Verilog
SPEF             parasitics extracted from the final layout
SDC              constraints of the func and shift modes
pin order        the north-edge order of this document, as built
latency report   merge index to first MV, per selection kind
fanout report    sink pins per register that feeds the crossbar or the lanes
===============  ==============================================================

The SRAM macros have a typical view only, so their timing in the SS and FF
Liberty views is the typical figure with a 10% derate. Those figures, and
power that depends on the macros, are estimates.
