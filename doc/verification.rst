=====================
Canmore-AMC test plan
=====================

``amc`` is verified at its ports against a reference model, by one
self-checking top-level testbench that is written from the Canmore-AMC
specification and interface specification independently of the RTL. The
flow's own checks and the sign-off command cover the netlist and the layout.
The results quoted here come from sign-off run r06, which took the RTL and
testbench of commit ed6dfd4 through the whole flow to GDS, from run r09,
which rebuilt and signed off commit bb416f0 with the directed clip cases,
and from the runs of the testbench named in each place.

Release 1.5 reworked the dependent-CU loop in the RTL and kept the
testbench, its reference model and its case file of release 1.4. Its
figures come from run r44, continuous integration of commit c2fdcbd, and
from run r46, the second and third mutant draws on the same RTL. Where a
section describes a step of an earlier release that release 1.5 no longer
has, it says so.

Reference model
===============

The model is the SystemVerilog package ``amc_model_pkg`` (``model/``). It works
at the level of transactions and has no notion of cycles. Fed with the same
commands, indices, collocated picture and scale tables as the block, it
predicts the list contents of every CU and the MV and writeback beats in
order. It covers:

* the number formats and rounding, the affine model, the fallback flag and
  temporal scaling
* the inherited, constructed and temporal derivations, list order and zero
  fill
* expansion order, beat packing and the writeback beats
* the CPMV memory by bank and address, the stamps, and affine record writes
* tag resolution with kept selections, for affine and temporal selections
* the collocated picture as seen through the tiles of each CTU start
* the error flags.

The model does not cover the collocated requests or the registers, so the
testbench computes the expected tile requests and the register contents
itself. Cycle behaviour is not modelled either, and the testbench measures
latency, intervals and readiness itself.

Testbench
=========

The top is ``amc_tb`` (``tb/``). It instantiates the block once, with
behavioural models of the two SRAM macros, and selects a run with
``+test=NAME`` and ``+seed=N``. It observes the block at its ports only, since
the sign-off command's runs may not reach inside the design and every run
also runs on the flat synthesized and final netlists. Checks on internal
signals are bound in by the loop check alone, in the project's simulator.

The testbench draws its stimulus from its own generator and never from the
simulator's ``$urandom``. Each process that draws (the test thread, the
command and index drivers, the collocated request sink and responder, the MV
and writeback sinks, the APB master, the clock phases and the reset points)
has its own 64-bit xorshift stream, started from ``+seed`` (0 without it) and
the stream's number. The port drivers and monitors run as one process on the
clk edge in a fixed order, and the test thread resumes only after them, so
that no two processes share a time step in an order that a simulator picks.
pclk runs half a picosecond off the clk grid for the same reason. Each value
is drawn in a statement of its own, because simulators evaluate function
arguments in different orders. The mix of CU sizes, candidate kinds, stalls
and gaps is that of the earlier testbench, which drew the same distributions
from ``$urandom``.

``make sim-compare`` runs every bench run at the bench's own seed and at
seed 1 in the project's simulator and in Verilator, the simulator of the
sign-off command, with ``+port_trace``, which prints every port handshake by
cycle. ``tests/compare/compare_traces.py`` compares the traces, figures and
cycle counts run by run, and fails on the first difference or on a missing
or failed log (shown on a log with one changed line and on a missing one).
All 24 runs were equal on commit 987a385, and ``make signoff`` runs it.

======================  ==========================================================
Part                    Function
======================  ==========================================================
picture generator       CTU partitions with random splits, slice fields, merge
                        indices and a random collocated motion field
command source          sends CTU starts, merge CUs and affine records as early
                        as the interface allows, names CUs still in flight by
                        tag and others by record address or final motion
index source            offers each CU's merge index with random delay
collocated responder    checks each tile request against the tiles that the CTU
                        starts need, and answers with 128 beats from the
                        collocated field, with random gaps
MV and writeback sinks  drive ``mv_ready`` and ``wb_ready`` in patterns set by the
                        run, collect beats and rebuild the motion field
APB master              programs PIC_SIZE, tables and CTRL on pclk, keeps the
                        expected register contents, checks read data and
                        PSLVERR, and checks that both are low while PREADY is
                        low
reset driver            applies ``rst_n`` and ``presetn`` for 40 ns at any
                        cycle, alone or together, and resets the stream sources
                        and sinks with ``rst_n``
scoreboard              compares each MV and writeback beat with the model
monitors                count the figures below, check the handshake rules and
                        the fixed latency, and check that no handshake output
                        is high while ``rst_n`` is low
watchdog                ends a run that makes no progress, as a failure
======================  ==========================================================

The command source also resolves the neighbours from the decoded motion
field, so the stream is one a decoder could send. A run ends with
``BENCH PASS`` only when all checks passed and all expected beats arrived.
Figures are printed as ``FIGURE name value``, and the sign-off command
records them as ``bench_name``. Each run must finish within 40 seconds.
Every wait in the testbench is for a condition that cannot already have
passed. The collocated responder judges no request before the first reset,
because a block that starts from a random state can raise ``colreq_valid``.

Runs
====

The runs are named by their plusargs. The last column gives the result in
run r04, and for ``+test=clips``, which came later, in run r09. Every run
also passed on the release 1.5 RTL in run r44.

