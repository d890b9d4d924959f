=============
Design review
=============

The plan of Canmore-AMC was reviewed against the requirements before design
work, by working concrete cases through it. R1 to R11 are the faults of the
first review and S1 to S6 the cases of a second reading of the plan. Every
case held for the plan, and each is answered in the design as described in the
Canmore-AMC specification and interface specification.

Testbench runs are named by their plusargs. A flow run is named by the check
that reads it. Each status gives the run that shows the result now: the
testbench runs, the project's own checks and the layout results of sign-off
run r06 (commit ed6dfd4), and the loop figures of run r05. A row marked open
has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 16 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Four 8x8 affine merge CUs in z-order, each a neighbour of the next.
       With the upstream waiting for the MVs before sending the next command,
       a CU takes about 26 cycles against the 8 required.
     - serious
     - A neighbour may name an earlier CU of the same CTU by tag, and the
       upstream never waits. The loop from one index to the next is at most
       16 cycles for dependent CUs and 8 for independent ones.
     - ``+test=depchain``, ``+test=workload``
     - both passed in run r06; 7.67 cycles for independent 8x8 CUs (met)
       and 29.98 for dependent ones (run r05, missed and listed)
   * - R2
     - The last CU of a CTU takes its index after the next CTU start. Its
       record lands in the bank that has just become current, and a 64x64
       temporal CU still expanding reads the wrong collocated buffer.
     - serious
     - Each merge CU and affine record is stamped at acceptance with its
       bank and buffers, and all accesses use the stamp.
     - ``+test=ctu``
     - passed in run r06
   * - R3
     - A 16x16 bi-predicted four-parameter entry with CPMVs (0, 0) and
       (2048, 0) must fall back to the centre MV (1024, 1024). Testing this
       after the crossbar put the first beat in cycle 10.
     - serious
     - The list unit computes the fallback flag per entry and list before
       the index, and the sequencer issues centre positions in cycle 3.
     - ``+test=fallback``, ``+test=workload``
     - passed in run r06
   * - R4
     - ``wb_ready`` is low for 40 cycles while 8x8 affine CUs take an index
       every 8 cycles. A writeback copy is overwritten, or the pipe stalls
       after the index and the latency changes.
     - serious
     - ``midx_ready`` also requires room for the CU's record and beats in
       the writeback unit. Record writes do not wait for ``wb_ready``.
     - ``+test=wbstall``
     - passed in run r06
   * - R5
     - After reset, CTU 0 switches to an empty buffer and requests only the
       tile of CTU 1, so the first temporal CU never completes its list. At a
       tile-column boundary a CTU needs two new tiles.
     - serious
     - A CTU start names the tiles that the CTU needs, and the temporal unit
       requests each one that it does not hold.
     - ``+test=tiles``
     - passed in run r06
   * - R6
     - ``rst_n`` alone clears the core end of the APB bridge while the APB
       end keeps its toggle. A held write is performed again after release,
       or a read ends OKAY with data that was never loaded.
     - serious
     - Either reset clears both ends of the bridge, each released through its
       own synchronizer, and the core-reset status decides PSLVERR ahead of
       any acknowledge.
     - ``+test=apbreset``
     - passed in run r06
   * - R7
     - With 84 um SRAMs along the south edge of a core about 140 um tall, the
       band above the CPMV banks would hold the west strip, command ingress,
       builders, list slots and crossbar at about 97%, and the gap between the
       macro groups about 14%.
     - serious
     - Lanes, temporal unit and sequencer are placed in the gap. The merge
       index pins, list slots and crossbar sit over the centre.
     - utilization per region in the floorplan check after placement
     - passed in run r06 (south-centre 52.6%, west strip 49.5%, north
       band 54.4%)
   * - R8
     - Single-port macros give one temporal subblock per cycle, and a tile of
       128 beats takes 256 write cycles. Waiting for whole tiles left the
       lanes idle for about 270 cycles per CTU.
     - moderate
     - Temporal expansion runs at one 8x8 subblock per cycle at every
       ``LANES``. Tiles are written column by column and each column is
       released when complete.
     - ``+test=tiles``
     - passed in run r06, with a tile fill of 414 cycles and 344 idle lane
       cycles, for which no target is set
   * - R9
     - The cell estimate left out 1,020 port flops and their buffers, 768
       capture flops, the crossbar copies and about 4,000 SRAM hold buffers.
     - moderate
     - The rows were added. Trial synthesis then set ``LANES`` to 2, and the
       outline is derived from the synthesized netlist (a core of 259.848 um
       by 162.540 um).
     - trial synthesis cells and flops per module, cell count after hold
       repair
     - 96,546 cells synthesized and 112,571 after hold repair and routing
       in run r06
   * - R10
     - The fakeram views charge 1.345 pJ on every clock edge, about 3 mW per
       macro with no access, on top of the 1.6 and 0.9 mW of the requirement.
     - moderate
     - Each SRAM wrapper gates the macro clock with its access enable.
     - sign-off power and IR drop, read per macro
     - passed in run r06 (47.4 mW on the workload, 13.1 mW of it in the
       macros; IR drop 0.81% on VDD); an estimate, since the macro views are
       typical only
   * - R11
     - A clock entry at mid-height of the west edge lies beside the westernmost
       SRAM, and a trunk to the centre would cross 91 um of macro. Port
       registers were balanced about their own mean rather than the mean of
       all flops.
     - moderate
     - ``clk`` enters at about y = 110 um and runs east above the CPMV banks.
       Port registers are held within 45 ps of the mean of all flops.
     - clock pin place in the floorplan check, port skew in the sign-off
       clock check at SS and FF
     - passed in run r06 (clock pin at y = 109.98 um; port skew 4.3 ps at
       SS and FF, against 45 ps)
   * - S1
     - CU0's lane results pass while its beats wait in the packer with
       ``mv_ready`` low. CU1 arrives later and names CU0 by tag, but nothing
       holds CU0's motion, so CU1 waits forever or uses stale motion.
     - serious
     - The neighbour unit keeps each tag's selection until the tag is reused
       and evaluates the named CU's motion from it when needed.
     - ``+test=depchain``, ``+test=stalls``
     - passed in run r06
   * - S2
     - Buffer 0 is assigned tile N+2 while a CU stamped with it needs CP4 in
       that tile's column 0. The refill waits for that CU, which waits for
       the refill, or the CU reads column 0 of the old tile N and CP4 is
       silently wrong.
     - serious
     - Each buffer carries a generation in the stamps. A read waits for its
       generation's column, and a refill waits only for CUs of the old
       generation.
     - ``+test=tiles``, ``+test=ctu``
     - passed in run r06
   * - S3
     - A reset asserted asynchronously into logic of the other, running
       domain. PREADY and PSLVERR can sample different values, so a lost
       write ends OKAY, or a toggle clears a cycle before the synchronized
       request and a spurious access is made. Static timing does not show it.
     - serious
     - Each domain sees the other's reset through a two-flop synchronizer
       without reset. PREADY and PSLVERR are set by one decision, and
       requests and acknowledges are blocked before the toggles clear. Each
       reset is at least 8 pclk cycles long.
     - ``+test=apbreset``, ``+test=resets``, four-state reset simulation
     - passed in run r06
   * - S4
     - ``rst_n`` alone is pulsed after 40 of a tile's 128 response beats. The
       88 left over are written as the first beats of the next tile. A
       command cut after beat 2 resumes with beat 3, which is decoded as an
       opcode.
     - serious
     - The streams carry no framing, so the interface requires the command
       source, merge index source and collocated responder to reset with
       ``rst_n``. The block drops partial commands and outstanding requests.
     - ``+test=resets``
     - passed in run r06
   * - S5
     - Firmware reloads a table bank once a slice's commands are all
       accepted, while a late index still needs that bank. A temporal
       selection is scaled with another slice's factors and no error is
       raised.
     - serious
     - A count of CUs in flight per table bank, busy bits in STATUS, and
       PSLVERR on a write to a busy bank.
     - ``+test=errors``
     - passed in run r06
   * - S6
     - CU1 names CU0 by tag, and CU0 selects the subblock temporal candidate,
       which writes no record. CU1 waits for a record forever and
       ``midx_ready`` never rises again.
     - serious
     - A tagged neighbour is resolved from the selection's kind. A temporal
       selection gives no inherited candidate and its subblock temporal
       motion, with no wait for a record.
     - ``+test=depchain``
     - passed in run r06

