==============================
Canmore-AMC integration notes
==============================

``amc`` is a flat ASAP7 hard macro with eight SRAMs, clocked at 909 ps, and
one instance sits in each decoder pipe. Its north edge abuts the prediction
cluster and carries all wide ports. APB, clocks, resets and scan enter on the
west edge. The port behaviour is given in the Canmore-AMC interface
specification and the function in the Canmore-AMC specification.

All figures below are from the release 1.3 layout (commit 22f933b), built in
run r31 and signed off with its figures recorded in run r33, unless another
run is named. Positions are in um from the die's south-west corner. Releases
1.5 and 1.6 placed and routed the block again on the same outline, pins and
pin order. The timing, utilization, IR drop and power of release 1.6 are in
run r52 (setup +26.8 ps at SS, hold +2.7 ps at FF, port registers within
11.5 ps of the mean clock arrival at SS, IR drop 0.45% and 0.47%, 61% after
routing), and the figures of the hold repair, the clock tree and the views
below were not taken again on either.

Outline
=======

=========================  ==========================
Figure                     Run r33
=========================  ==========================
die                        265.518 um by 167.670 um
core                       261.198 um by 163.350 um
margin from die to core    2.16 um on each side
utilization after routing  55.1%
=========================  ==========================

The derivation of the outline is given under "Floorplan" in the Canmore-AMC
specification. The SRAMs stand along the south edge, the CPMV macros in the
south-west corner and the collocated macros in the south-east corner.

Pins
====

``flow/pin_order.txt`` holds the pin groups and their order. The pins report of
run r31 (``build/amc/reports/amc_pins.rpt``) gives the centre of every pin.
Within a group, valid comes first, then ready, then the data bits from bit 0
upward.

The 943 north pins lie on M5 with their centres at y = 167.470 um, in this
order from west to east:

=====  ===================  ==================================================  =====  =========  =========
Order  Group                Pins, west to east                                  Count  From x     To x
=====  ===================  ==================================================  =====  =========  =========
1      command              cmd_valid, cmd_ready, cmd_data[0] to [255]          258    4.140      130.428
2      merge index          midx_valid, midx_ready, midx_value[0] to [2]        5      132.396    133.116
3      collocated request   colreq_valid, colreq_ready, colreq_data[0] to [31]  34     135.132    140.940
4      collocated response  colrsp_valid, colrsp_ready, colrsp_data[0] to       258    142.956    188.412
                            [255]
5      MV output            mv_valid, mv_ready, mv_data[0] to [255]             258    190.380    235.836
6      writeback            wb_valid, wb_ready, wb_data[0] to [127]             130    237.852    260.652
=====  ===================  ==================================================  =====  =========  =========

The command pins are spread at about 0.49 um so that the merge index pins come
over the centre of the core, near the list slots and crossbar that they steer.
The other groups are packed at 0.144 um to 0.192 um.

The 102 west pins lie on M4 with their centres at x = 0.200 um and a pitch of
0.288 um, in this order from south to north:

=====  ===========  ======================================================  =====  =========  =========
Order  Group        Pins, south to north                                    Count  From y     To y
=====  ===========  ======================================================  =====  =========  =========
1      scan         scan_en, scan_in[0] to [7], scan_out[0] to [7]          17     90.156     94.764
2      core clock   rst_n, clk                                              2      109.692    109.980
3      APB          pclk, presetn, apb_psel, apb_penable, apb_pwrite,       83     111.996    135.612
                    apb_paddr[0] to [11], apb_pwdata[0] to [31],
                    apb_prdata[0] to [31], apb_pready, apb_pslverr
=====  ===========  ======================================================  =====  =========  =========

The west pins start above the CPMV macros, which reach y = 86.16 um. ``clk`` enters at y = 109.980 um,
where the clock trunk starts eastward above those macros.

