==============================
Canmore-AMC integration notes
==============================

``amc`` is a flat ASAP7 hard macro, one instance per decoder pipe. Its north
edge abuts the prediction cluster and carries all wide ports. APB, clocks,
resets and scan enter on the west edge. The port behaviour is given in the
Canmore-AMC interface specification, and the function in the Canmore-AMC
specification.

The first outline is a core of 224 um by 140 um. Trial synthesis replaces it,
and the LEF view is the reference for the final size and all pin positions.

North edge
==========

The pins are placed in this order, west to east. Within a group, valid comes
first, then ready, then the data bits from bit 0 upward.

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

The 943 pins are grouped rather than spread evenly. The command pins are
packed toward the west so that the merge index pins lie over the centre of the
core, near the list slots and crossbar that they steer.

West edge
=========

``clk`` enters at about y = 110 um from the core's south edge, above the CPMV
macros, where the clock trunk starts. ``pclk``, ``rst_n``, ``presetn``, the APB
pins, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` lie on the same edge
above y = 84 um, beside the APB slave, registers and reset synchronizers.
The macros occupy the west edge below y = 84 um.

Supplies
========

``VDD`` and ``VSS`` are brought out as the block's M9 straps, and the chip grid
connects to them there. Inside, the cells take their rails on M1 and M2, and
straps run on M5 to M9. Signals use M1 to M7 only.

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
to ``clk`` or ``pclk`` as it enters. ``scan_en`` selects the mode. It is held at 0 in functional operation and at
1 for scan shift, when the clock gates pass the clock and both resets are held
inactive inside the block. There are eight chains (``scan_in[k]`` to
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
must be held low for at least 8 pclk cycles (40 ns).

The chip must reset, together with ``rst_n``, the logic behind the core-clock
ports:

* the command source, which drops a partly sent command
* the merge index source, which drops its pending indices
* the collocated responder, which drops its outstanding requests and beats
* the MV and writeback sinks, which drop a CU's output cut short.

``presetn`` resets the APB master with the block's APB slave. After ``rst_n``,
firmware writes PIC_SIZE and the scale tables, sets CTRL.enable, and the first
command is a CTU start of a new picture.

Hand-off views
==============

The Makefile builds all views from the routed database. None has been built
yet.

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