Dependent-CU loop change
========================

The change of the dependent-CU loop after RTL freeze (run r05) was reviewed
before its RTL was committed, by working concrete cases through the change
described under "Neighbours named by tag" in the Canmore-AMC specification
and through its draft RTL. F1 to F17 are the findings. No functional fault
was found. F12 was a fault of the documents, and the others are risks or
cases that held. The review read the RTL and did not simulate it; the status
gives the run that shows each result now.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - No.
     - Case
     - Severity
     - Answer
     - Covered by
     - Status
   * - F1
     - A CU in flight named at A0, A1, B0, B1 or B2, and at the inherited
       positions, by the next CU.
     - case held
     - k fields naming the CU in flight issue one per cycle from the cycle
       after the selection, and the descriptor passes when the last result
       lands.
     - ``+test=depchain`` (each position, in flight, named at that position
       alone), ``make loop-check`` (descriptor passes in the cycle that its
       last result lands)
     - passed in run r11; a copy whose descriptor passes one cycle late
       fails the loop check in the ten runs that name CUs in flight, from
       the testbench's start and from a random start at seed 2, as
       continuous integration runs it (release 1.4). The testbench runs of
       the sign-off command pass the copy, so an F1-class mutant would
       survive the mutant check
   * - F2
     - The named CU selects an inherited, constructed (4 and 6 parameters),
       temporal or zero candidate. The two-list evaluator now picks the
       fallback centre per list in one pass.
     - case held
     - A zero entry is an affine selection and writes its record. A temporal
       selection goes to the temporal path and gives no inherited source.
     - ``+test=depchain`` (each position with each kind, two of each, and a
       bi-predicted named CU with the fallback in L0 alone and in L1 alone)
     - passed in run r11; a copy that takes the L0 flag for both lists
       fails it
   * - F3
     - The temporal unit reads the request in every state until it answers.
     - case held
     - The temporal path holds its field from the request to the response.
     - ``make loop-check``, request held until taken
     - passed in run r06, failed on a mutated design (run r05)
   * - F4
     - ``rst_n`` in mid-chain.
     - case held
     - The state that holds names, counts and requests is reset, and every
       name is broken until a CU with its tag passes again.
     - ``+test=resets`` (each reset alone and both in every cycle of a named
       pair), four-state reset simulation
     - passed in run r11; a copy whose ``midx_ready`` is not held low in
       reset fails it. Since release 1.4 the resuming pair reuses the cut
       pair's tags, and a copy whose pending counts are not cleared by
       ``rst_n`` fails the sweep run alone (``+segment=pairs``)
   * - F5
     - ``mv_ready`` low during a chain.
     - case held
     - The selection and the record write do not wait for the lanes, so a
       stall only delays the next ``midx_ready``.
     - chains of 4, 16 and 64 CUs in ``+test=depchain``, ``make
       loop-check`` (selection three cycles after its index)
     - passed in run r06
   * - F6
     - A CTU start between the CU in flight and the CU that names it.
     - case held
     - The name is broken at once with ERROR.tag, as before the change. A
       later CU that reuses the tag is waited for in order.
     - ``+test=depchain`` (CTU starts between chains and pairs, and a tag
       reused behind a held index), ``+test=ctu``
     - passed in run r11; copies that keep the name across the CTU start or
       resolve it on the first selection of its tag fail it
   * - F7
     - Two fields of one CU name the same CU; with a temporal selection they
       take the temporal unit in turn.
     - risk
     - Correct. A chain whose CUs select SbCol and are named at two
       positions takes about 46 cycles.
     - ``+test=depchain`` (temporal neighbour named by tag)
     - passed in run r06; the throughput is part of the listed miss
   * - F8
     - A field naming an older CU while a lower field waits for the CU in
       flight, and a reused tag.
     - case held
     - No selection with that tag can arrive while the CU is at the head, so
       the order of resolution changes no result.
     - dense chains of ``+test=depchain`` and ``+test=workload``
     - passed in run r06
   * - F9
     - Broken names while other fields wait.
     - case held
     - A name broken by containment of a temporal selection resolves on the
       temporal path, once it is free. The specification was aligned.
     - ``+test=errors``, ``+test=depchain``
     - passed in run r06
   * - F10
     - Two fields completing in one cycle.
     - case held
     - Each result goes to its own position.
     - ``make loop-check``, two results never on one position
     - passed in run r06, failed on a mutated design (run r05)
   * - F11
     - The tag table overwritten while a name is resolved.
     - risk
     - The invariant is now checked: no selection arrives for a tag with
       none pending, and no count reaches seven.
     - ``make loop-check``
     - passed in run r06, failed on a mutated design (run r05)
   * - F12
     - The selection now arrives in the cycle of its record write. Three
       statements of the documents said it came after.
     - fault (documents)
     - The specification and the interface specification now give the same
       cycle, and why the read still follows the write.
     - ``make loop-check``, record written by the time its name resolves
     - fixed; passed in run r06, failed on a mutated design (run r05)
   * - F13
     - The longer resolution path and the crossbar's valid now driving the
       tag table.
     - risk
     - Synthesis missed the clock by 251 ps through the forwarded selection.
       The response is decoded from the held field, the head's points and
       tags are registered, and the clear of a broken name is delayed.
     - synthesis, placement and sign-off timing; fanout report
     - fixed; setup met in run r06
   * - F14
     - An early temporal name holds the temporal unit while the CU before
       is still in the builders.
     - risk
     - No deadlock, since both CUs share one stamp. The descriptor-to-index
       path can grow.
     - ``+test=depchain`` (columns of CUs naming a temporal selection, and
       the held-job case), ``make loop-check`` account of that chain and
       pass account
     - provoked in release 1.4: the held-job case takes 283 cycles from
       descriptor to next index, against 281 in a copy that gives the job
       the pass register first, because the next CU's evaluation takes the
       register between the job's centre and corner passes. The
       temporal-hold chain cannot show it (22 cycles in each of its 28
       indices), since its jobs never wait. The loop's cycles are not
       pinned in this release
   * - F15
     - The expected interval was one cycle short.
     - risk (figure)
     - Documents give the measured figure of a named run.
     - ``+test=workload``
     - 29.98 cycles in run r05
   * - F16
     - The order of resolution is not visible at the ports, so mutants of it
       survive output comparisons.
     - risk
     - The checks of ``make loop-check`` see the timing of the selection and
       requests, not the order of fields.
     - ``make loop-check``
     - open, such a mutant changes only the loop account
   * - F17
     - The change alters the architecture and needs entries here.
     - process
     - This table.
     - -
     - done