``make reports`` checks the placement while it writes the pins report. It
fails when a pin is off its group's edge, out of the written order along the
edge, or in no group, and when the north groups are not in the order above.
Run r31 reports all 1,045 pins on their edges in the written order, with the
north groups in the expected order.

Clocks
======

=====  ====  ===================  ========  ===============================
Clock  Port  Functional           Shift     Relation
=====  ====  ===================  ========  ===============================
clk    clk   909 ps (1.1 GHz)     10 ns     pipe clock
pclk   pclk  5 ns (200 MHz)       10 ns     APB clock, asynchronous to clk
=====  ====  ===================  ========  ===============================

Neither clock is divided or generated inside the block. The uncertainty is
27 ps for setup and 8 ps for hold.

The insertion delays below are taken from the clock port to each clock pin
(rising edge, midway between the early and late arrival with the 5% derates)
on the final layout with extracted parasitics and propagated clocks. Flops
are the edge-triggered registers without the SRAMs. Spread is max less min
of the set, and the last column gives the largest distance of one pin of the
set from the mean of the flops of that clock. Port registers are those that
take data from an input port or drive an output port through logic alone.
The source is the clock report of run r31
(``build/amc/reports/amc_clock.rpt``), in ps.

======  =====  ===============  ======  =====  =====  =====  ======  =========
Corner  Clock  Set              Pins    Min    Mean   Max    Spread  From mean
======  =====  ===============  ======  =====  =====  =====  ======  =========
SS      clk    flops            20,621  308.9  323.4  341.7  32.8    18.4
SS      clk    port registers   1,139   313.1  322.2  334.7  21.6    11.4
SS      clk    SRAM clock pins  8       299.0  307.2  318.9  19.9    24.4
SS      pclk   flops            84      95.6   102.8  106.9  11.3    7.2
SS      pclk   port registers   78      95.6   103.2  106.9  11.3    7.2
TT      clk    flops            20,621  234.0  243.3  260.0  26.1    16.8
TT      clk    port registers   1,139   236.8  242.9  251.3  14.5    8.1
TT      clk    SRAM clock pins  8       223.1  229.1  237.7  14.6    20.1
TT      pclk   flops            84      70.4   77.5   80.7   10.3    7.1
TT      pclk   port registers   78      70.4   78.0   80.7   10.3    7.1
FF      clk    flops            20,621  190.4  198.8  215.0  24.6    16.3
FF      clk    port registers   1,139   193.8  199.0  204.3  10.6    5.6
FF      clk    SRAM clock pins  8       181.2  185.5  192.5  11.2    17.6
FF      pclk   flops            84      55.9   63.4   66.1   10.2    7.5
FF      pclk   port registers   78      55.9   63.8   66.1   10.2    7.5
======  =====  ===============  ======  =====  =====  =====  ======  =========

No SRAM is clocked by pclk. The port registers must arrive within 45 ps (5%
of the clk period) of the flop mean, and the worst is 11.4 ps at SS. The SRAM
clock gates are taken off the tree while it is built and then tapped from the
tree where the SRAM clock pins land 15 ps before the flop mean at SS. They
arrive 16.2 ps before it on average at SS and 13.3 ps at FF. 284 register
clock gates stand in the tree, each placed at the centroid of its flops, and
the tree is built through them with a skew bound of 40 ps. Gated flops arrive
within 4.2 ps of the free flops on average, and no two flops joined by a path
differ by more than 27.7 ps at SS or 22.4 ps at FF. The clock report also
gives the gate enable checks apart (worst +52.9 ps at SS, a lane gate).

Port budgets
============

A budget is the part of the cycle that the chip side takes, for inputs and
outputs alike. It counts from the mean clock arrival at the block's registers
in the table above. Every data port is registered next to its pins inside the
block.