.. list-table::
   :header-rows: 1
   :widths: 13 45 17 13 12

   * - Run
     - Intent
     - Figures
     - Covers
     - Result
   * - ``+test=workload``
     - Sustained mixed traffic with outputs always ready: streams of 8x8 CUs
       with final neighbours, z-order chains, large affine and temporal CUs,
       affine records, B and P slices. Gives the activity for power.
     - ``cu8_interval_cycles``,
       ``cu8_interval_picture_start_cycles``,
       ``dep_cu8_interval_cycles``, ``index_to_mv_cycles``
     - R1, R3
     - pass
   * - ``+test=stalls``
     - Random gaps on all input streams and random ``mv_ready``,
       ``wb_ready`` and ``colreq_ready``, in B and P slices, with backward
       prediction off, with slice fields and table bank changing from CU to
       CU, and with one slice per CTU, B and P in turn, where neighbours in
       another slice are unavailable.
     - ``index_to_mv_cycles``
     - S1
     - pass
   * - ``+test=depchain``
     - z-order 8x8 chains named by tag, commands sent before the previous
       index, neighbours named after their MVs passed the lanes with
       ``mv_ready`` low, named CUs that select the temporal candidate, and
       chains under back-pressure. The review's cases F1, F2, F6 and F14,
       the held-job case that grows the path from descriptor to next index,
       and a temporal error at A0 after A1 has resolved (see "Dependent
       loop, limits and latency").
     - ``index_to_mv_cycles``
     - R1, S1, S6
     - pass
   * - ``+test=ctu``
     - A CTU start in the cycle after the last CU's index, with an affine CU
       of the right column inherited by the next CTU, a 64x64 temporal CU
       still expanding at the next CTU start, and a CU waiting for its index
       while the next CTU's first CU needs the new tile for CP4. A merge CU
       whose index comes after two more CTU starts and an affine record of
       the newest CTU at its address, then a CU of that CTU that names the
       record in the memory and must take its left inherited entry from it
       (on the release 1.5 RTL the late selection overwrote the record).
     - ``index_to_mv_cycles``
     - R2, S2
     - pass
   * - ``+test=fallback``
     - Entries on each side of the 165 and 225 thresholds, in one list and in
       both, four- and six-parameter, from a case file, among them
       bi-predicted entries with ``dhx = dvy`` of 1528 and 1536, where only the
       225 test decides. The check case of the specification, MVs that clip
       at 18 bits, and the latency of affine and temporal selections.
     - ``index_to_mv_cycles``
     - R3
     - pass
   * - ``+test=wbstall``
     - ``wb_ready`` low for 40 cycles across three selections with
       ``mv_ready`` high. Each record once and in order, and a constant
       latency. Two writeback beats held in the writeback port register by
       ``wb_ready`` low: STATUS.idle reads 0 and a PIC_SIZE write ends with
       PSLVERR and no effect (on the release 1.5 RTL STATUS read 1 and the
       write was performed).
     - ``index_to_mv_cycles``
     - R4
     - pass
   * - ``+test=tiles``
     - A core reset followed by CTU 0 with a temporal CU whose index must be
       taken within 800 cycles. A picture two tiles wide with a rightward
       shift in the left tile's right column. A 32x32 temporal CU whose
       expansion reads wait for tile columns still being written. Two
       128x128 temporal CUs followed by 8x8 CUs, and a CTU of 128x64
       temporal CUs, counting expansion and idle cycles. A 64x64 temporal CU
       that reads its own and the right tile from buffers of two
       generations at one subblock per cycle.
     - ``tile_fill_cycles``, ``lane_idle_cycles``, ``index_to_mv_cycles``
     - R5, R8, S2
     - pass
   * - ``+test=apbreset``
     - Odd and even numbers of accesses, then each reset alone at 40 ns, with
       all registers read back in the first access after release. Each reset
       alone in every clk and pclk cycle of an APB read and of a write, with
       all registers read back after the trials. Both resets together, with
       ``rst_n`` released from 16 clk cycles before ``presetn`` to 12 after
       it, each with a read and a write whose access phase begins while the
       APB domain is still in reset, at clk to pclk offsets that the
       testbench sets, and four placements of the core's clk edge half a
       picosecond from pclk edges 0 and 1 (see "Surviving mutants").
     -
     - R6, S3
     - pass
   * - ``+test=resets``
     - Each reset alone and both together at 40 ns, in mid-traffic: during a
       tile response, inside a merge CU command, during expansion and
       writeback, and an APB reset while the core runs. Each reset alone
       again with every gate group that holds a reset value closed and its
       load term low for the whole reset (see "Resets"). Commands and
       accesses start in the first cycle after each reset ends. Then each
       reset alone and both together in every clk cycle from the first
       command beat of a CU that names the CU before it by tag to that CU's
       last MV beat (32 to 34 cycles, F4). ``+segment=gates`` runs the gated
       cases alone and ``+segment=pairs`` the F4 sweep alone. The sign-off
       runs use neither.
     - ``index_to_mv_cycles``
     - S3, S4
     - pass
   * - ``+test=edges``
     - Picture right and bottom edges that are not CTU multiples, every CU
       size from 8 to 128 each way, ``max_cand`` 1 to 5, SbCol clipping by
       large shifts, CP4 at the CTU row and picture edges, saturating MVs and
       scale factors, temporal CUs whose intra subblocks take the centre
       motion alone, and a factor of 128 against odd MVs, which gives
       products exactly half-way between two results.
     - ``index_to_mv_cycles``
     -
     - pass
   * - ``+test=errors``
     - Each row of "Errors" in the interface specification: malformed
       commands, out-of-range fields and indices, broken tag names, all error
       flags at once, unmapped and misaligned addresses, unlisted bits,
       writes to STATUS, commands while CTRL.enable is 0, table writes to a
       busy bank and PIC_SIZE writes while busy.
     - ``index_to_mv_cycles``
     - S5
     - pass
   * - ``+test=clips``
     - MVs and CPMVs at and beyond -131072 and 131071 through every clip,
       first in chains of extreme motion and then in directed cases that
       pass each copy of each clip on each side (see "Dependent loop,
       limits and latency").
     - ``index_to_mv_cycles``
     -
     - pass

Earlier runs of ``+test=errors`` and ``+test=resets`` failed on two design
faults. A PIC_SIZE write was accepted while a list was still being built,
and the latency was 9 cycles after an ``mv_ready`` stall. Both were fixed, in
commits 12a9c0d and 241a82b.

A seed sweep of the testbench of run r04, which is not among the recorded
runs, passed all 132 of its runs. It ran each of the eleven runs with seeds
1 to 6, drawn as the sign-off command draws them, from an all-ones start and
from a random start.

Resets
======

Every reset in the testbench is held for the minimum length of 40 ns and is
asserted and released at a random point of the clock cycle. The stream
sources and sinks drop their state with ``rst_n``, as the interface
specification requires of the environment. A monitor in every run fails a
transfer, or a handshake output that is high, while ``rst_n`` is low.

.. list-table:: Reset clauses
   :header-rows: 1
   :widths: 30 52 18

   * - Clause
     - Run and case
     - Result
   * - ``rst_n`` alone clears the core, and the APB domain keeps running
       and refuses core-register accesses while it sees the core reset
     - ``+test=resets``: during a tile response, inside a merge CU command,
       during expansion and writeback, and with the gates closed (a read
       that starts in reset is refused in access cycle 2).
       ``+test=apbreset``: after odd and even numbers of accesses, every
       register read back
     - pass, run r39
   * - ``presetn`` alone clears the APB domain and drops a transfer in
       progress, and the core keeps every register, table and list
     - ``+test=resets``: reads polled during traffic, and with the gates
       closed and the core held. ``+test=apbreset``
     - pass, run r39
   * - Both resets together clear both domains
     - ``+test=resets``: in mid-traffic with an APB write in its access
       phase, every register read back. ``+test=apbreset``: ``rst_n``
       released from 16 clk cycles before ``presetn`` to 12 after it
     - pass, run r39
   * - In mid-traffic, every gate group with a reset closed when the reset
       starts and its load term low for the whole reset
     - ``+test=resets`` (``+segment=gates`` alone), see "Gated reset cases"
     - pass, run r39
   * - No transfer while the logic behind a port is in reset, handshake
       outputs low from the assertion of ``rst_n``
     - monitor in every run, for each reset of ``+test=resets``,
       ``+test=apbreset`` and ``+test=tiles``
     - pass, run r39
   * - First access after each reset
     - ``+test=resets``: after each gated reset, the command, merge index,
       MV, writeback and collocated request ports in the first clk cycle
       and the APB master in the first pclk cycle, and the first CU after
       ``rst_n`` against the model with its latency of exactly 8 cycles. In
       the F4 sweep, the command port and the APB master.
       ``+test=apbreset``: every register read back
     - pass, run r39
   * - Core-register accesses refused for up to 2 clk and 3 pclk cycles
       after ``rst_n`` rises
     - ``+test=apbreset`` release trials. ``+test=resets``: the reads after
       the gated reset complete in access cycle 2 when refused and in cycle
       5 or 6 when decided in the core
     - pass, run r39
   * - A transfer in its access phase after ``presetn`` rises is held until
       the APB domain runs
     - ``+test=apbreset`` release trials. ``+test=resets``: the first access
       after the gated ``presetn`` completes with PIC_SIZE (access cycle 6
       at seeds 1 to 6)
     - pass, run r39
   * - Minimum length, 8 pclk cycles (40 ns), alone and together
     - every reset of the testbench is held 40 ns. The gated ``rst_n`` is
       released after its refused read if that read runs past 40 ns, which
       did not happen at seeds 1 to 6
     - pass, run r39
   * - Random start state
     - gate-level runs of the sign-off command on the synthesized and final
       netlists from three random starts and from all ones (run r39).
       ``make loop-check`` from random starts at seeds 1 to 6 (run r39), and
       at seed 2 in continuous integration
     - pass, run r39
   * - Each cycle of a transfer between clocks
     - ``+test=apbreset``: each reset alone in every clk and pclk cycle of
       an APB read and of a write, and the release trials at clk to pclk
       offsets set by the testbench
     - pass, run r39
   * - Each reset in every cycle of a named pair (F4)
     - ``+test=resets`` (``+segment=pairs`` alone)
     - pass, run r39

The results in the table are those of the release 1.4 RTL. On the release
1.5 RTL, ``+test=resets``, ``+test=apbreset`` and ``+test=tiles`` passed in
run r44, and every run passed the loop check from random starts at seeds 1
to 6 outside the recorded runs. The gate-level runs from random starts were
last made on the RTL of commit 732a3d8 (run r43, 24 of 24 items), before
the overlapped temporal evaluations. The copies with one reset fault each,
in this section, were made on the release 1.3 and 1.4 RTL and have not been
made again for release 1.5.

Gated reset cases
-----------------

A flop behind a clock gate takes its reset value only while its gate is
open, so each gate of a group with a reset has the reset ORed into its
enable. If the gate is closed when the reset starts but its load term rises
during the reset, the gate opens and the flops take their reset values
through the data path, which hides a missing reset term. Each gated case
therefore holds the load term of every such group low for the whole reset.

Before each reset the case builds this state:

* A 64x64 temporal CU is in mid-expansion with ``mv_ready`` low, so the
  output buffer is full and the sequencer does not issue. After the first
  reset edge the collocated word queue is empty, so ``issue`` stays low
  although the output buffer's reset raises ``pipe_en``.
* An odd number of merge CUs has been built since the last core reset, so
  the list's write slot is 1. Two CUs wait in the full slots for their
  indices, so the builder stays idle.
* A merge CU command is cut after two beats, the right tile is still
  arriving, the table bank holds CUs in flight, and PIC_SIZE, CTRL and
  eight entries of each list are nonzero.

A probe of internal signals, outside the recorded runs and the repository,
showed the sequencer's ``issue`` and the list's ``active`` low in all 44
cycles of the reset at seeds 1 to 6. After ``rst_n`` alone, every stream
source offers and every sink is ready in the first clk cycle after release,
while the block neither offers nor accepts, and the APB master starts in the
first pclk cycle. PIC_SIZE, CTRL, ERROR and the bank's entries read 0,
STATUS reads idle, and a PIC_SIZE write and table writes to the bank that
was busy are accepted. A new picture then runs against the model.

After ``presetn`` alone, the held traffic moves neither during the reset
nor until its stalls are released, and then completes against the model
with the tables and PIC_SIZE unchanged. The cycle of the first access after
``presetn`` is printed, not judged, since the specification gives no exact
cycle for it.

.. list-table:: Gate groups with a reset term
   :header-rows: 1
   :widths: 22 26 30 22

   * - Group
     - Load term during the reset
     - Shown at the ports by
     - Copy without the reset term
   * - ``u_seq`` issue state (``u_state_gate``)
     - ``issue`` low
     - STATUS not idle, MV beats of the old CU
     - fails
   * - ``u_list`` build state
     - ``active`` low
     - no merge index taken after the reset
     - fails
   * - ``u_regs`` PIC_SIZE, busy counts, table entries
     - no bridge write, CU accept or CU done
     - read back, STATUS, writes to the bank
     - fails, each of the three
   * - ``u_xbar`` CU fields
     - ``load_q`` low
     - not shown: the next selection reloads them before use
     - passes
   * - ``u_temporal`` stamp
     - ``ctu_take`` low
     - not shown: the first command after a reset is a CTU start
     - passes
   * - ``u_temporal`` generations and column counts
     - no tile decision or fill
     - not shown by the gated case
     - passes it, fails the tile-response case
   * - ``u_seq`` header valids, lane pipeline
     - ``pipe_en`` rises at the first reset edge
     - not shown: a reset of two cycles or more clears them through the
       data path
     - passes

The F4 sweep
------------

After each core reset of the sweep, the pair that resumes traffic takes the
tags of the pair that the reset cut, and a CU below its second CU names both
by tag, so a selection count that the reset left pending holds that CU back.
Before this, the resuming pair took tags that no cut pair held, and every
trial ended in a reset, so the stall was never seen.

.. list-table:: Copies of the RTL with one reset fault each
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First failure (Verilator, testbench's own start)
   * - ``~rst_n`` taken out of the ``u_seq.u_state_gate`` enable
     - in ``+test=resets``: ``rst_n alone with the gates closed: register
       004 reads 00000000, expected 00000001`` (STATUS), then ``MV beat of
       a CU whose index was not taken``. The testbench of release 1.3
       passed this copy
   * - ``~rst_n`` taken out of the ``u_list`` build gate enable
     - no progress after the core reset during expansion and writeback,
       and in the gated case alone (``+segment=gates``)
   * - pending counts of tag resolution not cleared by ``rst_n``
     - with ``+segment=pairs``, ``rst_n alone in cycle 3 of a named pair:
       not reached in 4000 cycles``. Before the tag reuse the sweep alone
       passed this copy at the ports, and only the loop check caught it

The copies of the PIC_SIZE, busy count and table entry reset terms fail in
the project's simulator (``PIC_SIZE reads 01000180``, ``register 004 reads
00000003``, ``register 100 reads 00005fbc``), and so does a copy that lets a
refused access wait (``access refused in reset completed in access cycle 3,
not 2``), which shows the new access-cycle check failing.

Figures
=======

The release 1.5 column comes from the workload and tiles runs of run r44,
which ran continuous integration on commit c2fdcbd. The release 1.4 column
is the measurement of runs r37 and r39 on the same stimulus.

.. list-table::
   :header-rows: 1
   :widths: 20 38 12 15 15

   * - Figure
     - Definition
     - Target
     - Release 1.5 (run r44)
     - Release 1.4 (runs r37, r39)
   * - ``cu8_interval_cycles``
     - mean gap, in clk cycles, between the last-beat acceptances of
       consecutive independent 8x8 merge CU commands in steady state:
       ``mv_ready`` high and both tiles of the picture written before the
       first command (256 CUs in the four 64x64 blocks of the second CTU of
       a 256x128 B picture)
     - at most 8
     - 6.49 (255 gaps)
     - 6.82 (6.84 on the earlier stimulus, run r11)
   * - ``cu8_interval_picture_start_cycles``
     - the same gap over the other independent 8x8 CUs of the workload run,
       with the first CTU of each picture and its waits for the first tiles
     - none
     - 7.68 (63 gaps)
     - 7.90 (7.67 on the earlier stimulus, run r11)
   * - ``dep_cu8_interval_cycles``
     - mean gap between the index handshakes of consecutive CUs of a z-order
       chain named by tag
     - 16 (plan)
     - 17.59 (63 gaps), missed
     - 30.32 (29.98 on the earlier stimulus)
   * - ``dep_cu8_interval_worst_cycles``
     - largest of those gaps
     - none
     - 25
     - 44, as on the earlier stimulus
   * - ``index_to_mv_cycles``
     - largest count of clk edges from an index handshake to the CU's first
       MV beat with ``mv_ready`` high. The testbench fails on any count other
       than 8.
     - 8 (at most 9)
     - 8 in each run that takes indices
     - 8
   * - ``tile_fill_cycles``
     - mean gap from a tile request's acceptance to its 128th response beat
     - none
     - 453.5 (``+test=tiles``)
     - 421 (414 on the earlier stimulus)
   * - ``lane_idle_cycles``
     - output cycles without a beat from the first of two 128x128 temporal
       CUs to the last of the 64 8x8 CUs behind them
     - none
     - 312 (``+test=tiles``)
     - 321 (344 on the earlier stimulus)

The testbench prints the two intervals but does not fail on them. The
sign-off command judges ``cu8_interval_cycles`` and ``index_to_mv_cycles``
against their targets, and both passed in run r06 and in run r44. In run
r06, ``+test=depchain`` printed a dependent interval of 30.40 cycles over 63
CUs as a message, not as a figure.

The independent 8x8 interval with picture starts depends on the seed. At
a picture start the two tiles of the first CTU arrive at one beat every two
cycles, and a CU whose SbCol point lies in a column not yet written waits
for it. The shift of that point comes from the random motion of A1. The
steady figure, which the target is judged on, met 8 cycles at every seed.
The workload run of the release 1.5 RTL (commit c2fdcbd) gave these at the
bench's seed (run r44) and at seeds 1 to 6, run in the project's simulator
from its four-state start outside the recorded runs:

====  ==============  ===========================  ============================  =========  ===============
Seed  Steady, cycles  With picture starts, cycles  Steady intervals              Dependent  Dependent worst
====  ==============  ===========================  ============================  =========  ===============
none  6.49            7.68                         4 x4, 6 x124, 7 x120, 8 x7    17.59      25
1     6.25            7.67                         4 x4, 6 x180, 7 x71           17.86      29
2     6.33            10.16                        4 x4, 6 x158, 7 x93           17.21      23
3     6.35            10.09                        4 x4, 6 x161, 7 x83, 8 x7     16.71      23
4     6.53            9.62                         4 x4, 6 x113, 7 x132, 8 x6    18.16      29
5     6.24            9.14                         4 x4, 6 x183, 7 x68           17.21      29
6     6.65            9.31                         4 x4, 6 x87, 7 x153, 8 x11    17.16      25
====  ==============  ===========================  ============================  =========  ===============

The same run on the release 1.4 RTL, on the testbench's own generator
(commit 987a385), gave these in the project's simulator, whose traces equal
Verilator's at the bench's seed and at seed 1 (``make sim-compare``):

====  ==============  ===========================  ===================  =============  ==============
Seed  Steady, cycles  With picture starts, cycles  Steady intervals     Dependent      Dependent worst
====  ==============  ===========================  ===================  =============  ==============
none  6.82            7.90                         4 x3, 6 x36, 7 x216  30.32          44
1     6.72            7.73                         4 x3, 6 x62, 7 x190  30.41          53
2     6.75            10.33                        4 x3, 6 x54, 7 x198  29.63          44
3     6.78            10.64                        4 x3, 6 x47, 7 x205  28.90          44
4     6.84            10.11                        4 x3, 6 x33, 7 x219  31.37          55
5     6.72            9.38                         4 x3, 6 x63, 7 x189  29.52          53
6     6.88            9.61                         4 x3, 6 x22, 7 x230  29.70          44
====  ==============  ===========================  ===================  =============  ==============

On the earlier testbench, which drew from ``$urandom``, the Verilator build
of run r11 gave these at seeds 1 to 6 (commit a31a84d); every interval over
8 cycles ended while the first two tiles were arriving, by the 144th of
their 256 beats:

====  ==============  ===========================  ===================
Seed  Steady, cycles  With picture starts, cycles  Steady intervals
====  ==============  ===========================  ===================
none  6.84            7.67                         4 x3, 6 x33, 7 x219
1     6.74            7.67                         4 x3, 6 x58, 7 x194
2     6.68            11.03                        4 x3, 6 x73, 7 x179
3     6.79            10.00                        4 x3, 6 x45, 7 x207
4     6.81            7.83                         4 x3, 6 x40, 7 x212
5     6.80            7.56                         4 x3, 6 x43, 7 x209
6     6.75            7.48                         4 x3, 6 x55, 7 x197
====  ==============  ===========================  ===================

Dependent loop, limits and latency
==================================

``+test=depchain`` names a CU still in flight at A0, A1, B0, B1 and B2 while
that CU selects an inherited, a constructed, a temporal and a zero candidate
(two of each in run r06), runs z-order chains of 4, 16 and 64 CUs with
``mv_ready`` low half the time, names a temporal selection at a position it
does not contain after two of its positions have resolved, and sends CUs
along a CTU's top row whose slices flip ``col_from_l0`` while the temporal
unit is busy.

The run then builds the cases of the design review that no run had covered:

* Columns of seven 8x8 CUs stand beside an 8x64 temporal selection, and each
  CU names it at A0, A1, A2 and B2 and the CU above at B1 and B3, so that a
  temporal name of the next CU is evaluated while its predecessor is still
  in the builders (F14).
* The CU in flight is named by the next CU at one position alone (A0, A1,
  A2, B0, B1, B2 or B3, and the inherited source at the inherited
  positions), once with an affine and once with a temporal selection, while
  every other neighbour carries final motion. The naming command is taken
  before the named CU's index in every pair (F1).
* A bi-predicted 16x16 CU whose L0 falls back to the centre MV and whose L1
  does not, and the reverse, is named at A1 (four parameters) and B1 (six
  parameters) by a CU that selects Const1 and so takes that corner from the
  named CU in both lists (F2).
* A CU takes tag 5 and its index is held across a CTU start. A CU that
  names tag 5 then breaks at once, and ERROR reads 4 (tag) with the index
  still held. A later CU takes tag 5 again, and a fourth CU names it at A1
  together with the breaking CU at B1 (F6).
* A CU P, in flight when the naming CU N arrives, is named at A1, and a
  temporal selection T that does not contain N's A0 point is named at A0.
  T's index is offered 40 cycles after P's, so A1 holds P's motion before
  the temporal error at A0 is found. N selects SbCol, whose motion shift is
  A1's L0 MV (``col_ref_idx_l0`` 0) or its L1 MV (``col_ref_idx_l0`` 1 and
  ``no_backward_pred`` set), or Const1, whose CP3 is A1. P selects Const1
  with one MV per list and reference index 0 in three of the six cases, and
  its temporal candidate in the other three. Every case checks that P's
  index is taken after N's command (mutant 95).

Each case checks every MV and writeback beat against the model. Copies of
the RTL of their time with one fault each (kept outside the repository,
testbenches of commits ae6ac9f and 7711818) gave:

===============================================  =========================================================
Fault                                            First failure
===============================================  =========================================================
descriptor passes one cycle after its last       ``make loop-check``: descriptor valid 0, expected 1 (the
result (F1)                                      testbench runs pass, since the ports do not show it)
L0 fallback flag used for both lists (F2)        writeback beat mismatch (also four other runs, through
                                                 random stimulus)
name kept across the CTU start (F6)              ERROR with P's index held reads 0, expected 4 (this case
                                                 alone)