Clock gating change
===================

The clock gating of release 1.2 was reviewed before its RTL was written, by
one reading of the requirements and of the plan with that change, working
cases through it. Three faults held and the plan was fixed. The other cases
worked (enable setup of a register-fed gate at SS with about 680 ps left,
reset terms in the enables, scan shift through the test enables, the SRAM
groups, the north and west pins and the hold buffers) gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R12
     - The cell target took its saving from a count that kept the hierarchy,
       about 7% above a flat one, against a flat count with inferred gates.
       Flat against flat the cut is 14.6%, so no design that keeps its
       function could reach the target of 80,000 cells.
     - serious
     - The release 1.1 RTL is synthesized flat with gates inferred by
       synthesis as the bound, and the gated RTL must come within 3% of it.
     - both flat counts and the gated count, and the groups that keep their
       multiplexer (run records r14 and r15)
     - passed: the bound is 86,044 cells (run r14) and the gated RTL
       synthesizes to 78,086 (run r15), 9.2% below it. Five groups keep
       their multiplexer because their enables are late
   * - R13
     - A registered enable opens the gate one edge late. The descriptor
       queue would store beat 1 of a two-beat command in the place of
       beat 0, because the skid buffer has already moved on.
     - serious
     - An enable is the load condition of the same cycle, timed as a setup
       path to the gate. A group whose enable cannot meet timing keeps its
       multiplexer.
     - ``+test=stalls`` (valid dropped between beats with random data),
       on the gated RTL and netlist
     - passed on the gated RTL (run r15) and on the netlists (gate-level
       runs of sign-off runs r19 and r20). Copies with a registered enable on the
       command queue, the temporal descriptor, a port skid output or the
       list queue failed the stalls and workload runs
   * - R14
     - A gate on ``u_nbr.res_motion[p]`` has ``held_position == p`` in its
       enable. With ``temporal_busy`` high and ``temporal_held`` at 13,
       ``field_position[13]`` lies past the array and is x in the RTL. The
       paired equivalence job compares gate enables and would fail on it.
     - serious
     - The read by ``temporal_held`` is kept in range in the RTL before any
       gate is added, so equivalence needs no bound there.
     - ``make equiv`` on the first gated netlist, before layout
     - passed: ``temporal_held`` holds three bits (commit 0a43318), and
       the paired job proved every register and gate enable of the first
       gated netlist equal to the RTL with no bound (run r15, 563 s)