===================================  =====  ==========  ==========  ================
Ports                                Clock  Functional  Shift       Driver and load
===================================  =====  ==========  ==========  ================
command (cmd_*)                      clk    365 ps      2.5 ns      BUFx4, 4 fF
merge index (midx_*)                 clk    500 ps      2.5 ns      BUFx4, 4 fF
collocated request (colreq_*)        clk    365 ps      2.5 ns      BUFx4, 4 fF
collocated response (colrsp_*)       clk    410 ps      2.5 ns      BUFx4, 4 fF
MV output (mv_*)                     clk    365 ps      2.5 ns      BUFx4, 4 fF
writeback (wb_*)                     clk    365 ps      2.5 ns      BUFx4, 4 fF
APB (apb_*)                          pclk   2.5 ns      2.5 ns      BUFx4, 10 fF
scan_in and scan_out [0] to [6]      clk    365 ps      2.5 ns      BUFx4, 10 fF
scan_in[7], scan_out[7]              pclk   2.5 ns      2.5 ns      BUFx4, 10 fF
scan_en                              none   held at 0   held at 1   BUFx4
rst_n, presetn                       none   909 ps      held at 1   BUFx4
===================================  =====  ==========  ==========  ================

The driver is ``BUFx4_ASAP7_75t_L`` on every input. The loads are those of the
functional constraints, and the shift constraints put 10 fF on every output.

For hold, every input is constrained with a minimum input delay of 0, counted
from the same mean clock arrival, and every output with a minimum output delay
of 0. An input may therefore change just as the clock reaches the port
registers, which lie within 11.4 ps of the mean, and only the delay from the
pin to the first register keeps the old value there for the register's hold
time, the skew and the 8 ps hold uncertainty. Meeting that took 2,273 of the 2,502 hold buffers
of the release 1.3 layout (run r33), on the paths from the input pins to their
first registers. A chip whose drivers change later than the mean arrival can
give its own minimum input delay. With a larger minimum most of those buffers
are not needed, but removing them means laying the block out again from
constraints that state the chip's figure.
In the functional mode the chains carry nothing, yet their ends are timed to
the budget of their clock. ``rst_n`` and ``presetn`` are bounded to 909 ps
from the pin to the first stage of their synchronizer, without clock latency
and with no hold check.

Supplies and IR drop
====================

``VDD`` and ``VSS`` are the block's only supplies, at 0.63 V (SS), 0.70 V (TT)
and 0.77 V (FF), and the SRAMs share them. Each is brought out as 12 M9 straps,
1.6 um wide, running north to south at a pitch of 21.6 um, and the chip grid
connects to them there. Signals use M1 to M7 only.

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

The static IR drop limit is 2% of the supply per rail, and the drop of the
chip grid up to the block's M9 pins adds to the drop inside the block. The
block's share is its drop measured by sign-off from ideal supplies at its M9
pins, and the chip grid is left 2% less that share. Inside the block the plan
gives 1% to the M1 and M2 rails, 0.5% to M5 to M7 and 0.5% to M8 and M9.

====  ==================  =========================
Rail  Block's drop        Left to the chip grid
====  ==================  =========================
VDD   0.49% (3.40 mV)     1.51%
VSS   0.60% (4.23 mV)     1.40%
====  ==================  =========================

The block's figure is an estimate, because it rests on the power of the
typical-only SRAM views (see "Typical-only SRAM views"). The worst point of
both rails in run r33 is a clock tree buffer at the west end of a row beside
the south-east SRAMs (``clkbuf_leaf_38_clk_trunk_tap`` at x = 237.3 um,
y = 89.4 um, and ``clkbuf_4_13__f_clk_trunk_tap`` for VSS), as in release
1.2, where it gave 0.85% and 0.74%. The figure follows where the tree puts
its largest buffers more than the total power.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asserted asynchronously and released through synchronizers inside the block,
so the chip needs no synchronizer for them. Each reset must be held low for
at least 8 pclk cycles (40 ns, or 44 clk cycles), alone or together. The
reasons are given under "Minimum reset length" in the Canmore-AMC
specification.

