Run r45: the release 1.5 figures recorded
=========================================

``signoff run signoff/amc.toml --record -j 8`` ran on the layout of the
release RTL (commit c2fdcbd, built by ``make gds`` in the working build,
5 min 24 s), beside the second and third mutant draws (run r46). Every check
passed and the figures were written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
           0.027926 ns (at least 0), u_nbr.c_vy[0]$_DFF_P_/QN to u_nbr.d_height_y[34]$_DFF_P_/D
           0.001195 ns (at least 0), apb_pwdata[9] to u_apb.br_wdata[9]$_DFF_P_/D
   PASS  clocks       0.012624 ns (at most 0.04545), 0 of 1140 port registers over
   PASS  ir           0.64329 % (at most 2) VDD, 0.67743 % VSS
   PASS  size         91181 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  coverage     99.906 % lines, 99.865 % branches (at least 90)
   PASS  mutants      26 of 30 caught, 18 of 20 caught
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The flow closed on its first run after the route change of run r43: global
routing had no overflow, setup met with +22.7 ps in the flow's own timing and
the post-route repair added one hold buffer. Placement filled 59.4% of the
core (the south centre 58.9%, the north band 58.6%, the west strip 23.3%),
SLVT cells are 14.6% of the placed cells, and routing used 61% with the
fillers left out.

Dependent loop by z-order position of the naming 8x8 CU (``make loop-check``
on the depchain chain of 60 dependent indices, runs r44 and, for release 1.4,
a trace of its RTL at the start of this release):

=========  ==========  =====  ========  ===========
Position   Selection   Paper  Measured  Release 1.4
=========  ==========  =====  ========  ===========
P0         affine      15     15.73     29.91
P1         affine      18     18.23     30.23
P2         affine      15     16.56     30.56
P3         affine      18     18.00     30.00
P0         temporal    19     19.00     33.75
P1         temporal    28     24.33     44.00
P2         temporal    19     19.00     34.00
P3         temporal    28     23.50     44.00
=========  ==========  =====  ========  ===========

Release 1.5 against release 1.4 on the same stimulus:

==================================  ===========================  ===========================
Figure                              release 1.4 (runs r41, r42)  release 1.5
==================================  ===========================  ===========================
dependent 8x8 interval, worst       30.32, 44 cycles             17.59, 25 cycles (r45)
8x8 interval, steady                6.82 cycles                  6.49 cycles (r45)
8x8 interval with picture starts    7.90 cycles                  7.68 cycles (r45)
index to first MV                   8 cycles                     8 cycles, every CU (r44)
synthesized cells                   78,172                       91,734 (r45)
cells of the final layout, area      87,754, 14,923.2 um2         103,296, 17,391.7 um2 (r45)
utilization placed, routed          53.8%, 55.1%                 59.4%, 61% (r45)
setup at SS, func                   +20.3 ps                     +27.9 ps (r45)
hold at FF                          +3.1 ps                      +1.2 ps (r45)
port skew at SS                     10.7 ps                      12.6 ps (r45)
IR drop VDD, VSS                    0.49%, 0.60%                 0.64%, 0.68% (r45)
power, workload at TT               24.95 mW                     26.27 mW (r45)
coverage, lines and branches        100%, 100%                   99.91%, 99.86% (r45)
mutants, default draw               29/30, 19/20                 26/30, 18/20 (r44, r45)
mutants, ``--seed 2``               28/30, 20/20                 28/30, 19/20 (r46)
mutants, ``--seed 3``               26/30, 19/20                 27/30, 18/20 (r46)
all bench runs, simulation time     9.39 s (r41)                 12.01 s (r45, loaded)
CI, clean clone                     22 min 54 s, beside run r39  23 min 49 s alone (r44)
==================================  ===========================  ===========================

Cells of the final layout are its components less fillers and taps
(639,237 components, 535,941 of them fillers and taps). The workload power rises by 5.3%, since the same stimulus now runs in fewer
cycles with the dependent loop shorter, and the added structures clock more
flops (22,678 registers against 20,579). The bench time was taken beside the
mutant draws and is not comparable with run r41. Coverage misses the default
arm of the temporal unit's two-bit evaluation state, which no state reaches
after a reset (pending list).

Its ``rebuilt`` check passed only because the working build still held the
views of release 1.4, which equalled the committed ones. The first clean
``make signoff`` of commit b803ccc rebuilt the views of the new layout and
failed that check on ``views/amc.lef`` and the three Liberty views. It was
stopped, the views of this layout were committed with ``make views-commit``
(commit 5e84001, equal in the working and the clean build), and the release
runs r47 and r48 ran on that commit.