Hold repair change
==================

The hold repair of release 1.3 was reviewed before any setting changed, by one
reading of the requirements and of the plan with that change, working cases
through it against the release 1.2 layout. Five faults held and the plan was
fixed. The results below name the runs that settled them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R15
     - The cause of the extra hold buffers was to be read from clock report
       lines that do not show it. The "all registers" spread at SS tops out
       at the SRAM clock pins, and the skew between registers joined by a
       path (107.8 ps at FF) counts checks into clock gates and SRAMs, more
       than any two flop clock pins can differ by. A new SRAM tap and
       tighter balance alone would leave most of the 7,264 extra buffers.
     - serious
     - Hold buffers are counted by the class of their endpoint and path in
       the release 1.2 layout and in a rebuild of release 1.1 through the
       clock-tree stage, before any setting changes. The clock report gives
       flop-only spread, gated against free flops and the SRAM pins against
       the flop mean, with the gate-enable checks apart.
     - count and report of run r24
     - passed: 9,451 of the 14,079 clock-tree stage buffers of release 1.2
       sit on scan links between gate groups, more than the whole increase
       over release 1.1. Flops alone spread over 21.3 ps at FF, gated and
       free flops differ by 0.9 ps on average, and the SRAM pins arrive 35
       to 45 ps after the flop mean
   * - R16
     - A scan link from one gate's flops into another's loses about 6 ps of
       hold to the derate on the unshared branches, however well the
       nominal arrivals match. Scan stitching by place ignores the gates,
       so such links are common.
     - serious
     - The hold budget of the specification includes that term. The chains
       are stitched so that one gate's flops follow one another, with chain
       count, clocks and balance unchanged. The tree's skew setting stays.
     - class count before and after, scan shift simulation and the
       floorplan check's chain items on the restitched netlist
     - passed: links between gate groups fell from 9,175 to 293 and their
       buffers from 10,294 to 9 in the final netlist (run r31). The term is
       about 10 ps at FF (run r24). Scan shift and the floorplan check
       passed on the restitched netlist
   * - R17
     - SRAM inputs lose at least 12.4 ps from repair to sign-off and other
       endpoints about 4 ps, so one margin either leaves the SRAM inputs
       below their 15 ps or pads the rest three times over.
     - serious
     - Each class's margin comes from its own measured loss; SRAM inputs keep
       15 ps on top of theirs.
     - hold at the SRAM inputs against 0 and 15 ps at sign-off; the loss by
       class in the run record
     - passed: margins 5 and 3 ps for flops and ports, 31 and 26 ps for SRAM
       inputs (run r24); SRAM input hold 22.0 ps at FF (run r31)
   * - R18
     - A post-route repair that reads one SPEF with both corners defined
       reads FF hold a few ps off sign-off, and in shift mode with
       ``scan_en`` held at 1 it leaves the flops behind the gates untimed,
       while the worst signed-off hold is a scan path.
     - serious
     - The stage reads parasitics extracted in a session of their own,
       times one corner a session, frees ``scan_en`` in the functional
       constraints and aims at the bar plus the measured difference to
       sign-off. The sign-off command's slack and electrical checks judge a
       candidate layout.
     - the stage's worst hold and setup against sign-off's on the same
       layout, per corner
     - passed: +11.7 ps hold at FF against sign-off's +11.0 ps, and +26.4 ps
       setup at SS against +34.4 ps, on the release 1.2 layout (run r24)
   * - R19
     - Repair on the final database finds the rows filled, extraction before
       saving drops the router's patches, and a stage that writes GDS itself
       skips the finish stage's checks while crossbar registers sit at 32
       sink pins. Calling it an ECO would mix it up with a requested change.
     - serious
     - The stage runs on the routed database before the finish stage, saves
       before any extraction, and leaves fill, checks, extraction, GDS and
       views to the finish stage. It is called the post-route repair stage.
     - the finish stage's checks on its output, and a clean ``make signoff``
     - passed: with its 1 ps target the stage changed nothing on the final
       layout; with a 6 ps target it added 48 hold buffers and routed
       114 nets again with no violation (run r29). The finish stage found
       0 routing, antenna and fanout faults (runs r28, r31 and r34), and
       clean ``make signoff`` gave SIGNOFF PASS (run r34)