Every handshake output (``cmd_ready``, ``midx_ready``, ``colreq_valid``,
``colrsp_ready``, ``mv_valid`` and ``wb_valid``) is low from the moment
``rst_n`` falls. After ``rst_n`` rises, an APB access to a core register still
ends with PSLVERR for up to 2 clk and 3 pclk cycles (about 17 ns).

The neighbours of the core-clock ports must be reset with ``rst_n``, because
neither stream has framing and leftover beats would be taken as new commands
or tile data:

========================  ==================================================
Neighbour                 Drops on ``rst_n``
========================  ==================================================
command source            a partly sent command
merge index source        its pending indices
collocated responder      its outstanding requests and response beats
MV sink                   the output of a CU that was cut short
writeback sink            the beats of a CU that was cut short
========================  ==================================================

``presetn`` alone keeps every core register. An APB transfer whose access
phase begins while the APB domain is still in reset is held with PREADY low
and then completes. After ``rst_n``, firmware writes PIC_SIZE and the scale
tables and then sets CTRL.enable, and the first command must be a CTU start
with ``pic_start`` set.

Hand-off views
==============

The LEF and the three Liberty views are committed under ``views/``, rebuilt
from the layout of run r31. ``make views`` builds every view from the
routed database into ``build/amc/views/`` and reads them back.

=======  ====================================  ===================================================
View     File                                  Content
=======  ====================================  ===================================================
GDS      ``build/amc/views/amc.gds``           the layout merged with the cell layouts, with the
                                               SRAMs as empty cells
LEF      ``views/amc.lef``                     abstract of 265.518 um by 167.670 um with 1,045
                                               signal pins, obstructions on M1 to M7 and the M9
                                               supply pins
Liberty  ``views/amc_ss.lib``                  timing model at SS (0.63 V, 100 C)
Liberty  ``views/amc_tt.lib``                  timing model at TT (0.70 V, 25 C)
Liberty  ``views/amc_ff.lib``                  timing model at FF (0.77 V, 0 C)
netlist  ``build/amc/views/amc.v``             final gate-level Verilog
SPEF     ``build/amc/views/amc_ss.spef``,      parasitics of the final layout, alike at the three
         ``amc_tt.spef``, ``amc_ff.spef``      corners because the kit has one set of rules
SDC      ``build/amc/views/amc_func.sdc``      functional mode
SDC      ``build/amc/views/amc_shift.sdc``     scan shift mode
=======  ====================================  ===================================================

The abstract obstructs 92.0% of the block on M1, 86.9% on M4 and 51.9% on M7.
The Liberty views hold timing and pin capacitance but no power, so the block's
power is the figure under "Sign-off figures".

The Liberty views are written from the functional constraints alone, without
their ``set_driving_cell`` line, because the writer would add the clock port's
driver to every arc. The 159 output bits that are driven to 0
(``mv_data[31:23]`` and ``mv_data[255:106]`` at two lanes) have no arc.

The SDC files are the block's constraints, for timing the netlist with its
SPEF flat in the chip. They take each budget from the mean clock arrival through ``at_mean_arrival``, which the
sign-off command's SDC procedures provide, and they propagate the clocks only
when ``clock_tree_built`` is set to 1 before they are read.

Read-back check
---------------

At each corner ``make views`` times the Liberty model with the abstract in a
small top, and times the netlist with its SPEF under the same constraints. It
compares 56 figures: setup and hold of the first and last timed input of each
pin group, the least and greatest clock-to-output of the first and last
output, and the least and greatest clock tree delay of both clocks. Both sides
see a 4 fF load and ideal input slews, and a figure may differ by 5 ps or 1%,
whichever is larger. It also compares the position and layer of every pin of
the abstract with the layout. The check fails on any difference.