name resolved on the first selection of its      writeback beat mismatch, cpmv2 of N2 taken from the
tag (F6)                                         earlier CU (this case alone)
evaluation of a temporal name with the next      no progress in the temporal-hold chain
generation (F14)
``midx_ready`` not held low by the core reset    merge index accepted while rst_n is low (the reset sweep
(F4)                                             over a named pair alone)
===============================================  =========================================================

On the release 1.4 RTL the F14 chain itself showed no growth of the path
from descriptor to next index (22 cycles for each of its 28 indices), and
the held-job case, described with the loop check below, provoked it. On the
release 1.5 RTL the chain's 28 indices follow their descriptors by 7 cycles
at most of them (mean 7.14, worst 11, run r44), because CP4 is ready before
the descriptor passes.

Two weaknesses of these cases are known. A copy in which the pending counts
of tag resolution are not cleared by ``rst_n`` fails earlier segments of
``+test=resets`` before the F4 sweep starts, so no fault of a named pair's
state has been shown to fail the sweep alone. The evaluation of a temporal
name with the current stamp instead of the CU's own is equivalent to the
design, because the command queue keeps a merge CU at its head until its
descriptor passes, so a CTU start cannot move the stamp during an
evaluation and no chain can show it.

``+test=clips`` drives motion at and beyond -131072 and 131071 through every
clip. Its first part runs chains of extreme motion named by tag, a model
inherited from the row above whose rotation passes the limits inside the CU,
and Const6 from final corners that pass the limits. Each of the twelve
saturated values, changed by one in its function (so in every copy at once),
fails the run. Its directed part then passes each clip on each side, in
every list, component and lane in which the RTL has its own copy:

=======================================  =============================================
Clip                                     Directed case
=======================================  =============================================
neighbour evaluator (``amc_nbr``)        a bi-predicted six-parameter 32x32 CU whose
                                         model passes the limits just outside it is
                                         named at B2 by a CU in flight, which selects
                                         Const6 with that motion as CPMV 0
inherited projection, left and above     CUs right of and below that CU select its
(``amc_inherit``)                        inherited candidate, whose corners all lie
                                         past the limits
Const2, Const3 and Const4                six CUs with CP4 at the limits select each
(``amc_construct``)                      combination, with corners that push the sum
                                         past them
Const6 (``amc_construct``)               final B2 and A1 whose rotation passes the
                                         limits in both components
temporal scaling (``amc_temporal``)      collocated words at the limits with factors
                                         4095 and -4096, as CP4 and as the centre
                                         motion of a SbCol selection
lanes, affine and scaled                 Const5 rotations and the CUs above, whose
(``amc_lane``)                           subblocks pass the limits in both lanes, and
                                         a SbCol selection scaled past them
collocated position (``amc_temporal``)   motion shifts of -131072 and 131071 that move
                                         the SbCol point before the CTU and past its
                                         reach of 131 samples
=======================================  =============================================

Every case is built with both sign patterns. The run computes the unclipped
value at each of the 37 clips from the reference model's selections and fails
unless all 74 sides were passed, and each CU must select the planned entry,
so that the clipped value reaches the writeback or MV port. A copy of the RTL
in which only the L1 y copy of the neighbour evaluator's clip returns
-131071 for its lower limit fails the run (``writeback beat mismatch``), while
the testbench before the directed part passes it. That run was made in the
project's simulator build of ``make loop-check``, outside the recorded runs.

The table names the clips of the release 1.4 RTL. In release 1.5 an
inherited source named by tag is projected by the neighbour unit's
evaluator, which rounds and clips the three corners of both lists with
copies of its own, and a source in memory keeps the clip of
``amc_inherit``. Whether the directed cases still pass each of the
evaluator's new copies on each side has not been checked, because the 37
clips and 74 sides are those of the testbench, which is frozen.

``make loop-check`` runs every testbench run in the project's simulator
with ``tb/amc_trace.sv`` bound in, one simulator call a run. Each run is
made once from the testbench's own start with ``+trace`` and once from a
random start state of the block at each of the seeds 1 to 6. The seed is
given both to the simulator's random start and to the testbench as
``+seed``, so the stimulus changes with the start state. The checks of tag
resolution start when ``rst_n`` rises after its first fall, because a
random start state can hold any value in the core until then. Every later
reset clears them while ``core_rst_n`` is low, and the first cycle with
``core_rst_n`` high is judged. A run fails on a non-zero exit, a log without
``BENCH PASS`` or a time over 300 s. Every run is made before the target
fails, and it then lists each failed run with its seed.

The checks follow the steps of release 1.5. A selection reaches tag
resolution three cycles after its index, no selection arrives for a tag with
none pending, a temporal evaluation request holds until taken, two results
never land on one position in a cycle, and a record named by tag is written
by the time its name resolves. Each of these failed on a mutated design (run
r05). A CU with names passes to the builders in exactly the cycle in which
its last result lands, and no name resolves while an earlier CU of its tag
is unselected. An evaluated field lands four cycles after its issue, and a
temporal field lands in the cycle of its answer (``tev_answer``). The
temporal unit answers up to two evaluations in the order in which it took
them, so a second temporal field can be issued before the first is
answered. For the review cases the check takes the broken name one cycle
after its arrival and the reused tag resolved on its last selection. It
expects the descriptor of an affine name 3 cycles after the selection plus
one cycle for each evaluation of the named CU, because an inherited field
that names the CU in flight is now evaluated beside the neighbour field. In
run r44 the seven affine review cases passed their descriptors 4 or 5 cycles
after the selection, and the seven temporal ones 9 cycles after it.

Continuous integration runs the loop check from the testbench's start and,
at seed 2, from a random start on the ten runs that name a CU in flight by
tag (every run but ``wbstall`` and ``apbreset``). The target fails when one
of these ten passes no descriptor with names, which a list with ``wbstall``
added showed. ``make signoff`` runs all of it through ``make
latency-report``. Outside the recorded runs, on the release 1.5 RTL (commit
c2fdcbd), all 84 runs passed in 46 s: the twelve from the testbench's start
and the twelve at each of the seeds 1 to 6. On the release 1.4 RTL the whole
loop check took 57 s and the part that continuous integration runs 17 s.

The copies of the release 1.5 RTL in the next table were run through the
loop check outside the recorded runs, the first with all 84 runs and the
others with the twenty that continuous integration runs. The first is the
one-cycle-late descriptor of the review case F1, with ``d_valid`` added to
``busy``. The next four break the overlapped temporal evaluations, and the
last is the same as mutant 22 of the default draw (see "Survivors of
release 1.5").

.. list-table:: Copies of the release 1.5 RTL in the loop check
   :header-rows: 1
   :widths: 35 65

   * - Copy of the RTL
     - Loop check
   * - descriptor passes one cycle after its last evaluation result (F1)
     - fails 69 of the 84 runs, the ten that name CUs from the testbench's
       start and at each of the seeds 1 to 6 except ``errors`` at seed 6.
       As continuous integration runs it, all ten from the start and the
       same ten at seed 2 fail (``tag resolution: descriptor valid 0,
       expected 1: 8 of 8 results, the last landing in cycle 1438`` in
       ``workload``)
   * - ``busy`` reads ``wait_valid``, so the descriptor passes one cycle
       after a temporal answer
     - fails all twenty runs that continuous integration runs, the ten that
       name CUs from the testbench's start and the same ten at seed 2
       (``descriptor valid 0, expected 1: 2 of 2 results, the last landing
       in cycle 1274`` in ``workload``)
   * - ``busy`` ignores the fields waiting for their answers
     - fails the same twenty (``descriptor valid 1, expected 0: 1 of 2
       results, the last landing in cycle 1266`` in ``workload``)
   * - the answer written to the position of an evaluator result that lands
       in the same cycle
     - fails eighteen of them, all but ``errors`` (``two results were
       written to one neighbour position in one cycle``)
   * - the request's point moves to another position while it waits to be
       taken
     - fails the same twenty (``a temporal evaluation request changed before
       it was taken``)
   * - ``wait_open`` equal to ``wait_valid`` (mutant 22)
     - fails the same twenty, with the same first failure as the copy that
       reads ``wait_valid``

On the release 1.4 RTL the F1 copy failed the same ten runs from the
testbench's start and at seed 2 (``2 of 2 results, the last landing in cycle
1293``), and a copy with ``~rst_n`` taken out of the enable of
``u_seq.u_state_gate`` passed every run from the testbench's start, failed
all twelve runs at seeds 2 and 3 and eleven at seed 5 (all but
``apbreset``), and passed seeds 1, 4 and 6 (``APB write of 01000200 to 008
refused``). The testbench runs of the sign-off command pass all these
copies, because none shows at the ports from the testbench's start.

``tests/loop/loop_account.py`` reads the trace of the z-order chain of 64
CUs in ``+test=depchain``. For each dependent index it gives the interval
from the named CU's index, split into index to selection, selection to
descriptor and descriptor to next index, with the z-order position of the
naming CU in its 16x16 quad and the kind of the named CU's selection. It
then gives the mean for each position and kind beside the paper figure of
"Dependent-CU loop account" in the specification. Run r44 gave 60
dependent indices, mean 18.28 cycles, worst 27 and best 10:

=========  ===========  ====  ==================  =====
Position   Selection    CUs   Measured, cycles    Paper
=========  ===========  ====  ==================  =====
P0         affine       11    15.73               15
P1         affine       13    18.23               18
P2         affine       9     16.56               15
P3         affine       9     18.00               18
P0         temporal     4     19.00               19
P1         temporal     3     24.33               28
P2         temporal     7     19.00               19
P3         temporal     4     23.50               28
=========  ===========  ====  ==================  =====

The index reaches the selection in 3 cycles for every CU. The selection
reaches the descriptor in 7.72 cycles on average (0 to 17), and the
descriptor reaches the next index in 7.57 (6 to 9). The specification
explains the differences from the paper figures under "Measured loop".

The temporal unit has one pass register for the job of the CU at the head
of the command queue and for the evaluations of temporal names. A job
issues its corner passes (CP4) from the stamp and its centre passes (SbCol)
once A1 is final, so an evaluation can take the register between them. No
pass enters between the two passes of one list of a job or of an
evaluation, because a list 1 pass takes the words of the list 0 pass before
it. With ``+trace`` the loop check prints each job load, each evaluation
request and each pass or wait of the register, and
``tests/loop/pass_account.py`` lists every evaluation that took the
register between a job's corner and centre passes, with the cycles that
follow up to the list's take and the next index. The script fails on an
unparsed line, a log without ``BENCH PASS`` and traces in which no such
evaluation is found. The last was shown on the traces of the release 1.5
RTL with every evaluation pass taken out. Over the twelve runs of run r44
it counted 3,749 jobs, 823 of them with an evaluation between the corner
and centre passes:

=============================================  =====  ====  =====
Interval, cycles                               Mean   Min   Max
=============================================  =====  ====  =====
last corner pass to first centre pass          12.93  1     271
last centre pass to the list's take            8.87   5     95
list's take to the next index                  5.75   2     1,732
=============================================  =====  ====  =====

The rest of this section up to the latency report describes the release
1.4 RTL, in which a job started from the descriptor and issued its centre
passes before its corner passes. On the release 1.5 RTL the copy that gives
the job the register first (``tev_first = tev_offer && !job_offer``) also
lets a job pass enter between the two passes of an evaluation, and it fails
``workload``, ``tiles`` and ``clips`` at the ports (``writeback beat
mismatch``), so it no longer changes the order alone. No copy that moves
only the order was made for release 1.5.

In the temporal-hold chain the job never waits, so the chain cannot show the
growth. The descriptor passes in cycle D, the job is loaded in D+1 and its
four passes take the register in D+2 to D+5. The next CU arrives in D+2,
its evaluation request reaches the temporal unit in D+3, and the evaluation
is offered from D+5, when the job's last pass (list 1 of the corner) takes
the register. Every index of the chain follows its descriptor by 22 cycles.

The growth needs a job whose centre pass waits, for a tile column that has
not arrived or for a read of the collocated memory by a subblock expansion.
The next CU's evaluation then takes the register between the job's centre
and corner passes, the corner passes move by 2 cycles, CP4 follows the last
corner pass by 6 cycles, and the index moves with it. The held-job case of
``+test=depchain`` builds this at four starts of a CTU row in a picture one
CTU wide. T (8x64) selects the temporal candidate in the first column of the
new tile, N (8x8) takes the last column, and M (8x8) in the second column
names T at A0 and A1. N's centre pass waits 230 cycles for the last column,
M's two evaluation passes follow N's centre passes, and N's corner lies
outside the picture, so that it waits for no tile. A copy of the release
1.4 RTL that gives the job the register first takes two cycles less at each
of the four CUs:

=======================================  ==========  ================
Path, cycles (first CTU row)             RTL         job first (copy)
=======================================  ==========  ================
N's centre passes                        262, 263    262, 263
M's evaluation passes                    264, 265    (later)
N's corner passes                        266, 267    264, 265
CP4                                      273         271
descriptor to next index                 283         281
=======================================  ==========  ================

Cycles count from N's descriptor. The stimulus of ``ctu``, ``fallback``,
``resets`` (twice) and ``edges`` showed it five more times, where a
subblock expansion or a tile held the centre pass, with 2 cycles of growth
each.

The loop's cycles are not pinned in release 1.4 or 1.5, so no case judges
them. The loop account and the pass account report them, and the loop check
and the sign-off command's runs see one stimulus, so the accounts describe
the runs that give the testbench figures.

Every CU prints its merge-index-to-first-MV latency with the kind, lists,
fallback flag and size of its selection. ``make latency-report`` tabulates
them over every run and fails when an unstalled CU differs from the others
or takes more than 9 cycles; a log with one line changed to 10 cycles failed
it. On the release 1.5 RTL (run r44) it gives 8 cycles for each of 2,646
CUs over the twelve runs, in every kind and size, and leaves out 1,069 more
whose first beat met ``mv_ready`` low. Earlier it gave 8 cycles for each of
2,193 CUs on the testbench of commit f330c7b, 2,216 with the directed clip
cases (commit a31a84d) and 2,823 on the testbench of run r11, whose stimulus
in the project's simulator differed from Verilator's.

The workload run also prints one ``INTERVAL cu8`` line for each independent
8x8 interval, marked as part of the steady segment or not, and the latency
report gives the spread of each part. It fails when either part has no line,
a line cannot be read or a figure is missing (each shown on a doctored log).
The testbench fails a steady interval measured while a tile is requested or
arriving. A copy of the testbench without the wait for the tiles before the
steady segment failed on it.

List unit test
==============

Release 1.5 places the five list entries in one step and computes the
fallback flags in five units after the placement, so the list unit has a
test of its own beside the frozen testbench. ``make list-test`` runs
``tests/list/amc_list_tb.sv`` on ``amc_list`` alone in the project's
simulator, and ``make ci`` runs it.

The test drives 3,000 CUs with random sizes from 8 to 128 each way,
``max_cand`` from 1 to 5, B and P slices and random ``tmvp_en`` and
``sbtmvp_en``. Each builder result (SbCol, the two inherited candidates and
Const1 to Const6) is available at random, with CPMV differences drawn from
ranges that fall on both sides of the fallback limits, and is offered after
its descriptor, at once or after 1 to 12 cycles. A model of the crossbar
takes the head slot's index at least one cycle after the slot turns
complete and reads the entries and releases the slot in cycle 2 after that
handshake. The test fails on any of these:

* builders released in different cycles, or before all four results are
  valid
* an entry other than the reference model's, in order, zero fill and both
  fallback flags (``affine_fallback`` on the model of the entry's CPMVs and
  the CU's size)
* a slot that turns complete other than in the cycle after its placement
* a head slot that is not complete when the crossbar reads it, or that holds
  the fields of another CU
* a unit that is not idle after the last list, or a time-out
* a run without a placement in the cycle after the one before, without a
  read 3 cycles after the slot turned complete, or without a fallback flag
  set, so that the tightest cycles and the flags are exercised.

In run r44 it read 3,000 lists with 66,135 checks, of which 385 were placed
in the cycle after the one before and 755 were read 3 cycles after their
slot turned complete, and it set 6,969 fallback flags. Two broken copies of
``amc_list`` fail it, outside the recorded runs. One takes the fallback
units' width and height shifts from the CU at the head of the list's queue
instead of from the slot whose entries they read (52 of 66,136 checks
fail). The other uses the magnitude of the horizontal gradient where a
four-parameter model needs that of the vertical one (``wy`` equal to ``w``
instead of ``h``, 4,170 of 66,136 checks fail).

Coverage and mutants
====================

Mutants are run from the first landing whose testbench passes, and line and
branch coverage from RTL freeze, both by the sign-off command. A surviving
mutant is answered with a better test, and the design is never changed to
remove one. An exclusion from coverage carries its reason.

In run r06 coverage reached 99.70% of lines and 99.63% of branches, against
90% required (100% and 100% in run r04, before the loop change). The mutant
check caught 29 of 30 and 18 of 20. Survivor 20 (the position that a broken
temporal name clears) and survivor 90 (the temporal unit loading its
``col_from_l0`` flag on every cycle) were answered by the two depchain
segments above, each shown to fail the mutated design. In run r07, with
those tests and ``+test=clips``, coverage reached 100% of lines and branches
and the mutant check caught 30 of 30 and 19 of 20, leaving control mutant
101. Run r09, with the directed clip cases of commit a31a84d, gave the same
coverage (1,993 lines, 805 branches) and mutant figures, and so did run r11
with the cases of release 1.1. One exclusion leaves out 2 points in ``amc_temporal``,
the branch taken when an expansion read is absent. Such a read is absent only
for a CU without its own tile or for a point past the CTU with no right tile.
Neither can occur, because the first command after reset is a CTU start,
SbCol needs its own tile, and a point past the CTU lies inside the picture,
where the CTU start must name the right tile. The sign-off configuration
records this reason.

The general set of mutants, drawn over all modules, had 30 of 30 caught
(100%, at least 85% required), and the control set 19 of 20 (95%, at least
70% required). Three mutants of the general set were proved equivalent and
are not counted.

Both draws were run on the testbench of commit 3a99699 (run r11, the second
draw with ``--seed 2``):

============  =============================  =============================  ========
Draw          General set                    Control set                    Survivor
============  =============================  =============================  ========
default       30 of 30, 3 proved equivalent  19 of 20                       101
``--seed 2``  29 of 30, 2 proved equivalent  20 of 20, 2 proved equivalent  27
============  =============================  =============================  ========

The clock gates of release 1.2 changed the RTL, so the draws picked new
mutants. Run r15 ran coverage and both draws on the gated RTL (commit
b1ab319, the netlist of the release), with the testbench unchanged:
coverage 100% of 1,962 lines and 675 branches, one exclusion as above.

============  =============================  =============================  ===========
Draw          General set                    Control set                    Survivors
============  =============================  =============================  ===========
default       29 of 30, 1 proved equivalent  18 of 20                       17, 95, 102
``--seed 2``  28 of 30, 1 proved equivalent  20 of 20, 1 proved equivalent  0, 30
============  =============================  =============================  ===========

The release 1.4 testbench (commit 8e5e241) reached 100% of 1,962 lines and
675 branches, with the same exclusion, in the rehearsal of ``.ci/run`` on
that commit and in runs r39 and r41. The default draw ran in that rehearsal and in run r41, and the
draws with ``--seed 2`` and ``--seed 3`` in run r40:

============  =============================  =============================  =====================
Draw          General set                    Control set                    Survivors
============  =============================  =============================  =====================
default       29 of 30, 1 proved equivalent  19 of 20                       17, 102
``--seed 2``  28 of 30, 1 proved equivalent  20 of 20, 1 proved equivalent  0, 30
``--seed 3``  26 of 30                       19 of 20                       9, 18, 20, 27, 102
============  =============================  =============================  =====================

Mutant 95 of the default draw is now caught. The third draw ran for the
first time, after the testbench was frozen, and its survivors are read
under "Survivors of the third draw".

Release 1.5 changed the RTL and kept the release 1.4 testbench, so the
draws picked new mutants again. Run r44 ran coverage and the default draw on
commit c2fdcbd, and run r46 the draws with ``--seed 2`` and ``--seed 3`` on
the same RTL. Coverage reached 99.91% of lines (2,126 of 2,128) and 99.86%
of branches (738 of 739), with the exclusion above (2 points), against 90%
required. The two lines and one branch not covered are the ``default``
branch of the ``tev_state`` case in ``amc_temporal`` (lines 1488 and 1489).
The state register takes its idle state in reset and moves only among its
three named states, so the fourth value and the branch are never reached
after a reset. The branch is not excluded, and line and branch coverage is
no longer 100% as in release 1.4.

============  =============================  =============================  ==================  ==================
Draw          General set                    Control set                    Survivors           Release 1.4
============  =============================  =============================  ==================  ==================
default       26 of 30, 1 proved equivalent  18 of 20                       17, 22, 23, 30,     29 of 30 and
                                                                            96, 106             19 of 20
``--seed 2``  28 of 30, 1 proved equivalent  19 of 20                       0, 23, 103          28 of 30 and
                                                                                                20 of 20
``--seed 3``  27 of 30                       18 of 20                       11, 18, 22, 94,     26 of 30 and
                                                                            103                 19 of 20
============  =============================  =============================  ==================  ==================

Every draw passes the command's limits (85% of the general set, 70% of the
control set). The survivors are read under "Survivors of release 1.5".

Release 1.6 added the writeback unit's per-bank counts of open CUs and the
port registers' terms of the block's idle, and the two cases of the
CTU-start and writeback runs. On its RTL the three draws picked the same
mutants and left the same survivors (runs r51, r52 and r53), with coverage
at 2,141 of 2,143 lines and 743 of 744 branches (the same ``default``
branch); the third draw numbers control survivor 103 as 102. The readings
under "Survivors of release 1.5" stand for them.

