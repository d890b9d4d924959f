# Canmore-AMC

Canmore-AMC (`amc`) is the affine subblock merge candidate block of an 8K
H.266/VVC decoder pipe. For every coding unit in subblock merge mode it builds
the five-entry candidate list (subblock temporal, inherited and constructed
affine, zero) before the merge index is known, takes the index when it
arrives, and expands the chosen candidate into one motion vector per 4x4
subblock (or per 8x8 temporal subblock) for motion compensation. It is one flat
ASAP7 macro with eight SRAMs, clocked at 909 ps.

![Routed amc, M6 and M7 wiring over the SRAMs along the south edge](doc/amc_layout.png)

The routed layout of the frozen RTL passed the whole sign-off command in run
r04 (**SIGNOFF PASS**, 28 checks passed, the others not applicable), and the
project's own checks pass on it. A rebuild from a clean checkout of commit
9e8b84e through `make signoff` reproduced every figure of run r04 exactly and
passed the same 28 checks; its record check failed only because
`runs/signoff.csv` was committed after that commit, so the design counts as
signed off once a clean rebuild of the current commit confirms the verdict.
One figure of the plan is missed and stands in `signoff/pending`. The table gives the
targets of the requirements against the measured figures.

Figures come from sign-off run r04 on commit 3d423a3 (RTL of 71a0e4a), at the
slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with
5% on-chip variation, extracted parasitics and the 10% derate on the SRAM
views, which have a typical view only (so paths through them are estimates).

| target (requirements) | measured | |
|---|---|---|
| core clock 909 ps, setup at SS | +24.6 ps worst slack (func), +135 ps (shift) | met |
| hold at FF | +2.7 ps worst slack, both modes | met |
| APB at 200 MHz, asynchronous | crossings listed and bounded to 909 ps; no negative slack | met |
| port budgets (365, 410, 500 ps, APB 2.5 ns) | held by the sign-off timing of every mode and corner | met |
| port registers within 45 ps of the mean clock arrival | 8.3 ps at SS | met |
| merge index to first MV: at most 9 cycles, the same for every CU | 8 cycles for every CU (testbench, all runs) | met |
| one 8x8 CU accepted every 8 cycles | 7.67 cycles (testbench workload run) | met |
| z-order 8x8 CUs naming the previous CU (plan: 16 cycles) | 42.44 cycles | missed, listed |
| about 50,000 cells | 91,297 synthesized, 103,674 placed | over the estimate, under the 100,000 ceiling |
| SLVT at most 35% of cells | 9.96% | met |
| outline about 1.6:1, long side north, 54% start | core 261.2 x 163.4 um (1.60:1), 57.3% after routing | met |
| signals on M1 to M7, power on M8 and M9 | routing check passed | met |
| static IR drop at most 2% per rail | VDD 0.69%, VSS 0.64% | met (estimate) |
| no register feeding the crossbar or lanes over 32 sinks after routing | none of 6,559 over 32, the widest at 32 (`make fanout-report`) | met |
| DRC, LVS, equivalence, crossings, coverage, mutants | all pass; 100% lines and branches; 30/30 and 19/20 mutants | met |
| sign-off | SIGNOFF PASS in run r04 (frozen, antenna, rebuilt, levels, faults and record not applicable) | passed |

Where the sign-off command reads figures of the typical-only SRAM views (paths
through the SRAMs, power, IR drop) they are estimates. The figures of run r04
are kept in `runs/signoff.csv`, which `signoff run signoff/amc.toml --record`
writes; later runs are held within 2% of it. The records in `runs/` explain
each run that decided something.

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

    make ci

It runs the testbench, coverage and the mutant check under the sign-off command, the
reference model's self-test, the layout tables of the interface
specification, the flow through placement with the floorplan check, the
equivalence of the placed netlist with the RTL and the early sign-off of the
placed design. `make` alone builds through placement; `make gds` continues
through scan stitching, clock trees, routing and the GDS merge, and
`make signoff` runs the project's own checks (floorplan check, fanout report,
four-state reset simulation, scan shift through every chain) and then the
whole sign-off on that layout. Results go to `build/`, which is best made a
link to a folder outside the checkout.
