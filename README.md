# Canmore-AMC

Canmore-AMC (`amc`) is the affine subblock merge candidate block of an 8K
H.266/VVC decoder pipe. For every coding unit in subblock merge mode it builds
the five-entry candidate list (subblock temporal, inherited and constructed
affine, zero) before the merge index is known, takes the index when it
arrives, and expands the chosen candidate into one motion vector per 4x4
subblock (or per 8x8 temporal subblock) for motion compensation. It is one flat
ASAP7 macro with eight SRAMs, clocked at 909 ps.

![amc after routing: cells coloured by unit, SRAMs hatched along the south edge, pin groups named in cyan, M9 straps](doc/amc_layout.png)

`make signoff` from a clean checkout of commit 8e5e241 (release 1.4) rebuilt
the release 1.3 layout exactly and passed the whole sign-off command (run r42,
**SIGNOFF PASS**, 30 checks passed), and `signoff run signoff/amc.toml
--release` on that layout gave **SIGNOFF PASS** with the release bars (run
r41, 30 checks passed, the others not applicable). The table gives the
targets of the requirements against the measured figures of that layout
(runs r31, r33 and r41), at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner for hold, with 5% on-chip variation, extracted parasitics and
the 10% derate on the SRAM views. Testbench figures come from its run
``+test=workload`` on the testbench's own stimulus.

| target (requirements) | measured, runs r33 and r41 (commits 22f933b and 8e5e241) | |
|---|---|---|
| core clock 909 ps, setup at SS | +20.3 ps worst slack (func), +129.4 ps (shift) | met |
| hold at FF | +3.1 ps worst slack, both modes; 22.0 ps into SRAM inputs (floor 15 ps) | met |
| APB at 200 MHz, asynchronous | crossings listed and bounded to 909 ps; no negative slack | met |
| port budgets (365, 410, 500 ps, APB 2.5 ns) | held by the sign-off timing of every mode and corner | met |
| port registers within 45 ps of the mean clock arrival | 10.7 ps at SS | met |
| merge index to first MV: at most 9 cycles, the same for every CU | 8 cycles for every CU | met |
| one 8x8 CU accepted every 8 cycles (independent CUs, steady state) | 6.82 cycles (runs r37 and r41); 6.72 to 6.88 at seeds 1 to 6. With picture starts, where CUs wait for the first tiles: 7.90 (7.73 to 10.64 at seeds 1 to 6) | met |
| z-order 8x8 CUs naming the previous CU (plan: 16 cycles) | 30.32 cycles (runs r37 and r41; 29.98 on the earlier stimulus), below the pipe's share of 32 | missed, listed |
| about 50,000 cells (plan 100,000, size check at 1.5 times: 150,000) | 78,172 synthesized, 87,754 placed | under the plan |
| SLVT at most 35% of cells | 16.6% after placement | met |
| outline about 1.6:1, long side north, 54% start, die at most 44,600 um2 | 265.5 x 167.7 um die (44,519 um2), 53.8% after placement, 55.1% after routing | met |
| signals on M1 to M7, power on M8 and M9 | routing check passed | met |
| static IR drop at most 2% per rail | VDD 0.49%, VSS 0.60% | met (estimate) |
| no register feeding the crossbar or lanes over 32 sinks after routing | none of 6,277 over 32 (`make reports`) | met |
| power of the workload run below release 1.1 (47.96 mW) | 24.95 mW at TT (run r41; 24.43 mW on the earlier stimulus) | met (estimate) |
| DRC, LVS, equivalence, crossings | all pass | met |
| coverage and mutants | 100% of lines and branches; 29/30 and 19/20 mutants (run r41), 28/30 and 20/20 with `--seed 2`, 26/30 and 19/20 with `--seed 3` (run r40), survivors listed | met |
| placed netlist equal to the RTL, in CI | proved register by register and gate enable by gate enable, with no bound (`make equiv`, 448 s, run r32; 436 s in CI) | met |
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

which took 22 minutes 54 seconds in a run of `.ci/run` on a clean copy of
commit 8e5e241 on the project's 15-core machine, beside a sign-off run
(run r39). The mutant check is the longest part (1,372 s), and `make equiv`
runs beside it (435 s). `make ci` runs the testbench, coverage and the mutant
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

## Release 1.5

Release 1.5 is in progress. The dependent-CU loop, the interval from one
merge index handshake to the next when each 8x8 CU in z-order names the CU
before it by tag, is being reworked to bring it from 30.32 cycles towards the
16 of the plan. The figures of release 1.5 will follow its release runs, and
until then the target table gives those of release 1.4 with the runs that
made them.

### Open items

- The dependent-CU loop takes 30.32 cycles on the testbench's own stimulus
  (29.98 on the earlier one) against the plan's 16 (`signoff/pending`). Two
  attempts are recorded in run r05. The 22 cycles from a CU's descriptor
  through the builders, the list and the crossbar to its next index
  remain, and the path grows by two cycles where a job's centre pass waits
  (the held-job case).
- Bit-exactness rests on this team's reading of H.266 in the specification.
  It was not compared with a reference decoder.
- The SRAM views are typical only and have no layout, so SRAM timing, power
  and IR figures are estimates, and DRC and LVS see the SRAMs as their pins.
- Mutant survivors of the release 1.4 testbench, each read cycle by cycle in
  the test plan: 17 and 102 of the default draw, 0 and 30 with `--seed 2`,
  and 9, 18, 20, 27 and 102 with `--seed 3` (`signoff/pending`). The third
  draw's survivors were found after the testbench was frozen.
- A tag-store enable without `sel_valid`, and the reset terms of the
  sequencer's header valids, the lane gates, the crossbar's CU fields and
  the temporal stamp, each dropped alone, pass every run, since no port
  sequence shows them (`signoff/pending`).
- A descriptor that passes one cycle late (F1) is seen by the loop check in
  CI, not by the sign-off command's testbench runs or mutant check.
- `make equiv` reads the placed netlist, so faults of the later flow stages
  (as in runs r17 and r18) show only in the sign-off command's checks.
- Hold at FF leaves 3.1 ps at sign-off (a scan link between two free flops,
  `u_xbar.load_q[26]` to `u_seq.taken_q`) and 22.0 ps into SRAM inputs,
  whose timing rests on the typical-only views. The repairs aim just above
  the bar, and the post-route repair stage, not a margin, is what keeps the
  last endpoints there.
- Port paths keep 2,273 hold buffers, because the port budgets give every
  input a minimum delay of 0 from the mean clock arrival (integration
  notes, "Port budgets").

## Earlier releases

`doc/release_history.rst` describes releases 1.0 to 1.4, newest first: what
each changed, its figures against the release before with the runs that made
them, its sign-off verdicts and the items that it closed or left open.
