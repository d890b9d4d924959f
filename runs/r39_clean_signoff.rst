Run r39: clean make signoff of commit 8e5e241, stopped after a failed rtl check
==============================================================================

``make signoff SIGNOFF_CORES=8`` ran from a clean checkout of commit 8e5e241
(the release 1.4 testbench) in a folder beside the locked copies, with
``build/`` linked to an empty folder. It shared the machine with the draws
of run r40 (two sign-off runs at ``-j 3``), a rehearsal of ``.ci/run`` and
simulations of the survivor readings.

It rebuilt the layout of runs r31 and r34 exactly: the final database and
DEF have the same MD5 (``48d58b1a...`` and ``c1b62932...``), and the
post-route repair stage found nothing below its targets and changed
nothing. The project's own checks passed: the floorplan check, the fanout
report (0 of 6,277 registers over 32 sinks), the four-state reset
simulation, the scan shift through all eight chains, the loop check (12
traced runs from the testbench's start and 12 runs from random starts at
each of the seeds 1 to 6, in 42 s), the latency report (8 cycles for each of
2,728 CUs over the twelve runs), ``make sim-compare`` (24 of 24 runs equal),
the views with their read-back and the reports.

The sign-off command then passed every check it reached but one:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, placement, crossings, lvs, grid
   PASS  coverage     4 of 4 items passed, 2234 s
   PASS  electrical, parasitics, slack, corners, macros, equiv, ir
   PASS  bench        16 of 16 items passed, 2508 s
   PASS  power        4 of 4 items passed, 2541 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   FAIL  rtl          4 of 6 items passed, 2958 s
         fail registers: 2319 of 20656 registers' next states differ from the RTL: g_lane[0].u_lane.g_temporal.mode_q, ...
         fail macros: 24 of 856 macro inputs differ from the RTL: u_cpmv_bank1_l1.u_macro/wd_in[114], ...
         note: 13 registers of the RTL have no partner: g_lane[1].u_lane.g_temporal.mode_q[0], ..., u_seq.header_valid[2], ...

The RTL, the constraints, the flow and the layout are those of run r34,
whose rtl check proved 19,645 of 20,872 registers and left 1,227 compare
points to 64 random runs with no difference. In run r39 the check read the
RTL a second time in its optimising reading (``read_slang-optimised``, begun
46 minutes after the first reading), where ``mode_q[0]`` of the lanes and
``header_valid`` of the sequencer have no partner in the netlist, so every
register they feed counts as different, and the 24 macro inputs follow from
them. Run r34 compared the first reading alone. The check's log gives no
reason for the second reading. The RTL, the netlist and the configuration
are those of run r34. Two things differed: the machine was loaded, and its
disk filled up during this run. The first release run on this layout,
started two minutes after the rtl check ended, stopped at once with ``No
space left on device`` in the coverage, bench and placement checks, and the
disk held 8 kB. The failure is therefore taken to come from the machine,
not from the netlist, but which of the two caused it is not proven. About
66 GB of old build folders were then removed.

The run was stopped after the ``ir`` check, before the mutant, clock, DRC,
routing, level, goal and record checks gave their verdicts, so that the
release run (run r41) on the same layout could give every verdict. A second
clean ``make signoff`` of the same commit (run r42) ran beside it.