Testbench change
================

The testbench work of release 1.4 was reviewed before it started, by one
reading of the requirements and of the plan with that change, working cases
through it against the release 1.3 testbench. Five faults held and the plan
was fixed. The results below name the runs that settled them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R20
     - A check bound to the clock gate wrapper to catch survivor 17 would
       reach inside the design, which the sign-off command's testbench may
       not do. Every testbench run also runs on the flat synthesized and
       final netlists, where ``u_seq.u_state_gate`` and the wrapper do not
       exist, so the testbench would fail to build there or check nothing.
     - serious
     - The testbench observes the ports only. Checks on internal signals
       stay in the loop check, which binds them to the RTL in the project's
       simulator, and survivors with no effect at the ports (17, 0, 30)
       stay listed with their reading.
     - the gate-level runs of the release sign-off
     - fixed: the testbench holds no reference inside the design, and every
       run passed on the synthesized and final netlists from three random
       starts and from all ones (gatesim, 24 of 24 items, run r39)
   * - R21
     - Mutant 102 delays the resolution of a named temporal field by one
       pass. The design takes k cycles for the sequence, below the stated
       bound, and the mutant k + 1 or more, still below it, so a case that
       checks the bound passes the mutant.
     - serious
     - A case that judges a cycle checks the exact cycle that the
       specification states for that sequence at the ports. The dependent
       loop's cycles are not pinned in this release, because the next
       release reworks the loop, so 102 stays listed with its reading.
     - each new cycle check seen to fail on the mutant or copy it is
       written for
     - fixed: the new depchain case fails on a copy with mutant 95 at the
       first MV beat of its first case, in both simulators. No cycle case
       was written, since the loop's cycles are not pinned, and 102 stays
       listed with its reading
   * - R22
     - The workload run gives the activity for power. A new generator that
       changes the mix of CU sizes, kinds and stalls would move the power of
       the unchanged release 1.3 layout and every testbench figure, so they
       would no longer compare with 24.43, 24.83 or 47.96 mW.
     - medium
     - The generator keeps the mix, every figure and the workload power of
       the release 1.3 layout are measured again and recorded as the new
       baseline beside the old figures and their runs, and releases are
       compared on one stimulus.
     - the figures before and after in the release record
     - fixed: both simulators give the same port traces and figures in all
       24 compared runs (``make sim-compare``). On the new stimulus the
       release 1.3 layout draws 24.93 mW (24.43 before) and the 8x8
       interval is 6.82 cycles (6.84), recorded as the new baseline (runs
       r36 and r37)
   * - R23
     - The sequencer is stalled by ``mv_ready`` low, so ``u_state_gate`` is
       closed when ``rst_n`` falls. During the reset the output buffer and
       the lanes clear, the stall ends, and in a copy without ``~rst_n`` in
       the gate enable the load term rises, the gate opens and the flops
       take their reset values through the data path, so the copy passes.
     - medium
     - Each reset case keeps the group's load term low for the whole reset
       (for example a sequencer waiting for a merge index, which no port
       accepts in reset), confirmed on the copy without the reset term.
     - the copy failing a sign-off testbench run from the testbench's own
       start
     - fixed: every gated case keeps the load terms low for the whole reset,
       and the copy without ``~rst_n`` in the ``u_seq.u_state_gate`` enable
       fails ``+test=resets`` in Verilator from the testbench's own start
       (STATUS reads 0, expected 1), which the release 1.3 testbench passed
   * - R24
     - A change that makes a descriptor pass one cycle late lands, because
       the loop check that sees it would run only in ``make signoff``, and
       an F1-class mutant also survives the mutant check, which reads the
       testbench alone.
     - medium
     - Continuous integration runs the loop check at one seed from a random
       start on the runs that name CUs in flight, and ``make signoff`` runs
       all of it. An F1-class survivor is read and listed as such.
     - the one-cycle-late copy failing the loop check as continuous
       integration runs it
     - fixed: the one-cycle-late copy fails the loop check in the ten runs
       that name CUs in flight, from the testbench's start and from a random
       start at seed 2, as continuous integration runs it. Continuous
       integration took 21 min 10 s on commit efed9d1 with two sign-off
       runs beside it

