Placement at two lanes
======================

Run ``r02`` took commit 6b36ac8 (``LANES = 2``) through synthesis, floorplan,
power grid, scan flop swap and placement with timing repair (``make place``
and ``make check-floorplan``). Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% on-chip variation, 27 ps of setup uncertainty, the 10% derate
on the typical-only SRAM views and ideal clocks.

The outline is derived from the synthesized area at 54%:

.. code-block:: text

   outline: cells 12971.0 um2, scan swap 1409.3 um2, macros 8426.9 um2, at 54% a core of 42235.5 um2
   outline: core 259.848 x 162.540 um (1.60:1), 54.0% full

The placed design meets the floorplan and scan targets:

.. code-block:: text

   utilization: 55.8% of the core (cells 15122.5 um2, macros 8426.9 um2)
   region         cells_um2 free_um2 area_um2   util
   south_centre     4811.7  10038.2  10376.4  47.9%
   west_strip       1313.5   3073.3   3141.6  42.7%
   north_band       8913.3  17086.9  17266.9  52.2%
   channels: 84.0 um2 of cells on 2000.4 um2 of rows (4.2%)
   pins: merge index at x = 132.08 um, core centre at 132.08 um
   pins: clk at y = 109.98 um
   vt: 8186 of 99632 cells SLVT (8.2%)

Setup is met with 41.95 ps to spare and no negative slack. The worst path
runs from a lane's scale-factor register through the temporal word
selection into the first product stage (about 585 ps of logic, with the
full-adder chain of the product last). Global placement took 14 s, repair
2 s and timing repair with detailed placement 6 s on 8 threads.

======================  =============  ==============
figure                  r02            limit
======================  =============  ==============
worst setup slack       +41.95 ps      >= -45 ps
total negative slack    0              
utilization             55.8%          54% start
SLVT share              8.2%           <= 35%
======================  =============  ==============

The worst setup paths of the placement report (func, SS, ideal clocks), from
a repeat of this run with ``make place`` on commit 6b36ac8 that gave the same
area and worst slack:

.. code-block:: text

   +41.9 ps  g_lane[0].u_lane.g_temporal.factor_q[1]$_DFF_P_ -> g_lane[0].u_lane.stage4_prod_a_x[28]$_DFF_P_
   +44.0 ps  u_nbr.b_px[2]$_DFFE_PP_ -> u_nbr.c_vx[32]$_DFFE_PP_
   +44.3 ps  u_nbr.b_px[2]$_DFFE_PP_ -> u_nbr.c_vx[31]$_DFFE_PP_
   +44.5 ps  g_lane[0].u_lane.half_x_q[3]$_DFF_P_ -> g_lane[0].u_lane.stage4_prod_a_x[30]$_DFF_P_

The placement report's worst hold path, before any hold repair and with
ideal clocks, runs from ``midx_value[1]`` to ``u_xbar.index_q[1]`` at -3.0 ps.
Hold is repaired after the clock tree, so this figure decides nothing.

Not checked here: hold with built clocks, clock skew and insertion, and
routing. The two south regions hold only SRAMs, so their logic utilization
is zero by design.