Surviving mutants
-----------------

The readings of this section and of the next two describe the RTL of the
release in which each mutant was drawn. Release 1.5 changed the neighbour
unit, the inherited pipes, the temporal unit, the list unit and the
sequencer, so some of the signals and states that they name, such as
``u_list.f1_active`` and ``TEV_WAIT``, no longer exist. The survivors of
the release 1.5 RTL are read under "Survivors of release 1.5".

Mutant 8 of the second draw holds the APB reset at 1 in the logic of
``pslverr``. It shows only where the access phase of a transfer meets a core
reset that the pclk domain still sees, while the APB domain is in reset.
The earlier trials applied each reset alone, and their master started its
access only after the APB reset had ended, so none opened that window.

``+test=apbreset`` asserts both resets together and releases ``rst_n`` from
16 clk cycles before ``presetn`` to 12 after it, each gap with a read and a
write whose setup phase falls in the first pclk cycle after ``presetn``
rises. The testbench drives that transfer itself on the falling edges of
pclk. Below, pclk edge 1 is the first rising edge of pclk after ``presetn``
rises, and pclk edge 0 the one before it. The core leaves reset at the
second clk edge after ``rst_n`` rises. Where that clk edge falls against
pclk edge 0 decides whether the last cycle of the APB reset still sees the
core in reset, which is the window of mutant 8. Where it falls against pclk
edge 1 decides whether the transfer is refused.

Each trial sets the offset of pclk edge 1 from the clk edge before it. The
clock generators are shared with the other runs and are not moved, so the
trial waits for a pclk edge at that offset. At 909 ps against 5 ns,
successive pclk edges step by 455 ps against clk, every offset on a 1 ps
grid comes back every 909 pclk edges, and the grid lies half a picosecond
off the clk edges. The sweep takes its offsets from pclk edges spaced by
the length of a trial, so that each waits only for the end of the one
before it. Four more placements put the core's clk edge half a picosecond
from pclk edge 0 or 1, each as a read and a write:

======================  ====  =========  ===============  ========
Core's clk edge         Gap   Offset     Mutant 8 window  Outcome
======================  ====  =========  ===============  ========
0.5 ps before edge 0    -5    455.5 ps   outside          OKAY
0.5 ps after edge 0     -5    454.5 ps   inside           OKAY
0.5 ps before edge 1    0     0.5 ps     inside           OKAY
0.5 ps after edge 1     0     908.5 ps   inside           PSLVERR
======================  ====  =========  ===============  ========

The sweep gave these offsets and outcomes at the testbench's seed (commit
5eba626, in the project's simulator, whose trace equals Verilator's):

====  ==================  ==================
Gap   Read                Write
====  ==================  ==================
-16   0.5 ps, OKAY        468.5 ps, OKAY
-15   27.5 ps, OKAY       495.5 ps, OKAY
-14   54.5 ps, OKAY       522.5 ps, OKAY
-13   81.5 ps, OKAY       549.5 ps, OKAY
-12   108.5 ps, OKAY      576.5 ps, OKAY
-11   589.5 ps, OKAY      602.5 ps, OKAY
-10   615.5 ps, OKAY      628.5 ps, OKAY
-9    641.5 ps, OKAY      654.5 ps, OKAY
-8    667.5 ps, OKAY      680.5 ps, OKAY
-7    693.5 ps, OKAY      706.5 ps, OKAY
-6    719.5 ps, OKAY      732.5 ps, OKAY
-5    290.5 ps, OKAY      757.5 ps, OKAY
-4    315.5 ps, OKAY      782.5 ps, OKAY
-3    340.5 ps, OKAY      807.5 ps, OKAY
-2    365.5 ps, OKAY      832.5 ps, OKAY
-1    390.5 ps, OKAY      857.5 ps, OKAY
0     869.5 ps, PSLVERR   881.5 ps, PSLVERR
1     893.5 ps, PSLVERR   467.5 ps, PSLVERR
2     479.5 ps, PSLVERR   491.5 ps, PSLVERR
3     503.5 ps, PSLVERR   515.5 ps, PSLVERR
4     527.5 ps, PSLVERR   539.5 ps, PSLVERR
5     551.5 ps, PSLVERR   563.5 ps, PSLVERR
6     575.5 ps, PSLVERR   587.5 ps, PSLVERR
7     599.5 ps, PSLVERR   611.5 ps, PSLVERR
8     623.5 ps, PSLVERR   635.5 ps, PSLVERR
9     647.5 ps, PSLVERR   659.5 ps, PSLVERR
10    671.5 ps, PSLVERR   683.5 ps, PSLVERR
11    695.5 ps, PSLVERR   707.5 ps, PSLVERR
12    719.5 ps, PSLVERR   731.5 ps, PSLVERR
====  ==================  ==================

A trial checks that pclk edge 1 and the core's clk edge fall where it placed
them. The transfer must be refused exactly when the core leaves reset after
pclk edge 1, because the sample taken at that edge decides the first access
cycle after the APB reset. A refused transfer must end with PSLVERR and data
0 in its third access cycle, and PSLVERR and PRDATA must stay low until
PREADY. The run fails if any of the four placements is missing. Of the 66
trials, 42 have the core still in reset at pclk edge 0 and 28 are refused.
Every OKAY transfer completed in access cycle 7. That cycle is printed but
not checked, because the specification gives no cycle for a transfer held
over ``presetn``.

A copy of the RTL with the mutation fails the first trial inside the window
(``APB read held over presetn, rst_n -5 clk cycles after presetn, pclk edge
1 290.5 ps after clk: pslverr 1 and prdata 00000000 with pready low in
access cycle 2``), in the project's simulator on commit 5eba626. On the
testbench before the clock fix (910 ps) it failed in the same way in
Verilator. The read 0.5 ps before pclk edge 0 passes on it, as it should,
since the window is closed there.

Control mutant 101 holds ``u_list.f0_valid`` at 0 in the logic of
``u_list.f1_active``, which has no reset. From the all-ones start of the
mutant runs no sequence at the ports shows it:

* From all ones, ``f1_active`` holds 2'b11 through reset.
* An entry is shifted into a slot in cycle n. In cycle n+1 f0 reads it, and
  the design loads ``f1_active[L]`` with ``f0_affine & pred[L]``. The flag
  reaches ``f3_active`` in n+3, and ``fallback[slot][entry]`` is written at
  the end of n+4.
* The mutated flag can differ only for a list with ``pred`` 0 or for a
  temporal entry, and no consumer reads it there. The sequencer
  (``chosen_two``, ``chosen_first``) issues only predicted lists to the
  lanes. For a temporal selection both lanes take the temporal branch in
  cycle 4 (``temporal_q``) and drop the affine products that ``half_x`` and
  ``half_y`` feed, and at LANES = 2 no lane is affine only. The record and
  the writeback beat carry no fallback bit. ``u_nbr`` uses the flag only in
  ``a_px`` and ``a_py``, and ``d_motion`` keeps a list only where ``d_pred``
  is set. A temporal named selection goes through the temporal unit, which
  does not read the flag.

From a zero start the flag is lost on every predicted list, and
``+test=fallback`` and ``+test=workload`` fail (``MV beat mismatch``). On the
mutant from all ones, all twelve runs passed at seeds 1 to 4.

Mutant 27 of the second draw holds ``u_temporal.read_any[1]`` at 1 in the
enable of buffer 1's macros, so ``u_col_buf1_l0`` and ``u_col_buf1_l1`` are
enabled in every cycle. No sequence at the ports shows it, from any start:

* Their write enable is still ``write_any[1]``, so no write happens while
  idle and the contents do not change.
* An idle cycle c reads the default address (``half_addr`` or the beat
  address), and the wrapper's ``rdata`` takes that word in cycle c+2.
* Every consumer samples ``rdata`` only two cycles after its own read, in
  the same cycle in both designs. ``exp_pair`` is written to ``exp_fifo`` on
  ``exp_q_valid[1]`` with ``exp_q_buf[1]``, ``pick_w0`` and ``pick_w1`` are
  used on ``stage_valid[1]`` with ``stage_buf[1]``, and ``hold_w0`` and
  ``hold_w1`` load only with list 0.
* A read in cycle c is unchanged, so the consumed word is the same. Values
  taken in cycles without a valid (``mul_*``, ``round_*``) are masked by
  ``round_valid`` and by ``pred``.

The only effects are the macro clock running while idle and reads that no
output uses. The command's analysis that sets such a mutant aside was still
running when its time limit cut it off, so the mutant counts as a survivor.
On the mutant, all twelve runs passed at seeds 1 to 4 from all ones, and
``+test=tiles`` and ``+test=workload`` from a zero start.

Mutants 101 and 27 stay listed survivors (see "Known misses").

Survivors on the gated RTL
--------------------------

The clock gates of release 1.2 changed the RTL, so both draws picked new
mutants (run r15). The testbench is held fixed for that release, so the
better tests for these survivors follow it. Each is listed in the pending
list of the sign-off configuration.

Mutant 17 of the default draw inverts the clock at the CLK pin of
``u_nbr.g_motion[0].u_motion_gate.u_icg``, the gate of ``res_motion[0]``.
The gate's latch is then open while clk is high and closes at the falling
edge, so the flops of ``res_motion[0]`` load at the falling edge in the
middle of the cycle whose load condition opened the gate:

* The load condition of cycle n (``clear_write``, ``eval_write`` or
  ``temporal_write`` for position 0) is formed from registers that changed
  at the edge that began cycle n, and so is the data (``d_motion``,
  ``tev_rsp_motion`` or zero). Both are steady through cycle n, so the flops
  take the same value as in the design, half a cycle earlier.
* The only reader of ``res_motion[0]`` is the descriptor. In a cycle with
  ``eval_write`` or ``temporal_write`` at position 0 the descriptor already
  takes ``d_motion`` or ``tev_rsp_motion`` by its bypass, the value that the
  mutant has just stored. In a cycle with ``clear_write`` the descriptor
  cannot pass, because ``clear_valid`` and ``temporal_clear_valid`` are part
  of ``busy``.
* From cycle n+1 on both designs hold the same value.

No sequence at the ports shows it in a simulation without delays; in
silicon the early load would race the data path. The command's analysis did
not set it aside as equivalent.

Control mutant 95 of the default draw inverts bit 0 of the constant in
``temporal_clear_position == 3'(p)`` for position 1. A temporal error at
position 1 then no longer clears ``res_motion[1]``, and one at position 0
clears ``res_motion[1]`` as well as ``res_motion[0]``:

* In cycle n the neighbour unit finds that a named temporal CU does not
  contain the point of field 0 (``temporal_error``). It clears
  ``res_avail[0]`` at the end of n and sets ``temporal_clear_valid`` with
  position 0.
* In cycle n+1 the mutant writes zero into ``res_motion[1]``. If field 1
  names a CU that was resolved before cycle n, with ``res_avail[1]`` set,
  the descriptor that passes later carries neighbour 1 as available with
  zero motion, and the candidates built from it differ.
* A temporal error at position 1 leaves a stale ``res_motion[1]`` behind
  ``res_avail[1]`` low, which no builder reads.