Dependent-CU loop, third attempt
================================

The plan of release 1.5 was reviewed before the RTL changed, by one reading
of the requirements and of the plan with the design of release 1.4. Four
faults held and the plan was fixed. The results below name the runs that
settled them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R25
     - Projecting both lists and both components of an inherited source in
       one pass needs four datapaths in each inherited pipe, about 13,000
       cells and 2,600 um2, and fallback units for every candidate that can
       land in one cycle add about 2,800 um2. Placement would reach about 66%
       and synthesis about 105,000 cells.
     - serious
     - A source named by tag is projected once in the neighbour unit's
       evaluator, at the CU's top-left corner with signed offsets, the other
       corners from that sum by the width and height shifts. Sources in
       memory keep the pipes' four steps. Fallback flags are computed for the
       five placed entries, which the paper account shows smaller than flags
       for the landing candidates.
     - the paper account's size table against the synthesized and placed
       figures
     - fixed: the paper account estimated about 100,000 cells and 61.9%
       placed. The release synthesizes to 91,742 cells in the flow and places
       at 59.4% of the core (run r45), and the list with five flag units grew
       by about 1,455 um2 against the 2,264 um2 estimated
   * - R26
     - Where A1 names the CU in flight (the second and fourth 8x8 CU of each
       16x16 quad) the subblock temporal candidate follows A1's motion, and
       the sequencer's prefetch, started from the completed list, adds two
       cycles, so the mean stays near 17 cycles even with affine named CUs.
     - moderate
     - The prefetch of the next head starts from the temporal unit's result
       at the list. The paper account names this chain as the floor.
     - the loop account of ``make loop-check`` per z-order position
     - fixed: at P1 and P3 with an affine named CU the loop takes 18.23 and
       18.00 cycles against the paper's floor of 18 (``make loop-check``,
       run r44). The account's mean over the workload mix was 17.8, and the
       workload run gives 17.59
   * - R27
     - A CU is stamped, and a CTU start takes effect, only at the head of the
       command queue. CP4 read at the command's arrival would use the stamp
       of the CTU before and read the old picture's tile at a picture start.
     - moderate
     - CP4, the subblock temporal candidate and the projections of sources in
       memory start when the CU is captured at the head of the command queue,
       where it is stamped.
     - the testbench's picture-start and CTU runs (``ctu``, ``tiles``,
       ``workload``) in both simulators and on the netlists
     - fixed: every testbench run passes in the project's simulator, in the
       sign-off command's bench and on the synthesized and final netlists
       (runs r43 and r45)
   * - R28
     - The selection of a CU in flight is handed over while the record read
       stays for tagged CUs selected earlier, so a mutant that holds the
       choice of route at 0 moves only the loop's cycles and survives.
     - moderate
     - Every tagged source takes its model from the selection kept in the tag
       store, and records are read only for sources in memory. There is one
       route to each inherited model.
     - the mutant draws of the release, survivors read and listed
     - fixed: no record is read for a tagged source. The survivors of the
       three draws on the release RTL are read in the test plan (runs r44,
       r45 and r46)