In run r31 (``build/amc/views/check.log``) all 56 figures agree at SS, TT
and FF. The largest difference is 0.88 ps at SS, on the greatest
clock-to-output of ``mv_valid``, where the model is the more pessimistic. All 1,045 pins of
the abstract match the layout.

Reading the timing models
-------------------------

The top must read the Liberty views as the read-back does:

* Time the block with propagated clocks. The model's arcs start at the clock
  port and hold the block's clock tree delay, which ideal clocks would drop.
* Apply a 5% cell derate (0.95 early, 1.05 late). The model's delays and its
  clock tree delays are written without the block's 5% derates, while its
  setup and hold checks include them.
* Add the clock uncertainty of the top, since the model holds none.
* Note that the model leaves out the exceptions between clk and pclk (the
  ``set_max_delay`` of 909 ps between the clocks, without clock latency and
  with no hold check), so it may be too tight on paths between the two
  clocks. The block's sign-off times those paths with the exceptions.

Sign-off figures
================

The sign-off command ran on the final layout of run r31 with extracted
parasitics, 5% on-chip variation and a 10% derate on the SRAMs (run r33). Its
report gives the worst slack of each mode and corner:

=====  ======  ===============  ==============
Mode   Corner  Setup slack, ps  Hold slack, ps
=====  ======  ===============  ==============
func   SS      +20.3            +11.1
func   TT      +200.6           +5.9
func   FF      +243.7           +3.1
shift  SS      +129.4           +11.1
shift  TT      +341.5           +5.9
shift  FF      +460.5           +3.1
=====  ======  ===============  ==============

=========================  ====================================================
Figure                     Run r33
=========================  ====================================================
verdict                    SIGNOFF PASS (frozen, antenna, levels, faults and
                           record not applicable; the record run writes the
                           figures rather than comparing them)
power                      24.43 mW at TT in the workload run, 13.24 mW of it
                           in the SRAMs and 4.83 mW in the clock network
                           (release 1.2: 24.83 mW, run r20)
=========================  ====================================================

The worst hold path at FF is a scan link between two free flops
(``u_xbar.load_q[26]`` to the scan input of ``u_seq.taken_q``). The worst
hold slack into an SRAM input is 22.0 ps at FF (clock report of run r31),
above the 15 ps floor that the Canmore-AMC specification gives for the
SRAM inputs. Every path through the SRAMs and the power are estimates (see
"Typical-only SRAM views"). The power takes its activity from a run without
cell delays and leaves out glitch power.

Scan
====

``scan_en`` selects the mode. It is held at 0 in functional operation and at
1 for scan shift. While it is 1, the clock gates pass the clock through their
test enable and the reset synchronizers hold both resets inactive inside the
block. The shift constraints also take ``rst_n`` and ``presetn`` at 1, so both
should be held high while the chains shift. Both clocks run at 10 ns in
shift.

=====  =====  ========================  ======
Chain  Clock  Ports                     Flops
=====  =====  ========================  ======
0      clk    scan_in[0], scan_out[0]   2,928
1      clk    scan_in[1], scan_out[1]   2,928
2      clk    scan_in[2], scan_out[2]   2,928
3      clk    scan_in[3], scan_out[3]   2,928
4      clk    scan_in[4], scan_out[4]   2,928
5      clk    scan_in[5], scan_out[5]   2,928
6      clk    scan_in[6], scan_out[6]   2,925
7      pclk   scan_in[7], scan_out[7]   82
=====  =====  ========================  ======

The lengths are those of the stitch list of run r31
(``build/amc/stitch/amc_chains.txt``), 20,575 flops in all. No chain changes
clock. One load takes 2,928 shifts, or 29.28 us at 100 MHz. The four flops of
the two reset synchronizers have an asynchronous reset and are on no chain.

