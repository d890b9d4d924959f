First layout of the gated netlist
=================================

Run ``r16`` took the gated netlist (commit d235520) through the flow in the
frozen outline, with the new flow steps of release 1.2: the pclk end of the
APB bridge held in the west strip beside its pins, the register clock gates
placed at the centroid of their flops before the tree, and a further 15 ps
of hold repair at the SRAM inputs. The flow reached the finished layout
without overflow, routing rule violations or antenna faults, but the
floorplan check failed::

   utilization: 53.6% of the core (cells 14456.9 um2, macros 8426.9 um2), -0.4 points from the 54% start
   south_centre     5193.8  10412.7  10759.5  49.9%
   west_strip        243.0   3087.6   3087.6   7.9%
   MISS: west_strip is 7.9% full, outside 20% to 85%
   north_band       8944.3  16990.1  17074.3  52.6%
   apb: 87 cells of the bridge's pclk end, 0 outside x 2.16 to 42.16, y 99.98 to 147.62 um

In release 1.1 the west strip held 1,530 um2, 49.5% of its rows. Of the
cells placed there, 913 um2 were logic that synthesis left without a unit
name and 409 um2 the inherited pipes, spilled over from the band above the
CPMV banks; the scale tables, which the plan once put in the strip, sat
beside the temporal unit that reads them. With 1,900 um2 of multiplexers gone, the
placer, at a target density of 0.70 against 53.6% of the core, packed the
logic east of the strip and left it nearly empty.

The fix lowers the target density of global placement to 0.55, just above
the netlist's share of the core, so the logic spreads over the whole core.
A trial placement at 0.60 gave the strip 18.8%, and 0.55 gave 20.2%, inside
the band (run r17). Placement timing met at both.

The clock tree step of this run placed 284 register gates, moved 23.6 um on
average to the centroid of their flops, and inserted 13,837 hold buffers,
where an earlier trial of the same step on the ungated netlist inserted
6,573. The cause of the difference was not analysed; the hold figures after
routing are those of run r17.
