# Canmore-AMC

Canmore-AMC (`amc`) is the affine subblock merge candidate block of an 8K
H.266/VVC decoder pipe. For every coding unit in subblock merge mode it builds
the five-entry candidate list (subblock temporal, inherited and constructed
affine, zero) before the merge index is known, takes the index when it
arrives, and expands the chosen candidate into one motion vector per 4x4
subblock (or per 8x8 temporal subblock) for motion compensation. It is one flat
ASAP7 macro with eight SRAMs, clocked at 909 ps.

![amc after routing: cells coloured by unit, SRAMs hatched along the south edge, pin groups named in cyan, M9 straps](doc/amc_layout.png)

`make signoff` from a clean checkout of commit 608d09e (release 1.6) rebuilt
the layout of the record run r52 exactly and passed the whole sign-off
command (run r54, **SIGNOFF PASS**, 30 checks passed), and `signoff run
signoff/amc.toml --release` on that layout gave **SIGNOFF PASS** with the
release bars (run r55, 30 checks passed, the others not applicable). The table gives the targets of the requirements against
the measured figures of that layout (record run r52), at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner for hold, with 5% on-chip
variation, extracted parasitics and the 10% derate on the SRAM views.
Testbench figures come from its run ``+test=workload`` on the testbench's own
stimulus.

| target (requirements) | measured, run r52 (commit 608d09e) | |
|---|---|---|
| core clock 909 ps, setup at SS | +26.8 ps worst slack (func) | met |
| hold at FF | +2.7 ps worst slack, both modes | met |
| APB at 200 MHz, asynchronous | crossings listed and bounded to 909 ps; no negative slack | met |
| port budgets (365, 410, 500 ps, APB 2.5 ns) | held by the sign-off timing of every mode and corner | met |
| port registers within 45 ps of the mean clock arrival | 11.5 ps at SS | met |
| merge index to first MV: at most 9 cycles, the same for every CU | 8 cycles for every CU | met |
| one 8x8 CU accepted every 8 cycles (independent CUs, steady state) | 6.49 cycles; with picture starts, where CUs wait for the first tiles, 7.68 | met |
| z-order 8x8 CUs naming the previous CU (plan: 16 cycles) | 17.59 cycles (30.32 in release 1.4), at the floor of 18 where A1 names the CU in flight; worst 25 in the workload run, growing with the naming CU's names of CUs with temporal selections (27 on the depchain run's chain, specification "Measured loop") | missed after three attempts, listed |
| about 50,000 cells (plan 100,000, size check at 1.5 times: 150,000) | 91,912 synthesized, 103,218 in the final layout | under the plan |
| SLVT at most 35% of cells | 15.3% after placement | met |
| outline about 1.6:1, long side north, 54% start, die at most 44,600 um2 | 265.5 x 167.7 um die (44,519 um2), 59.5% after placement (bar 60%), 61% after routing | met |
| signals on M1 to M7, power on M8 and M9 | routing check passed | met |
| static IR drop at most 2% per rail | VDD 0.45%, VSS 0.47% | met (estimate) |
| no register feeding the crossbar or lanes over 32 sinks after routing | none of 6,275 over 32 (`make fanout-report`) | met |
| power of the workload run below release 1.1 (47.96 mW) | 26.27 mW at TT (26.27 mW in release 1.5 on the same stimulus) | met (estimate) |
| DRC, LVS, equivalence, crossings | all pass | met |
| coverage and mutants | 99.91% of lines and 99.87% of branches; 26/30 and 18/20 mutants (runs r51 and r52), 28/30 and 19/20 with `--seed 2`, 27/30 and 18/20 with `--seed 3` (run r53), survivors listed | met, listed |
| placed netlist equal to the RTL, in CI | proved register by register, with no bound (`make equiv`, 682 s in CI, run r56) | met |
| hand-off views | LEF, Liberty SS/TT/FF committed in `views/` and held equal to the rebuilt ones | met |

Where a figure rests on the typical-only SRAM views (paths through the SRAMs,
power, IR drop) it is an estimate. The sign-off figures are kept in
`runs/signoff.csv`, which `signoff run signoff/amc.toml --record` writes, and
later runs are held within 2% of it. `runs/` explains each run that decided
something, and `doc/integration.rst` gives what a chip team needs to place
the block.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model (a SystemVerilog package) |
| `tb/`, `tests/` | the top-level testbench, its test inputs and the model's self-test |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, test plan and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

`tools/README.rst` names the tools, their versions and which one runs each
step.

## Building and testing

The project needs the machine's installed tools (see `tools/README.rst`), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

The test command is

    make -j 2 ci

which took 23 minutes 49 seconds in a run of `.ci/run` on a clean copy of
commit c2fdcbd on the project's 15-core machine with nothing beside it (run
r44), over the 20 minutes asked. The sign-off command's function checks set
the length (the testbench build 10 min, the mutants 13 min, on 8 cores), so
`make ci` now gives them 12 cores, and a run of `.ci/run` on a clean copy of
commit c9c3569, alone, then passed in 14 minutes 49 seconds (run r49). On a
clean copy of commit 2dd4869 (release 1.6) it passed in 17 minutes 8 seconds,
its first 5 minutes beside the end of the sign-off run r54 (run r56).

`make ci` runs the testbench, coverage and the mutant
check under the sign-off command, the testbench again in the project's
simulator with the checks of tag resolution bound in and the cycle account of
the dependent loop, with the runs that name CUs in flight again from a random
start at seed 2 (`make loop-check`), the latency report, the reference model's
self-test, the layout tables of the interface specification, the flow through
placement with the floorplan check, and the early sign-off of the placed
design, and the equivalence of the placed netlist with the RTL (`make equiv`,
see `tools/README.rst`).