The kit's scan flop (SDFH) has only an inverted output, so every stage of a
chain inverts the bit that it passes on. A bit leaves a chain of odd length
inverted. In run r31 chain 6 has an odd length (2,925), so its
``scan_out`` gives ``scan_in`` inverted after the chain's length, while the
other seven chains have even lengths and repeat it. The value that a flop
holds alternates in polarity along every chain. Pattern generation must model the
inversion of each stage.

The port registers are scan flops, so the handshake and data outputs follow
the shifted data while ``scan_en`` is 1. The neighbours must not take
transfers from the block during shift.

The scan shift simulation (``make scan-shift``) shifts 6,000 pseudo-random
bits through all eight chains of the final netlist at once and checks each
chain's output, its inversion and its measured length. It passed on the final
netlist of run r31 with the lengths above. Within a chain the flops behind
one clock gate follow one another, so that few scan links join two gate
groups (293 of 20,567). The chain list gives the order of every chain. Equivalence of the netlist is
proved with ``scan_en`` at 0 only, so the scan path rests on this simulation.
A capture cycle has ``scan_en`` at 0, where the functional constraints apply.

Typical-only SRAM views
=======================

The ASAP7 SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have a
typical view only. These figures rest on it and are estimates:

* Paths that start or end at an SRAM. Sign-off times them with the typical
  view and a 10% derate (0.90 early, 1.10 late) at every corner.
* The SRAM timing in the SS and FF Liberty views of the block, which is the
  same typical figure with the same derate.
* Power. Each ``fakeram_256x128`` is counted at 1.6 mW and each
  ``fakeram_256x64`` at 0.9 mW on top of what its view charges.
* The static IR drop, which follows from that power.

The SRAMs also have no layout in the kit, so the GDS holds them as empty cells
and the layout checks take them as black boxes drawn by their LEF pins.

Known limits
============

The workload run of the testbench (``+test=workload``) in run r11 measured:

==================================================  ==============  ========
Figure                                              Plan            Measured
==================================================  ==============  ========
independent 8x8 CUs, steady state, cycles per CU    8               6.84
independent 8x8 CUs with picture starts             none            7.67
8x8 CUs in z-order named by tag, cycles per CU      16              29.98
index handshake to first MV beat, cycles            at most 9       8
==================================================  ==============  ========

The steady figure is taken over 256 independent 8x8 CUs sent once every
collocated tile that they read is written, with ``mv_ready`` high. The
figure with picture starts also holds the first CUs of each picture, which
wait for the collocated data. The two tiles of a picture's first CTU arrive
at one response beat every two cycles (at least 512 cycles), and a CU whose
temporal candidate reads a column not yet written waits for it. With seeds
1 to 6 of the testbench, which change the neighbour motion that shifts the
SbCol point, the figure with picture starts ranged from 7.48 to 11.03
cycles and the steady figure from 6.68 to 6.81 (Canmore-AMC test plan,
Figures).

When each 8x8 CU names the one before it by tag, the interval is 29.98 cycles
against the plan's 16. This is still inside the pipe's share of the required
rate, which is 2 samples per cycle or 32 cycles per 8x8 CU. The cause is the
path from a CU's descriptor to its next index, which takes 22 cycles through
the builders, the list and the crossbar. The index to the selection adds 3
cycles and the resolution of affine names 4 to 8 more, with about 10 more
for each name of a temporal selection. The breakdown is given
under "Throughput" in the Canmore-AMC specification, and the miss stays open.

The results are bit-exact to H.266 as the Canmore-AMC specification reads the
standard's subblock merge derivation. The testbench compares the block with a
reference model written from that specification. No comparison against a
reference decoder has been made, so a misreading of the standard common to
the specification and the model would not be found.

The sign-off command's comparison of the final netlist with the RTL is not
a full proof: in run r33, 1,227 of 63,694 compare points (products of the
expansion lanes) rest on random runs of 20,000 cycles. ``make equiv``
proves the placed netlist equal to the RTL register by register and gate
enable by gate enable, and the sign-off command proves the final netlist
equal to the synthesized one.