The testbench of release 1.3 named a broken temporal CU only in
single-field cases (``+test=errors``, ``+test=depchain``), so field 1 was
never resolved and available while field 0 took a temporal error.
``+test=depchain`` now has such a case (see "Dependent loop, limits and
latency"). On a copy of the RTL with exactly this mutation the run fails in
both simulators at the first MV beat of its first case, and the unchanged
RTL passes:

.. code-block:: text

   BENCH FAIL MV beat mismatch
     got      0000000000000000000000000000000000000200530047fffe9bfe6b0005000a
     expected 0000000000000000000000000000000000000200270022f00270019d0005000a (clk cycle 30780, 279800000)

Run alone, each of the six cases fails on the copy and passes on the
unchanged RTL at ``+seed`` 1 to 6 (a probe copy of the testbench with a case
selector, outside the repository). The whole run also fails on the copy
from random starts 1 to 3.

Control mutant 102 of the default draw holds ``tev_state == TEV_PLACE`` at 1
in the logic of ``u_temporal.tev_index``, which then falls back to 0 in
every cycle in which it is not set. This reading describes the temporal
unit of releases 1.2 to 1.4, which had a ``TEV_WAIT`` state and evaluated
one name at a time. The same change is control mutant 106 of the release
1.5 default draw:

* A temporal name of a B slice is evaluated in two passes. In cycle n the
  list 0 pass issues (``tev_state`` is ``TEV_ISSUE``, ``pass_free`` and
  ``tev_first`` high) and ``tev_index`` is set for cycle n+1.
* If the pass pipe takes the list 1 pass in cycle n+1, both designs issue
  it with ``pass_ctrl.list`` 1 and go to ``TEV_WAIT``.
* If ``pass_free`` is low in n+1, because the list 0 pass waits for its
  column (``pass_ready``) or for a tile write (``pass_conflict``), or
  ``tev_first`` is low because an expansion job's second pass goes first,
  the mutant's ``tev_index`` is 0 again in n+2. The next free cycle issues
  list 0 a second time and sets ``tev_index``, and the cycle after that
  issues list 1. The second list 0 pass lands the same result in
  ``tev_l0`` again, so the values do not change, and the named field
  resolves one pass later.

In the testbench every temporal name of a B slice meets a free pass pipe in
the cycle after its list 0 pass, so the mutant never acts. Where it acts, it
changes only the cycle at which the named field resolves, which the
testbench checks only through the loop figures. A directed case with a
named temporal CU of a B slice whose column is still being filled, timed
against the cycle of resolution, would show it. The dependent loop's cycles
are not pinned in this release, because the next release reworks the loop,
so no such case was written and the mutant stays listed. Where the second
list 0 pass reads the tile memory that is being filled, it also lowers
``colrsp_ready`` for that cycle. This again changes only cycles, since both
list 0 passes read the same column of the same tile generation.

Mutant 5 of the second draw holds ``beat_index == 2'(beat)`` at 0 in the
enable of ``u_cmd_in.g_entry[1].g_beat[3].u_beat_gate``, so the fourth beat
of a merge CU command is never stored in the second entry of the command
queue. That beat carries bits 768 to 889 of the command: list 1 of the
model of the row above, and list 0's bottom-right corner and the top bits of
its bottom-left corner. It was caught
in release 1.2 (run r15) and survived the draw with ``--seed 2`` on the
testbench of commit 1c44f98 (run r38), whose own generator no longer sent a
CU with a model of the row above into the second entry while that CU's
inherited candidate was selected. The directed clip case of the row above
sends its CUs two commands apart, so every one of them sat in the first
entry. ``+test=clips`` now sends four such CUs in consecutive commands, each
selecting its inherited candidate. A copy with this mutation fails it
(``writeback beat mismatch``) from the four-state start and from a random
start, and the run before the change passed the copy, as did the workload,
depchain, resets and edges runs.

Mutant 0 of the second draw holds ``clear_position == 3'(p)`` at 0 for
position 2, so a broken affine name at position 2 no longer clears
``res_motion[2]``:

* In cycle n a field at position 2 names a CU that does not contain its
  point (``do_error``). ``res_avail[2]`` is cleared at the end of n and
  ``clear_valid`` is set with ``clear_position`` 2.
* In cycle n+1 the design writes zero into ``res_motion[2]`` and the
  mutant keeps the motion of an earlier CU there.
* The descriptor then carries neighbour 2 as unavailable, and no builder
  reads the motion of an unavailable neighbour. ``res_avail[2]`` rises
  again only with an evaluation or a temporal start at position 2, and the
  descriptor cannot pass before that result lands and is written.

No sequence at the ports shows it. Mutant 95 of the default draw has the
same effect for position 1 at a temporal error, besides its effect at
position 0 described above. A check of the descriptor's motion for
unavailable neighbours in the trace would show both.

Mutant 30 of the second draw holds ``u_temporal.read_any[1]`` at 1 in
``mem_ce``, the fault of mutant 27 of release 1.1 under a new number, and
the reading above holds for it unchanged.

Five other mutants of the two draws act on a new gate or its enable
(mutants 90 and 103 of the default draw, 5, 13 and 99 of the second), and
all five were caught.

Survivors of the third draw
---------------------------

These readings describe the release 1.4 RTL. Mutants 9, 18 and 20 and
control mutant 102 return in the release 1.5 draws under other numbers,
and their readings there refer to these.

The draw with ``--seed 3`` ran for the first time on the testbench of
release 1.4 (run r40) and left mutants 9, 18, 20 and 27 of the general set
and control mutant 102. The testbench was frozen when they were found, so
each is read here and listed, and a better test for 27 follows the release.
The probes named below counted internal signals in the project's simulator
on the RTL of commit 8e5e241, outside the recorded runs and the repository.

Mutant 9 holds ``chosen_valid`` at 1 in the limit of the read-ahead
(``u_seq.exp_rd_valid``). In ``READ_AHEAD`` the sequencer then offers reads
up to ``read_total`` whenever the held selection ``chosen_cand`` is temporal,
where the design stops at ``prefetch_total`` until the head CU's own index
selects its temporal entry. No sequence at the ports shows it in a two-state
simulation:

* The two limits differ only when ``read_total`` exceeds PREFETCH (4), once
  ``read_index`` has reached 4, in a cycle without ``chosen_valid``. In the
  cycle with ``chosen_valid`` both designs use the new selection.
* No word of the head CU is popped before its index is taken. With four
  reads of the head taken, ``exp_used`` equals EXP_DEPTH (4), no pop is
  possible and ``exp_rd_ready`` is low.
* The extra valid therefore never meets a ready, so ``exp_take``,
  ``read_index`` and every later value are the same. ``exp_rd_valid`` has no
  other reader.
* From the all-ones start ``read_state`` is 2'b11, which offers no read, and
  ``chosen_cand.kind`` is 2'b11, which is not ``CAND_TEMPORAL``.

A probe counted the cycles in which the mutant would raise the extra valid
(1,240 in ``+test=tiles``, 294 in ``+test=ctu``, 0 to 92 in the other runs)
and found ``exp_rd_ready`` low in every one. A copy of the RTL with the
mutation passes all twelve runs from all ones and from a random start. From
the four-state start of the project's simulator ``+test=stalls`` fails on
the copy (``control output unknown after reset``), because ``chosen_cand``
has no reset and the unknown select merges the limits 8 and 4 for the first
temporal CU after power-up. That is pessimism of the four-state simulation,
not a difference of function, and the command's two-state mutant runs
cannot see it. Only a check on the sequencer's read port, inside the
design, would catch the mutant.

Mutant 18 holds ``~we`` at 1 in ``read_pending`` of ``u_col_buf0_l1``, so
the wrapper's ``rdata`` register also loads after a write. No sequence at
the ports shows it, from any start:

* A write to buffer 0 in cycle n also makes the macro's read port take the
  old word at the written address. The mutant loads it into ``rdata`` at the
  end of n+1, and the design keeps the word of the last read.
* A read and a write never use the same buffer in one cycle, because
  ``colrsp_ready`` and ``half_go`` are gated by ``read_any[fill_head]``, so a
  read in cycle c sets ``read_pending`` in both designs and ``rdata`` holds
  the same word in cycle c+2.
* As for mutant 27 of the release 1.1 draw, every consumer samples ``rdata``
  only two cycles after its own read.
* A read of an absent tile makes no memory access and takes a stale
  ``rdata``, which in the mutant can be the word loaded after a write. Its
  ``pred`` bit is cleared in both designs, the lane takes the centre motion
  and the pass pipe lands no motion, so the stale value reaches no output.

A probe found no cycle with a read and a write on one buffer and no read of
a present tile that sampled a reloaded ``rdata``. A copy with the mutation
in ``u_col_buf0_l1`` passes all twelve runs from the four-state start and
from all ones. The only effect is the read gate opening after every write.

Mutant 20 inverts bit 3 of the constant 127 in the comparison that forms
``u_temporal.tev_bound_y``, so the comparison becomes ``span > 119``. In the
bottom CTU row of a picture whose height leaves 121 to 127 rows in that row,
the bound of a temporal selection named by tag is then 127 where the design
has ``picH - 1 - yCtb``. No sequence at the ports shows it:

* For a span of 119 or less both designs give the span, and for 127 or more
  both give 127.
* ``clip_offset`` clips the moved point to the bound. A point beyond the
  span is clipped to the span by the design and to at most 127 by the
  mutant, so both lie in rows 120 to 127.
* ``locate`` takes only ``cy[6:3]``, the 8-row index, which is 15 for every
  row from 120 to 127, so ``tev_place`` is the same. The bound has no other
  reader.

The testbench's heights leave spans of 127 and 71, where the two designs
agree. On a probe copy of the testbench with heights of 250 and 122 the
probe counted up to 954 differing bounds in a run but no differing 8-row
index, and ten runs pass on the copy with the mutation. A threshold of 111,
which is not a drawn mutant, fails ``+test=fallback``, ``+test=edges`` and
``+test=stalls`` with heights of 248 and 120, which shows that the probe
copy reaches the clip.

Mutant 27 holds bit 3 of ``res_avail`` at 0 in the value that passes the
temporal error branch when ``temporal_error`` is low, so the availability of
B0 (position 3) is cleared in every cycle without a temporal error unless a
temporal start at B0 sets it again in that cycle:

* In cycle n the affine path takes a neighbour field at B0. The design
  stores ``~name_broken`` in ``res_avail[3]`` and the mutant stores 0. A
  descriptor whose B0 name holds then carries B0 as available in the design
  and as unavailable in the mutant.
* A temporal name at B0 that starts in cycle n sets ``res_avail[3]`` in both
  designs, and the mutant clears it again at the end of n+1.
* The only reader of ``desc.nb_avail[3]`` is the CP2 pick of the constructed
  builder, which takes B0 only when B1 is unavailable.

This mutant can act at the ports. A CU P selects an affine candidate and is
named by the next CU N at B0 while N's B1 is in state ``NB_NONE``, and CP1
and CP3 of N carry final motion with P's reference index. The design builds
Const1, Const2, Const4 and Const5 with CP2 from P and the mutant builds none
of them, so an index that selects one gives other beats. The testbench
lacks the sequence, because its command source resolves neighbours from the
decoded motion field and every CU is inter coded, so a CU named at B0
always has B1 available. A probe found no descriptor with B0 named and
available while B1 was unavailable, and the count of descriptors with B0
named and available fell from 130 to 0 in ``+test=depchain`` on a copy with
the mutation, which passed all twelve runs from all ones. A case with B1
unavailable, B0 named and holding, and a selected constructed candidate
that uses CP2 would fail on it. This sequence was read from the RTL and has
not been run.

Control mutant 102 of this draw holds bit 4 of ``count`` at 0 in the
incrementer of table bank 0's busy count (``u_regs.g_busy[0]``), so an
increment from 16 or more gives the count less 16 plus one:

* The design and the mutant differ only when bank 0 holds 16 merge CUs as a
  seventeenth is accepted.
* Every merge CU between ``cu_accept`` and ``cu_done`` sits in one of the two
  command queue entries, the spare, corner and result registers of the
  constructed builder, the two list slots, ``valid_q`` of the crossbar, or
  ``pending``, ``active`` and ``cu_done_q`` of the sequencer, so the block
  holds at most 11, and bits 4 and 5 of each count are 0 in every increment
  after a reset.

No sequence at the ports shows it after a reset. In the twelve runs a bank
held at most 8 CUs. From the all-ones start a merge CU accepted before the
first reset would show it, but the testbench resets the block before its
first command. A copy with the mutation passes all twelve runs from all
ones.

Survivors of release 1.5
------------------------

Release 1.5 reworked the dependent-CU loop with the testbench, its reference
model and its case file frozen, so each survivor of its three draws is read
here and listed, and its case follows with the next test release. Mutant
numbers belong to their draw. Each reading was checked on a copy of the
release RTL (commit c2fdcbd) with the mutant's change, kept outside the
repository. Every copy was run through all 84 runs of ``make loop-check``,
and the probes named below counted internal signals in the twelve runs from
the testbench's start, in the project's simulator and outside the recorded
runs.

.. list-table::
   :header-rows: 1
   :widths: 10 9 41 22 18

   * - Draw
     - Mutant
     - Change
     - Class
     - Loop check
   * - default
     - 17
     - clock of ``u_nbr.g_motion[0].u_motion_gate`` inverted
     - cannot act at the ports
     - passes
   * - default
     - 22
     - ``u_nbr.wait_open`` equal to ``wait_valid``
     - loop's cycles only
     - fails 70 runs
   * - default
     - 23
     - bit 1 of ``u_nbr.temporal_clear_position`` inverted
     - stimulus gap
     - passes
   * - default
     - 30
     - ``u_inherit_left.desc_ready`` ignores ``fixed_found`` in the arrival
       cycle
     - stimulus gap at the bench's seed
     - fails ``edges`` at seed 2
   * - default
     - 96 (control)
     - ``u_inherit_left.order_tag`` written in every cycle
     - cannot act at the ports
     - passes
   * - default
     - 106 (control)
     - ``u_temporal.tev_index`` cleared in every cycle
     - loop's cycles only
     - passes, cycles move
   * - ``--seed 2``
     - 0
     - broken affine name at A2 does not clear ``res_motion[2]``
     - cannot act at the ports
     - passes
   * - ``--seed 2``
     - 23
     - field 0 of ``u_nbr.field_temporal`` looks up ``sel_hit`` with bit 0
       of its tag set
     - stimulus gap
     - fails 44 runs
   * - ``--seed 2``
     - 103 (control)
     - ``u_wb.idle`` ignores ``left_read_q``
     - cannot act at the ports
     - passes
   * - ``--seed 3``
     - 11
     - read-ahead limit of ``u_seq.exp_rd_valid`` without ``chosen_valid``
     - cannot act at the ports
     - passes
   * - ``--seed 3``
     - 18
     - ``u_col_buf0_l1`` loads ``rdata`` after a write
     - cannot act at the ports
     - passes
   * - ``--seed 3``
     - 22
     - ``u_temporal.tev_bound_y`` compares the span with 119
     - cannot act at the ports
     - passes
   * - ``--seed 3``
     - 94 (control)
     - ``u_temporal.idle`` ignores fills, capture, job and pass register
     - stimulus gap
     - passes
   * - ``--seed 3``
     - 103 (control)
     - bit 4 of bank 0's busy count held at 0 in its increment
     - cannot act at the ports
     - passes

A survivor that the loop check fails is still a survivor of the mutant
check, which reads the sign-off command's testbench runs alone.

Mutants of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 17 inverts the clock at the CLK pin of the gate of ``res_motion[0]``,
as mutant 17 of the gated RTL did (see "Survivors on the gated RTL"). The
flops of ``res_motion[0]`` then load at the falling edge in the middle of the
cycle whose write opened the gate:

* The writes of cycle n are the clear of a broken name (``clear_write``),
  an evaluator result (``eval_write``, ``d_motion``) and a temporal answer
  (``temporal_write``, ``tev_rsp_motion``, selected by ``tev_answer``). Their
  enables and data come from registers that changed at the edge that began
  cycle n, so the flops take the value of the design half a cycle early.
* The descriptor is the only reader of ``res_motion[0]``. In a cycle with an
  evaluator result or a temporal answer at position 0 it takes the value by
  its bypass. In a cycle with a clear it cannot pass, because
  ``clear_valid`` and ``temporal_clear_valid`` are part of ``busy``. The
  temporal unit reads A1 only, which is position 1.
* From cycle n+1 on both designs hold the same value.

No sequence at the ports shows it in a simulation without delays, and the
copy passes every run of the loop check.

Mutant 22 makes ``wait_open`` equal to ``wait_valid``, so a field waiting
for a temporal answer still counts as open in the cycle of its answer:

* The temporal unit answers the waiting field in cycle n (``tev_answer``).
  The design drops ``busy`` in n and the descriptor passes with the answer
  by its bypass. The mutant keeps ``busy`` high in n, and the descriptor
  passes in n+1 with the answer from ``res_motion``, written at the end of
  n. No other field is open by then, so the descriptor is the same.
* If the answered field is A1, ``a1_ready`` rises one cycle later, and the
  temporal unit takes the same shift from the descriptor one cycle later.

Only the loop's cycles move, which is the F1 class. The copy is the last
copy of the overlap in "Dependent loop, limits and latency". It fails the
loop check in all ten named runs from the testbench's start and at every
seed (70 runs), so continuous integration fails it. A case that
pins the cycle of the descriptor at the ports comes with the pinning of the
loop's cycles.

Mutant 23 inverts bit 1 of the registered position of a temporal clear
(``temporal_clear_position``), which carries the clear of a temporal name
that is broken because its named CU does not contain the point:

* In cycle n the temporal path finds the error at position p, clears
  ``res_avail[p]`` at the end of n and registers p with
  ``temporal_clear_valid``.
* In cycle n+1 the mutant writes zero into ``res_motion`` at position p xor
  2 instead of p. An error at A0 clears A2 and the reverse, A1 and B0 are
  paired in the same way, and so are B1 and B3. An error at B2 clears no
  position.
* Position p keeps a stale motion behind ``res_avail[p]`` low, which no
  builder reads. If the field at the other position names a CU by tag and
  its result has landed already, the descriptor carries that neighbour as
  available with zero motion, in which no list is predicted. If that result
  lands later, it overwrites the zero.
* The clear also moves in ``a1_busy``. An error at A1 no longer holds
  ``a1_ready`` for the clear cycle, and A1 is then unavailable, so the
  temporal unit takes the zero shift of an unavailable A1 in both designs.
  An error at B0 holds ``a1_ready`` low for one cycle more.

This mutant can act at the ports. A probe found 14 temporal errors in
``+test=depchain`` and none elsewhere. In 8 of them the error is at B0 and
A1 names the CU in flight by tag, but A1's evaluation was still in the
evaluator and its result landed after the mutant's clear. In the other 6
the position that the mutant clears is not named by tag. No descriptor
differed at an available position. The case of mutant 95 with the broken
temporal name moved from A0 to B0 shows it: N names P at A1
and a temporal selection T that does not contain N's B0 point at B0, T's
index comes 40 cycles after P's, so A1's result lands before the error, and
N selects Const1, whose CP3 is A1. The mutant then gives N an available A1
without predicted lists, and the beats of Const1 change. A probe copy of the
testbench, outside the repository, names T at B0 instead of A0 in that
case. Its ``+test=depchain`` passes on the release RTL and fails on the
copy with the mutant (``writeback beat mismatch`` in clk cycle 25959). The
copy passes every run of the loop check, which does not compare motion.

Mutant 30 lets the left pipe accept a CU in the cycle in which it reaches
the head (``head_arrive``) while its front is busy, whatever
``fixed_found`` says:

* A CU without names passes in its arrival cycle if every builder is ready.
  In that cycle the design holds ``left_desc_ready`` low when the CU has a
  source in the CPMV memory or in the row above (``fixed_found``) and the
  front cannot take it (``front_take`` low), because it still reads or
  holds the source of the CU before.
* The mutant lets the CU pass. Its order entry expects a projection
  (``order_fixed`` 1), but ``head_open`` falls with the pass, so the front
  never captures its source. The entry takes the projection of the next CU
  with such a source, every later entry is shifted by one, and the last
  never gets one.

A probe counted the arrivals with a source in memory or in the row above
(0 to 108 per run) and those that found the front busy (0 to 5 per run).
Each of the latter had tagged fields, so it could not pass on arrival, or
another builder that was not ready. The stimulus of ``+test=edges`` at
``+seed=2`` has one arrival in cycle 4387 with the front reading the
previous record and every other builder ready. The copy stops there
(``picture edges: no progress after 30000 cycles``), from the four-state
start and from the random start of the loop check, which continuous
integration runs. At the bench's own seed the sequence is missing, so the
mutant check cannot see it. A case at the bench's seed in which a CU
without names, with its left source in memory or in the row above, reaches
the head while the left pipe still reads the record of the CU before it and
every other builder is ready would fail on it.

Control mutant 96 writes ``order_tag[order_wr]`` in every cycle, not only
when a CU passes:

* In a cycle without a pass, ``order_wr`` points at the entry that the next
  pass will write, and that pass writes it again. The entry is read only
  after its pass, so the write has no effect while the queue has a free
  entry.
* Only with four entries in the queue does ``order_wr`` equal ``order_rd``,
  and the mutant would then overwrite the oldest entry's choice.
* A CU passes only once the temporal unit has captured it, and the temporal
  unit holds at most three CUs that passed and that the list has not taken.
  One sits in the capture register, and ``job_load`` keeps the loaded jobs
  that owe their SbCol result to the list at two or fewer
  (``build_count``). The list releases every builder in one cycle, so the
  queue never holds four entries after a reset.

A probe found at most three entries in either pipe's queue in every run. No
sequence at the ports shows the mutant, and the fourth entry of the queue
is never used.

Control mutant 106 clears ``tev_index`` in every cycle in which it is not
set, as control mutant 102 of the gated RTL did:

* A temporal name of a B slice is evaluated in two passes. In cycle n the
  list 0 pass enters the pass register (``tev_state`` is ``TEV_ISSUE``,
  ``pass_free`` and ``tev_first`` high) and ``tev_index`` is set for n+1.
* If the pass register is free in n+1, both designs issue the list 1 pass
  and take the request (``tev_take``).
* If the list 0 pass is still held in n+1, the mutant's ``tev_index`` is 0
  again in n+2, so the next free cycle issues list 0 a second time and the
  cycle after it list 1. The second list 0 pass reads the same column of the
  same tile generation and lands the same value in ``tev_l0``, and the
  list 1 result is cleared by it and written again. The answer is the same
  and comes at least one pass later, and a job pass behind it waits as
  long.

On the release 1.5 RTL the list 0 pass of a B-slice name is often held in
the testbench's runs, always by an expansion read of the same buffer
(``pass_conflict``). A probe counted 32 held cycles in ``+test=workload``
and 0 to 168 in the other runs. The copy passes every run of the loop
check, and the loop's figures move: 18.33 cycles for the z-order chain of
``+test=depchain`` against 18.28 (15.73 to 16.00 at P0 with an affine named
CU), and 17.60 for the workload run against 17.59. Only the loop's cycles
change, and a case that pins the cycle of the answer comes with the pinning
of the loop's cycles.

Mutants of the draw with ``--seed 2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 0 holds ``clear_position == 3'(p)`` at 0 for position 2, the same
change as mutant 0 of the gated RTL, and the reading under "Survivors on the
gated RTL" holds for the release 1.5 RTL. A broken affine name at A2 leaves
a stale motion behind ``res_avail[2]`` low, which no builder reads, and
``res_avail[2]`` rises again only with a result that overwrites it. No
sequence at the ports shows it, and the copy passes every run of the loop
check.

Mutant 23 sets bit 0 of field 0's tag in the select of ``sel_hit`` that
decides whether the field's named CU has a temporal selection
(``field_temporal``):

* For field 0 (A0) with tag t, the design reads the kind from the
  selection register when the selection of t is in it (``sel_hit[t]``) and
  from the tag store otherwise. The mutant looks at ``sel_hit`` of t with
  bit 0 set. For an odd t both agree.
* For an even t the mutant reads the tag store's older selection of t in
  the cycle in which t's own selection arrives, and the selection of t+1 in
  the cycle in which that one is in the register. When the two kinds differ
  in being temporal, field 0 goes to the other path in that cycle.
* A field sent to the temporal path for an affine selection is also taken
  by the affine path in a later cycle, while its temporal request stays
  open. A field sent to the affine path for a temporal selection is
  evaluated as an affine model. Either way the descriptor waits for the
  extra request or carries A0 from the other path.

A probe found 3 to 8 cycles per run in which field 0 takes the other path,
in seven of the twelve runs. The copy passes every run at the ports and
fails the loop check in 44 of the 84 runs, 13 of them among the twenty that
continuous integration runs, always with a descriptor that does not pass
when its last counted result lands. A0's motion reaches a candidate only as
CP3 when A1 is unavailable, and a probe found 459 descriptors with A0 named
by tag over the twelve runs, none of them with A1 unavailable. A case with A1 unavailable, A0 named
by an even tag whose selection differs in kind from the tag's earlier one,
and a selected candidate whose CP3 is A0 shows it at the ports. A probe
copy of the testbench, outside the repository, adds eight such pairs to
``+test=depchain``. N names P, still in flight, at A0, with A1 unavailable
and final motion at B1 and B2, and selects Const1. P takes an even tag and
selects its temporal candidate in the first four pairs and Const1 in the
last four. The run passes on the release RTL and fails on the copy with the
mutant at the fifth pair, whose P is affine where the earlier holder of its
tag was temporal (``writeback beat mismatch`` in clk cycle 27927).

Control mutant 103 drops ``left_read_q`` from the writeback unit's idle
term. ``left_read_q`` is set for the three cycles of a record read of the
left pipe, while its front waits for the record of a CU. That CU is then
either at the head of the command queue (``raw_valid``) or among the CUs
that passed and that the list has not placed (``list_idle`` low), so
``core_idle`` is low in both designs. STATUS and the PIC_SIZE refusal,
which read ``core_idle``, cannot differ, and the copy passes every run of
the loop check.

Mutants of the draw with ``--seed 3``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 11 holds ``chosen_valid`` at 1 in the read-ahead limit of
``u_seq.exp_rd_valid``, which is mutant 9 of the release 1.4 third draw
under a new number. The reading under "Survivors of the third draw" holds
for the release 1.5 RTL. A probe counted the cycles in which the mutant
would raise the extra valid (1,248 in ``+test=tiles``, 310 in ``+test=ctu``,
0 to 92 in the other runs) and found ``exp_rd_ready`` low in every one.

Mutant 18 holds ``~we`` at 1 in ``read_pending`` of ``u_col_buf0_l1``, the
change of mutant 18 of the release 1.4 third draw. The wrapper, and the
gating of ``colrsp_ready`` and ``half_go`` by ``read_any[fill_head]``, are
unchanged, so that reading holds. It was not probed again on the release
1.5 RTL, and the copy passes every run of the loop check.

Mutant 22 inverts bit 3 of the constant 127 in the comparison that forms
``u_temporal.tev_bound_y``, the change of mutant 20 of the release 1.4
third draw. ``tev_place`` still takes only ``cy[6:3]`` through ``locate``,
so that reading holds, and the copy passes every run of the loop check.

Control mutant 94 holds the first six terms of ``u_temporal.idle`` at 1, so
the temporal unit reports idle while a tile is being filled
(``fill_count``, ``half_valid``), a CU is captured or loaded as a job
(``desc_held``, ``job_valid``) or a pass is in the pass register or its
stages (``pass_valid``, ``stage_valid``):

* A captured CU or its job belongs to a CU at the head or in the list, and
  an evaluation's passes keep ``tev_state`` or ``tev_count`` busy, so
  ``core_idle`` stays low in those cases.
* A tile fill can run with no CU in the block, for example after a CTU
  start with no merge CU behind it. ``core_idle`` is then high in the
  mutant and low in the design.
* ``core_idle`` is read by STATUS (bit 0) and by the refusal of a PIC_SIZE
  write. Such a read gives idle in the mutant, and such a write is accepted
  in the mutant and refused with PSLVERR in the design.

A probe found up to 1,327 cycles per run in which the two values of
``core_idle`` differ, all of them during a tile fill, and no register access
decided in any of them. A case that reads STATUS or writes PIC_SIZE while
the tiles of a CTU start arrive with no merge CU in the block fails on it. A probe copy of the
testbench, outside the repository, reads STATUS 100 cycles after the first
CTU start of ``+test=tiles`` has been sent, before its merge CU. The run
passes on the release RTL and fails on the copy with the mutant
(``register 004 reads 00000001, expected 00000000``).

Control mutant 103 holds bit 4 of ``count`` at 0 in the incrementer of
table bank 0's busy count, the change of control mutant 102 of the release
1.4 third draw. The block still holds at most 11 merge CUs between
``cu_accept`` and ``cu_done``, because the CUs that passed and wait for the
list are at most three (see control mutant 96 of the default draw), as the
constructed builder's three registers held them before. A probe found at
most 8 CUs in bank 0 and 8 in bank 1. No sequence at the ports shows it
after a reset, and the copy passes every run of the loop check.

Sign-off
========

The checks in the table passed in run r04, with the limits given. The
design, lock and size checks passed as well. The release 1.5 RTL has been
through the lock, design, bench, coverage and mutant checks in run r44 and
the second and third mutant draws in run r46. The whole command last ran in
run r43, on the RTL of commit 732a3d8 before the overlapped temporal
evaluations, where every check passed but the record.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Result in run r04
     - Limits
   * - bench
     - 15 of 15 items, all eleven runs pass
     -
   * - gatesim
     - 22 of 22 items
     - Every run on the synthesized and the final netlist, each from seeds
       1 to 3 and from an all-ones start. Run r09, with twelve runs, passed
       24 of 24 items (bench 16 of 16).
   * - coverage, mutants, goals
     - as above
     - Mutant runs start from all ones.
   * - equiv
     - final against synthesized netlist, all proved
     - Compared with ``scan_en`` low only, and ``scan_out`` not compared.
   * - rtl
     - netlist against the RTL, all outputs proved
     - Not a full proof. 1,073 of 61,438 compare points (temporal product
       stages of the lanes) rest on 64 random runs of 20,000 cycles.
   * - structure, crossings
     - pass
     - Passed on commit 3d423a3, once the fixed and unread port bits and the
       crossings were listed. Shift mode was not searched for crossings.
   * - slack, clocks
     - both modes at SS, TT and FF. Setup +24.6 ps (SS), hold +2.7 ps (FF),
       port-register skew 8.3 ps (SS, at most 45 ps)
     - Paths through the SRAMs use their typical timing views.
   * - sdc, constrained, exceptions, electrical
     - pass
     -
   * - power, ir
     - 44.7 mW (``+test=workload``, TT), IR drop 0.69% (VDD) and 0.64% (VSS)
     - Estimates. SRAM power comes from the requirements, and the activity
       is from a run without cell delays, so glitch power is left out.
   * - drc
     - no markers in the judged rules
     - The deck ran on 92 of the die's 459 windows. 64,597 markers in 15
       rules that stock blocks also break are not judged. The SRAMs have no
       layout and are seen as their LEF pins.
   * - lvs
     - no shorts or opens
     - The kit has no LVS deck. Metal and vias were traced to the cell pins,
       and no device was extracted.
   * - placement, macros, grid, routing
     - pass
     -

The antenna check did not apply, because the kit has no antenna rules, and
the frozen-file check found nothing to check, because the configuration
freezes no files. The reports of run r04 hold no result for the rebuilt,
levels and faults checks.

Own scripts
===========

The project's own scripts check the targets that the sign-off command does not
measure. Each must be shown to fail once on a bad input before it is relied
on.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - Script
     - Checks
     - Bad input
     - State
   * - floorplan check (in CI)
     - The placed design and the flow's settings against the floorplan and
       scan targets: utilization overall and per region, keep-outs, pin
       sides and the north-edge order, macro places and orientations, the
       clock pin's place, the eight chains and their clocks, signal layers up
       to M7 and supply pins on M9, and an SLVT share of at most 35%.
     - a CPMV macro turned to R0 and clk moved to y = 60 um (shown, three
       misses)
     - passes on run r02, runs in CI on the placed design
   * - scan shift simulation (``make scan-shift``)
     - In shift mode, 6,000 pseudo-random bits through all eight chains of
       the finished netlist at once, checked at ``scan_out`` after each
       chain's length with its inversion, and each length measured.
     - a chain link tied to 0, a link from another chain, an added
       inverter, a scan enable tied low, a wrong length (each shown)
     - passes on the finished netlist of run r04: lengths 2,817 (chains 0 to
       5), 2,811 and 82
   * - four-state reset simulation (``make reset-sim``)
     - From an unknown start, both resets at their minimum length (40 ns),
       then no control output (ready and valid of every port, PREADY,
       PSLVERR, the scan outputs) unknown in the 200 clk cycles that follow,
       in the four-state simulator on the RTL.
     - no reset at all (shown, every cycle unknown)
     - passes on commit 71a0e4a's RTL
   * - latency report
     - Not written, because it would repeat a check of the sign-off command:
       the testbench asserts 8 cycles from the index to the first MV beat for
       every CU and prints the largest count, and the sign-off goal holds
       that figure to 9.
     - -
     - answered by the goal (8 cycles in run r04)
   * - port-register skew report
     - Not written, because it would repeat a check of the sign-off command:
       the block is flat, so the sign-off clock check already measures every
       port register against the mean arrival of all flops, at every corner.
     - -
     - answered by the clock check (8.3 ps at SS in run r04)
   * - layout tables (``doc/gen_layout_tables.py --check``)
     - The bit-layout tables of the interface specification against the
       package ``amc_pkg``.
     - a package with one field widened (shown, exit 1)
     - passes

The block is flat, so there is no timing across a hierarchy to check. The
floorplan check of run r02 reads 8,186 SLVT cells of 99,632 (8.2%) after
placement. The final netlist of run r04 holds 10,326 SLVT cells of 103,674
(9.96%), counted from its cell names outside the floorplan check.

Not run
=======

The own scripts marked "not written" above have not run. The model's self-test
(``tests/model``) passed its 290 checks in a run made after commit 241a82b
that is not among the recorded runs.

For release 1.5 these were not run or not checked:

* The port sequences of mutant 23 of each of the first two draws and
  control mutant 94 of the third were run only in probe copies of the
  testbench, and that of mutant 30 of the default draw only at seed 2, all
  outside the recorded runs. The case of mutant 23 of the second draw in
  which the selection of the next tag, not the tag's own, changes the path
  was read from the RTL and has not been run.
* The readings of mutant 18 of the third draw and mutant 0 of the second
  draw rest on their earlier probes and on the unchanged RTL they name. The
  copies were run through the loop check only.
* The directed clip cases were not checked against the evaluator's new
  clips.
* No copy that moves only the order of the pass register was made, so the
  pass account was shown to fail on doctored traces alone.
* The reset-fault copies and the F4 sweep copies were not made again.

Known misses
============

The testbench, its reference model and its case file are frozen for
release 1.5, so every case named below waits for the next test release,
together with the pinning of the dependent loop's cycles.

* The dependent 8x8 interval is 17.59 cycles on the testbench's own
  stimulus in release 1.5 (run r44, worst 25) against the plan's 16. It was
  30.32 in release 1.4 (run r37) and 29.98 in run r05 on the earlier
  stimulus. At P1 and P3 with an affine named CU the loop is at the floor of
  18 cycles that "Dependent-CU loop account" in the specification gives,
  and a temporal named CU adds its evaluations in series. It is kept as an
  open item.
* Line and branch coverage is 99.91% and 99.86% in run r44, not 100% as in
  release 1.4. The ``default`` branch of the ``tev_state`` case in
  ``amc_temporal`` cannot be reached after a reset and is not excluded.
* Of the release 1.5 survivors (see "Survivors of release 1.5"), mutants 23
  and 30 of the default draw, 23 of the second draw and control mutant 94
  of the third draw can act at the ports in sequences that the testbench
  lacks. Probe copies of the testbench fail mutants 23, 23 and 94 in such
  sequences and pass on the release RTL. Mutant 30 shows in the stimulus of ``+test=edges`` at seed 2,
  which the loop check of continuous integration runs, but not at the
  bench's own seed. Mutant 22 and control mutant 106 of the default draw
  act only on the loop's cycles, and the loop check fails mutant 22 and
  not mutant 106. Mutants 17 and 96 of the default draw, 0 and 103 of the
  second, and 11, 18, 22 and 103 of the third cannot act at the ports.
* Mutant 27 of the third draw on the release 1.4 RTL can act at the ports
  through a B0 name with B1 unavailable, which the stimulus lacks (see
  "Survivors of the third draw").
* Control mutant 101 survives the default draw (runs r04, r06, r07, r09
  and r11), and mutant 27 the draw with ``--seed 2``. No sequence at the
  ports shows either from the mutant runs' all-ones start (see "Surviving
  mutants").
* On the gated RTL of releases 1.2 to 1.4 (runs r15 and r32) mutants 17,
  95 and 102 of the default draw and 0 and 30 of the second survived. ``+test=depchain`` now fails on
  a copy with mutant 95 (see "Survivors on the gated RTL"). Mutant 102
  changes only the cycle at which a named temporal field resolves, which
  this release does not pin, and 17, 0 and 30 cannot act at the ports in a
  simulation without delays. The survivors of the three draws on the
  release 1.4 testbench are given under "Coverage and mutants".
* On the release 1.4 RTL a tag-store enable without ``sel_valid``
  (``u_nbr.g_store``) passes every run, and no sequence at the ports can
  show it in a simulation without delays. The rewrite stores the crossbar's held selection into the entry of
  the held tag. The crossbar loads ``sel`` only in the cycle that raises
  ``sel_valid`` and while the core is in reset, so after the first selection
  that follows a reset the rewrite stores the same entry again. Between a
  reset and that selection the rewrite can store a different entry, but a
  field reads an entry only when its tag is a member with no pending
  selection. The reset clears ``member``, and a tag becomes a member only
  when its CU passes the neighbour unit, so that CU's selection rewrites the
  entry in both designs before it is read. A probe of the twelve runs in the
  project's simulator, outside the repository, found 6,505 differing
  rewrites, all in ``+test=resets`` before the first selection after a core
  reset, and no read of a differing entry outside the bypass of the
  selection cycle.
* A reset term dropped from the enable of the sequencer's header valids or
  of a lane's gate passes every run, because the output buffer's reset
  raises ``pipe_en`` at the first reset edge and the gate then opens during
  any reset of two cycles or more. A reset term dropped from the crossbar's
  CU fields or the temporal stamp passes too, because both are reloaded
  before use after every reset.
* A descriptor that passes one cycle late is seen only by the loop check,
  which continuous integration runs. The sign-off command's testbench runs
  and mutant check cannot see it at the ports, so an F1-class mutant
  survives the mutant check, as mutant 22 of the release 1.5 default draw
  did.
* On the release 1.4 RTL the path from descriptor to next index grows by
  two cycles where a job's centre pass waits and the next CU's evaluation
  takes the pass register (the held-job case, and five indices of other
  runs). On the release 1.5 RTL evaluations take the register between a
  job's corner and centre passes in 823 of 3,749 jobs (run r44). The
  loop's cycles are not pinned, so no run judges either.
* The directed clip cases were written for the clips of the release 1.4
  RTL, and whether they pass each new clip of the neighbour unit's
  evaluator on each side is not known.
* The access cycle of an APB transfer held over the release of ``presetn``
  (7) and of the first access after a ``presetn`` alone (6) are printed,
  not checked, because the specification states no cycle for them.