`make` alone builds through placement, and `make gds` continues through scan
stitching, clock trees, routing, the post-route repair (`make post-route`) and
the GDS merge. `make views` writes the hand-off views (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the constraints) into `build/amc/views/` and
reads the LEF and Liberty back, and `make views-commit` copies the LEF and
Liberty into `views/`. `make reports` writes the clock, fanout and pin reports
into `build/amc/reports/`. `make signoff` runs the project's own checks
(floorplan check, fanout report, four-state reset simulation, scan shift
through every chain, loop check from the testbench's start and from random
starts at seeds 1 to 6, the comparison of both simulators
(`make sim-compare`), views and reports) and then the whole sign-off on that
layout. Results go to `build/`, which is best made a link to a folder outside
the checkout.

## Release 1.6

Release 1.6 changes two behaviours of the block and lays it out again.
Nothing else in the function changed.

- An affine selection whose CPMV bank has passed to a newer CTU (two CTU
  starts accepted after its CU) writes no record; its writeback beats are
  sent as usual (interface specification, "Ordering and shared resources",
  row "Selection record against a newer CTU's records"; specification, "CPMV
  memory").
- STATUS.idle, and with it the PIC_SIZE write, also waits for the block's
  port registers to be empty (interface specification, "Registers").

The testbench runs `ctu` and `wbstall` check both. The layout is a flow run
from synthesis with no ECO; global routing keeps no reserve on M4, and the
post-route repair aims hold at 2 ps.

`make signoff` from a clean checkout of commit 608d09e rebuilt the layout of
the record run r52 exactly and gave **SIGNOFF PASS** (run r54, 30 checks
passed), and `signoff run signoff/amc.toml --release` on that layout gave
**SIGNOFF PASS** with the release bars (run r55). The commits after 608d09e
change only the README, the run records, the pending list, the documents and
the layout picture.

| figure | release 1.5 | release 1.6 |
|---|---|---|
| dependent 8x8 interval, worst (workload run) | 17.59, 25 cycles | 17.59, 25 cycles |
| independent 8x8 interval, with picture starts | 6.49, 7.68 cycles | 6.49, 7.68 cycles |
| merge index to first MV | 8 cycles | 8 cycles |
| cells synthesized, final layout | 91,734, 103,296 | 91,912, 103,218 |
| cell area, utilization placed | 17,391.7 um2, 59.4% | 17,404 um2, 59.5% |
| setup SS, hold FF | +27.9 ps, +1.2 ps | +26.8 ps, +2.7 ps |
| port skew at SS, IR drop VDD/VSS | 12.6 ps, 0.64%/0.68% | 11.5 ps, 0.45%/0.47% |
| workload power at TT | 26.27 mW | 26.27 mW |
| coverage, lines and branches | 99.91%, 99.86% | 99.91%, 99.87% |
| mutants: default, `--seed 2`, `--seed 3` | 26/30 18/20, 28/30 19/20, 27/30 18/20 | the same, with the same survivors |

Release 1.5 figures are those of runs r45 and r46, release 1.6 figures those
of runs r51 to r53.

### Open items

- The dependent-CU loop misses the plan's 16 cycles after three attempts:
  17.59 cycles on the testbench's own stimulus, at its floor of 18 where A1
  names the CU in flight (A1's evaluation, the two centre passes of the
  subblock temporal candidate and the temporal unit's pass pipeline). Temporal
  names of earlier CUs add their evaluations, one every 3 to 4 cycles, so the
  worst interval grows with them (`signoff/pending`).
- Mutant survivors on the release RTL, the same mutants as on release 1.5 and
  read cycle by cycle in the test plan: 17, 22, 23, 30 and control 96, 106 of
  the default draw, 0, 23 and control 103 with `--seed 2`, and 11, 18, 22 and
  control 94, 102 with `--seed 3` (`signoff/pending`). 22 and control 106 act
  only on the loop's cycles, which the testbench does not pin (the loop check
  in CI fails on 22). Four are stimulus gaps whose cases have not yet been
  written, with mutant 27 of the release 1.4 third draw and the APB access
  cycles after `presetn`, which are printed, not checked.
- Coverage misses the default arm of the temporal unit's two-bit evaluation
  state, which no state reaches after a reset (99.91% of lines, 99.87% of
  branches).
- Bit-exactness rests on this team's reading of H.266 in the specification.
  It was not compared with a reference decoder.
- The SRAM views are typical only and have no layout, so SRAM timing, power
  and IR figures are estimates, and DRC and LVS see the SRAMs as their pins.
- A tag-store enable without its selection valid, and the reset terms of the
  sequencer's header valids, the lane gates, the crossbar's CU fields and
  the temporal stamp, each dropped alone, passed every run on the release 1.4
  RTL, since no port sequence shows them; they were not made again on later
  releases (`signoff/pending`).
- A descriptor that passes one cycle late (F1) is seen by the loop check in
  CI, not by the sign-off command's testbench runs or mutant check.
- `make equiv` reads the placed netlist, so faults of the later flow stages
  (as in runs r17 and r18) show only in the sign-off command's checks.
- Hold at FF leaves 2.7 ps at sign-off (`u_temporal.assembly_l1[13]` to
  `u_temporal.out_l1[13]`). The repairs aim just above the bar, and the
  post-route repair stage, not a margin, is what keeps the last endpoints
  there.
- Port paths keep their hold buffers, because the port budgets give every
  input a minimum delay of 0 from the mean clock arrival (integration
  notes, "Port budgets").

## Earlier releases

`doc/release_history.rst` describes releases 1.0 to 1.5, newest first: what
each changed, its figures against the release before with the runs that made
them, its sign-off verdicts and the items that it closed or left open.
