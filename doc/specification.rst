=========================
Canmore-AMC specification
=========================

Canmore-AMC (block ``amc``) derives the subblock merge candidates of one
H.266/VVC decoder pipe. For each coding unit (CU) coded in subblock merge mode
it builds the complete five-entry list before the merge index is parsed, takes
the index when it arrives, and expands the chosen candidate into one motion
vector (MV) per subblock for motion compensation. Affine selections also leave
their control-point MVs (CPMVs) on a writeback port and in the block's CPMV
memory, so that later CUs can inherit them. The block is a flat ASAP7 macro of
about 92,000 cells at synthesis (run r45) and eight SRAMs, clocked at
1.1 GHz (909 ps), with two expansion lanes.

The results are bit-exact to ITU-T H.266 | ISO/IEC 23090-3, Versatile Video
Coding, clause "Derivation process for motion vectors and reference indices in
subblock merge mode" and the clauses that it calls. The rules below are the ones
that the reference model and the testbench implement. Port-level behaviour,
bit layouts and the APB registers are given in the Canmore-AMC interface
specification.

Operation
=========

Commands arrive on the command port in order. A CTU start advances the CPMV
bank and names the collocated tiles that the new CTU needs. A merge CU brings
the CU's position, size, slice fields, the motion at its seven neighbour
positions and, for the five inherited positions, where an affine neighbour's
model can be found. An affine record stores the CPMVs of an affine CU that was
not coded in subblock merge mode. Each merge CU and affine record is stamped,
when it reaches the head of the command queue, with the CPMV bank and the
collocated buffers and generations that are current once every earlier
command has taken effect, and all later memory accesses made for it use the
stamp.

A neighbour may carry final motion or name, by tag, an earlier CU of the same
CTU that is still being decided. The neighbour unit resolves such names in
command order. It keeps the selection of each tag (the chosen entry and its
CU fields) and evaluates the named CU's motion at the neighbour's position from
that selection when it is needed, so the naming CU gets the right motion
however late its command arrives. At an inherited position it projects the
named CU's model to the naming CU's corners from the same selection. The rules
are given in "Neighbours named by tag".

Four builders make the candidates: the left inherited pipe (A0, A1), the above
inherited pipe (B0, B1, B2), the constructed builder and the temporal unit.
Work that no name affects starts when the CU reaches the head of the command
queue: the inherited pipes read and project a source in the CPMV memory or in
the CTU row above, and the temporal unit derives CP4 and, once A1 is final,
the subblock temporal candidate. The CU passes to the builders as a resolved
descriptor when its names are resolved. The list unit places the results in
one step, fills the list to five entries, and computes the fallback flag of
each affine entry and list. It holds two lists, so the next CU's list is built
while the current one waits for its index or is being expanded. The steps are
given in "List building".

When the index is taken, the crossbar copies the chosen entry to each lane and
to the writeback unit. Each lane produces one MV per cycle. The output packer
places the lane results into 256-bit beats. An affine selection writes its
record into the CPMV memory and then offers one writeback beat per predicted
list. A temporal selection writes no record and sends no writeback beat.

Numbers and rounding
====================

MVs are 18-bit two's complement in 1/16 luma sample. Affine model terms carry
seven more fraction bits and need at least 36-bit signed arithmetic.

.. code-block:: text

   clip18(v)   = min(max(v, -131072), 131071)
   round(v, s) = (v + (1 << (s - 1)) - (v >= 0 ? 1 : 0)) >>> s      for s > 0

``round`` takes a value that lies exactly half-way between two results toward
zero, in both signs, as the standard's rounding of MVs does.

The affine model of a CU with CPMVs ``c0``, ``c1``, ``c2`` and size
``W = 1 << lw``, ``H = 1 << lh`` is:

.. code-block:: text

   sh  = c0.x << 7                      sv  = c0.y << 7
   dhx = (c1.x - c0.x) << (7 - lw)      dvx = (c1.y - c0.y) << (7 - lw)
   six-parameter:  dhy = (c2.x - c0.x) << (7 - lh)    dvy = (c2.y - c0.y) << (7 - lh)
   four-parameter: dhy = -dvx                         dvy = dhx

   mv(px, py).x = clip18(round(sh + dhx * px + dhy * py, 7))
   mv(px, py).y = clip18(round(sv + dvx * px + dvy * py, 7))

Here ``(px, py)`` is relative to the CU's top-left corner. Subblock ``(i, j)`` of
the 4x4 grid is evaluated at ``px = 2 + 4i``, ``py = 2 + 4j``. When the fallback
flag of a list is set, all subblocks of that list take the MV at the centre,
``px = W >> 1``, ``py = H >> 1``.

Fallback flag
-------------

The flag is computed per entry and list from that list's ``dhx``, ``dvx``,
``dhy`` and ``dvy``. An entry is bi-predicted when both of its lists predict.

.. code-block:: text

   w4 = 4 * (2048 + dhx)    h4v = 4 * dvx    wy = 4 * dhy    hy = 4 * (2048 + dvy)
   maxW4 = max(0, w4, wy, w4 + wy)       minW4 = min(0, w4, wy, w4 + wy)
   maxH4 = max(0, h4v, hy, h4v + hy)     minH4 = min(0, h4v, hy, h4v + hy)
   bxWX4 = ((maxW4 - minW4) >> 11) + 9   bxHX4 = ((maxH4 - minH4) >> 11) + 9
   bxWXh = ((max(0, w4) - min(0, w4)) >> 11) + 9
   bxHXh = ((max(0, h4v) - min(0, h4v)) >> 11) + 9
   bxWXv = ((max(0, wy) - min(0, wy)) >> 11) + 9
   bxHXv = ((max(0, hy) - min(0, hy)) >> 11) + 9

   bi-predicted entry:  fallback = (bxWX4 * bxHX4 > 225)
   uni-predicted entry: fallback = not (bxWXh * bxHXh <= 165 and bxWXv * bxHXv <= 165)

A bi-predicted entry is judged by the 225 test alone, and a uni-predicted
entry by the two 165 tests alone. A list with ``pred`` 0 and all temporal
entries have the flag clear. For example, a 16x16 bi-predicted
four-parameter entry with ``c0 = (0, 0)`` and ``c1 = (2048, 0)`` gives
45 x 45 > 225, so it falls back and every subblock takes (1024, 1024).

Temporal scaling
----------------

A collocated MV ``m`` is mapped to a target list through the scale-table entry
``e`` that its reference selects. The mode ``SCALE_NONE`` makes the list
unavailable and ``SCALE_COPY`` passes ``m`` unchanged. With ``SCALE_MUL`` each
component is scaled by the signed 13-bit factor:

.. code-block:: text

   p = e.factor * m
   scaled = clip18(round(p, 8))

For example ``p = 128`` and ``p = -128`` both give 0. The table replaces the
distance scale factor of the standard's clause "Derivation process for
collocated motion vectors", which firmware computes per slice, so the block
needs no divider.

Candidate derivation
====================

The CU lies at ``(xCb, yCb)`` with size ``W x H``. Its CTU, 128 luma samples
square, lies at ``(xCtb, yCtb)``. The neighbour positions are:

======  ======================
Name    Position
======  ======================
A0      (xCb - 1, yCb + H)
A1      (xCb - 1, yCb + H - 1)
A2      (xCb - 1, yCb)
B0      (xCb + W, yCb - 1)
B1      (xCb + W - 1, yCb - 1)
B2      (xCb - 1, yCb - 1)
B3      (xCb, yCb - 1)
======  ======================

List order
----------

The list holds, in this order, the subblock temporal candidate (SbCol), the
left inherited candidate, the above inherited candidate, the constructed
candidates Const1 to Const6, and zero candidates. Each unavailable candidate is
skipped, and nothing is pruned. The list is cut at the slice's ``max_cand``
(1 to 5), and the slots from ``max_cand`` to 4 hold zero candidates. A zero
candidate is four-parameter with all CPMVs 0, L0 predicted with reference
index 0, and L1 predicted with reference index 0 only in a B slice.

In a four-parameter entry ``cpmv2`` is 0 in the list, in the records that
selections write and on the writeback port. Records written by an affine
record command are stored as given (see "CPMV memory"). A list with ``pred`` 0 has reference index 0, CPMVs 0 and
fallback 0.

Inherited candidates
--------------------

The left pipe scans A0 then A1, and the above pipe B0, B1 then B2. Each takes
the first position whose resolved source is not none and gives at most one
candidate, with the neighbour's prediction flags and reference indices per
list and its model type.

A source in the CPMV memory gives the neighbour's records for both lists from
the stamped bank or the other one. The neighbour's origin is the CU's CTU
when the bank is the CU's stamped bank, and otherwise the CTU to the left
(``xCtb - 128``, same ``yCtb``). From the L0 record at address ``addr``:

.. code-block:: text

   xNb = origin.x + (addr[3:0] << 3) + (x4 << 2)
   yNb = origin.y + (addr[7:4] << 3) + (y4 << 2)
   W' = 1 << log2_w     H' = 1 << log2_h     six = six_param

The neighbour's model is its CPMVs put through the formulas of "Numbers and
rounding" with the neighbour's ``log2_w`` and ``log2_h``.

A source in the CTU row above uses the command's above-row model. Per list the
base is ``mv_bl``, ``dhx = (mv_br.x - mv_bl.x) << (7 - log2_w)`` and ``dvx``
likewise, with ``dhy = -dvx`` and ``dvy = dhx``, so this model is always
four-parameter. Then ``xNb = above.x`` and ``yNb = yCb``. The candidate's type
still follows ``above.six_param``.

A source named by tag uses the named CU's selection as the neighbour's model
(see "Neighbours named by tag").

The candidate's CPMVs are the neighbour's model evaluated at the CU's corners,
with the rounding and clipping of the model formula:

.. code-block:: text

   c0 at (xCb - xNb,     yCb - yNb)
   c1 at (xCb + W - xNb, yCb - yNb)
   c2 at (xCb - xNb,     yCb + H - yNb)      six-parameter candidates only

Constructed candidates
----------------------

Four corners are formed, each carrying both lists' motion:

======  ==================================================================
Corner  Source
======  ==================================================================
CP1     first available of B2, B3, A2
CP2     first available of B1, B0
CP3     first available of A1, A0
CP4     temporal bottom-right motion, reference index 0, per-list ``pred``
======  ==================================================================

======  =======  ===============  ==========================================
Entry   Corners  Type             Derived CPMV
======  =======  ===============  ==========================================
Const1  1, 2, 3  six-parameter
Const2  1, 2, 4  six-parameter    c2 = clip18(CP4 + CP1 - CP2)
Const3  1, 3, 4  six-parameter    c1 = clip18(CP4 + CP1 - CP3)
Const4  2, 3, 4  six-parameter    c0 = clip18(CP2 + CP3 - CP4)
Const5  1, 2     four-parameter
Const6  1, 3     four-parameter   c1 from CP1 and CP3, below
======  =======  ===============  ==========================================

.. code-block:: text

   Const6:  c1.x = clip18(round((CP1.x << 7) + ((CP3.y - CP1.y) << (7 + lw - lh)), 7))
            c1.y = clip18(round((CP1.y << 7) + ((CP1.x - CP3.x) << (7 + lw - lh)), 7))

A combination needs all of its corners available. A list of the
combination is used when all its corners predict that list with the same
reference index, and the combination is available when at least one list is.
That common index is the candidate's reference index. Const1 to Const4 are
formed only when the slice's ``six_param_en`` is set.

Subblock temporal candidate
---------------------------

SbCol is formed only when both ``tmvp_en`` and ``sbtmvp_en`` are set. Its
motion shift is taken from A1 when A1 is available:

#. If A1 predicts L0 with ``ref_idx`` equal to ``col_ref_idx_l0``, the shift is
   A1's L0 MV.
#. Otherwise, in a B slice, if A1 predicts L1 with ``ref_idx`` equal to
   ``col_ref_idx_l1``, the shift is A1's L1 MV.
#. Otherwise the shift is 0.

In whole luma samples ``sx = shift.x >>> 4`` and ``sy = shift.y >>> 4``. A point
``(x, y)`` maps to the collocated position

.. code-block:: text

   cx = Clip3(xCtb, min(picW - 1, xCtb + 131), x + sx)
   cy = Clip3(yCtb, min(picH - 1, yCtb + 127), y + sy)

and reads the pair of collocated words (L0 and L1) of the 8x8 block at
``(cx >> 3, cy >> 3)``. ``picW`` and ``picH`` come from the PIC_SIZE register.

The subblock motion of a pair for target list X is ``sub(pair, X)``:

#. If word X predicts, word X is used.
#. Otherwise, if the other word predicts and ``no_backward_pred`` is set, the
   other word is used.
#. Otherwise list X is unavailable.

The word's ``ref_id`` selects ``table[table_bank][X][ref_id]``, which scales the
MV as in "Temporal scaling". The reference index is 0. The same rule gives the
motion of a temporal selection named by tag (see "Neighbours named by tag").

The centre point is ``(xCb + W/2, yCb + H/2)``. When neither centre word
predicts, SbCol is unavailable. Otherwise the centre motion ``ctr_X`` is
``sub(pair, X)`` for L0 and, in a B slice, for L1, and SbCol is available
when any ``ctr_X`` is. The entry keeps the centre motion in ``lX.cpmv0`` and
``lX.pred`` with reference index 0, and the shift ``(sx, sy)`` in ``l0.cpmv1``.

The 8x8 subblock ``(i, j)`` is read at ``(xCb + 8i + 4, yCb + 8j + 4)``. An intra
pair (neither word predicts) takes the centre motion. Otherwise each list takes
``sub(pair, X)``, and when no list is available the subblock takes the centre
motion for both lists.

Bottom-right motion
-------------------

CP4 is read at ``(xCb + W, yCb + H)`` without the SbCol clipping, from the pair
at ``((xCb + W) >> 3, (yCb + H) >> 3)``. It exists only when ``tmvp_en`` is set,
``yCb >> 7`` equals ``(yCb + H) >> 7``, ``xCb + W < picW`` and ``yCb + H < picH``.
Each list X (L1 only in a B slice) is ``corner(pair, X)``, and CP4 is available
when any list is. ``corner`` chooses the word differently from ``sub``:

#. If neither word predicts, list X is unavailable.
#. If only one word predicts, that word is used.
#. If both predict, ``no_backward_pred`` selects word X, and otherwise
   ``col_from_l0`` selects word L1 when set and word L0 when clear.

The chosen word is scaled through the table as for ``sub``, and the reference
index is 0.

Neighbours named by tag
-----------------------

A neighbour field in state NB_TAGGED, and an inherited source of kind
IH_TAGGED at the same position, name an earlier merge CU by its tag. The
neighbour unit holds the merge CUs in command order and resolves the names of
the CU at its head by these rules:

* A name refers to the newest earlier merge CU that carried the tag. A CU may
  name its own tag, which then refers to the previous holder of the tag.
* The naming CU waits until every earlier CU with that tag has been selected.
* A name is broken when no merge CU with that tag has been resolved since the
  latest CTU start, or when the named CU does not contain the neighbour's
  position. A broken name makes the neighbour, and the inherited source at the
  same position, unavailable and sets ERROR.tag.

The named CU's selection then gives the neighbour's motion at its position
``(px, py)``:

* An affine selection gives, for each list that it predicts, the list's
  reference index and the MV of the named CU's 4x4 subblock that contains the
  position, or its centre MV when the list's fallback flag is set. At an
  inherited position it is an affine neighbour with the selection's CPMVs,
  model type, prediction flags and reference indices, and the named CU's
  position and size as ``xNb``, ``yNb``, ``W'`` and ``H'``. Its fallback flags
  play no part. No CPMV record is read for it.
* A temporal selection gives the motion of the named CU's 8x8 subblock that
  contains the position, formed as in "Subblock temporal candidate" with the
  naming CU's slice fields and table bank, and no inherited source. Both CUs
  lie in one CTU and therefore in one slice.

The names of one CU resolve out of order. Each cycle the neighbour unit takes
the lowest field whose name can be resolved, either because every earlier CU
with its tag has been selected or because the name is broken, so a field that
names a CU selected long before does not wait behind one that names the CU
still in flight. Two paths work side by side:

* The affine path takes one field per cycle: every inherited source, every
  name with no CU resolved since the CTU start, and every neighbour whose
  named CU has an affine selection. A broken name resolves at once. The
  evaluator computes both lists of the position in one pass and returns them
  4 cycles later.
* The temporal path takes the neighbours whose named CU has a temporal
  selection, one request at a time. A named CU that does not contain the
  position breaks the name at once. Otherwise the path keeps its request to
  the temporal unit unchanged until the unit takes it, which happens once the
  request's last pass has entered the pass register, and issues the next
  field at once. The unit answers up to two taken requests in issue order,
  each one cycle after its last pass lands, about 10 cycles after it was
  requested, so evaluations follow each other every 3 to 4 cycles.

The evaluator projects an inherited source in one pass as well. It evaluates
the named model at the naming CU's top-left corner, with signed offsets from
the named CU, and forms the other two corners from that sum by adding the
gradients shifted by the naming CU's ``log2_w`` and ``log2_h`` before rounding,
so the three corners of both lists come out together. This equals the formula
of "Inherited candidates". The candidate is handed to the tag register of the
source's pipe in the cycle that it lands. Because a source in the CPMV memory
or in the CTU row above is always available, an inherited source named by tag
is evaluated only when no such source comes before it in its pipe's scan order.
Otherwise it resolves without an evaluation, although a broken name still sets
ERROR.tag. An inherited source whose named CU has a temporal selection resolves
at once with no candidate. While a pipe's tag register still holds the
candidate of the CU before, which lasts until the list takes that CU, the
inherited fields of that pipe that need an evaluation wait.

The crossbar's entry is loaded into the neighbour unit's own selection
register (``sel``, with one hit bit per tag in ``sel_hit``) at the end of
cycle 2 after its index handshake, so that the selection crosses the block in
a cycle of its own. It is valid there in cycle 3, the cycle in which the CPMV
record of an affine selection is written, and a field that names it can
resolve in that cycle from the register. The tag store takes it at the end of
cycle 3. The descriptor passes to the builders as soon as the last result
lands, in the cycle that it lands. The order in which the fields of one CU
resolve changes no output.

Expansion
=========

An affine selection produces the L0 subblocks, if L0 predicts, and then the L1
subblocks, each list in raster order over the ``(W/4) x (H/4)`` grid. Each lane
is free to take either list, and ``LANES`` subblocks leave per cycle.

A temporal selection produces one 8x8 subblock per cycle in raster order over
``(W/8) x (H/8)``. Lane 0 computes L0 and lane 1 computes L1 from the pair read
at the subblock's point. The rate is the same at every value of ``LANES``,
because both lists are read from single-port macros at one address per cycle.

======================================  ===================================
Selection                               Expansion cycles
======================================  ===================================
affine                                  ceil(W * H / (16 * LANES)) per predicted list
temporal                                W * H / 64
128x128 bi-predicted affine, 2 lanes    1,024
128x128 temporal                        256
8x8 bi-predicted affine, 2 lanes        4
======================================  ===================================

Units
=====

=========================  ==================================  ==============================================================
Module                     Instance                            Role
=========================  ==================================  ==============================================================
amc                                                            top, port registers, reset synchronizers, SRAM instances
amc_skid                   u_cmd_port, u_colrsp_port,          two-entry port registers next to the pins
                           u_colreq_port, u_wb_port
amc_cmd_in                 u_cmd_in                            beat assembly, opcode decode, stamps, affine record writes
amc_nbr                    u_nbr                               tag resolution, selection register, kept selections,
                                                               projection of inherited sources named by tag,
                                                               descriptor output
amc_inherit                u_inherit_left, u_inherit_above     capture at the head, CPMV reads, projection to the CU's
                                                               corners, tag register, results in CU order
amc_construct              u_construct                         corners CP1 to CP4, Const1 to Const6
amc_temporal               u_temporal                          CP4 and SbCol from the head, tag evaluation, tiles,
                                                               collocated ports
amc_list                   u_list                              list order in one step, zero fill, fallback flags, two
                                                               list slots
amc_xbar                   u_xbar                              merge index port, cloned selects, crossbar, entry copies
amc_seq                    u_seq                               index readiness, prefetch, subblock order, temporal reads,
                                                               beat headers
amc_lane                   g_lane[*].u_lane                    multiply, add, round and clip, one MV per cycle
amc_mv_out                 u_mv_out                            beat packing, output skid buffer, pipeline enable
amc_wb                     u_wb                                record writes, CPMV memory arbitration, writeback beats
amc_apb                    u_apb                               APB slave on pclk, APB end of the bridge
amc_regs                   u_regs                              core end of the bridge, registers, scale tables, bank counts
amc_sram_256x128                                               CPMV macro wrapper, clock gate, output capture
amc_sram_256x64                                                collocated macro wrapper, clock gate, output capture
amc_clock_gate                                                 clock gate with test enable
amc_sync, amc_reset_sync                                       two-flop synchronizer, reset synchronizer
=========================  ==================================  ==============================================================

``LANES`` in ``amc_pkg`` sets the size and is 2. The requirements accept 2 to
6, and the plan took the value whose cell count at the first synthesis lay
nearest 50,000. Trial synthesis (run r01) gave 88,599 cells at 2 lanes and
94,008, 96,586, 100,299 and 105,230 cells at 3 to 6, all far above the
plan's 52,400, so ``LANES`` is 2. Two lanes still expand an 8x8 bi-predicted
CU in four cycles and a temporal CU at one subblock per cycle, so the lane
count does not limit the 8-cycle CU interval.

List building
=============

A merge CU reaches the head of the command queue once every command before it
has left the command ingress, and takes its stamp there. The inherited pipes
and the temporal unit capture it in the first cycle in which the neighbour
unit holds it (``head_arrive``), or later when their capture registers are
free, and start the work that no name affects while the neighbour unit
resolves its names. The CU passes as the resolved
descriptor when its names are resolved and every builder and the list unit
can take it. Each builder hands its results to the list unit in CU order.

Inherited pipes
---------------

Each pipe finds the first of its positions whose source lies in the CPMV
memory or in the CTU row above. At the head it captures the CU's fields and
that source, reads the L0 and L1 records of a source in memory, forms the
neighbour's model and projects it to the CU's corners in four steps, one
component of one list per step. The front captures a CU only after it has
handed the previous model to the projection, so the capture can come some
cycles after the CU reaches the head. A CU with such a source passes only
once the source is captured.

A source named by tag is projected by the neighbour unit and lands in the
pipe's tag register (``tag_cand``). A landing from an earlier position in the
scan order replaces the candidate held. At the pass the CU takes the landed
candidate when there is one, because it always comes before a source in
memory or in the row above, and otherwise the projection of that source, or no
candidate. From the pass until the list takes that CU the tag register is held
(``tag_busy``), and the neighbour unit holds the evaluations of the pipe's
inherited fields for the next CU (``ih_hold``). A queue of four entries keeps,
for every CU that passed, which result it takes, and results leave to the list
in that order. A CU does not pass while the queue is full.

Temporal unit
-------------

The temporal unit captures the CU at the head into its capture register
(``desc_*``) as soon as that register is free, and the CU can pass to the unit
from then on. A1's motion shift is taken with the capture when A1 is final by
then, and otherwise later, when the neighbour unit reports A1 final
(``a1_ready``), which is when A1's field and every write to its position are
done. The capture moves into the job registers once the previous job has
issued all its passes and its first pass has landed, and only while fewer than
two loaded jobs still owe their SbCol result to the list and fewer than two
owe their CP4 to the constructed builder.

A job issues its passes in this order: CP4 for L0, CP4 for L1, the SbCol
centre for L0 and the SbCol centre for L1. The L1 passes are issued in a B
slice only. The centre passes wait until the job holds A1's shift. A tag
evaluation of the neighbour unit goes before a job's pass, but never between
the L0 and L1 passes of one job, because an L1 pass reads no memory and takes
the words of the pass before it. The shift of each centre pass in flight is
kept in a queue of two entries (``g_flight``), since the next job can load
before those passes land.

CP4 leaves as soon as its corner passes have landed, and SbCol when its centre
passes have landed. Each is offered straight from the assembly registers and
moves to an output register of its own (``out_corner_*`` or ``out_*``) only if
it is not taken in that cycle, which frees the assembly for the next job.

Constructed builder
-------------------

The constructed builder loads a descriptor straight into its corner registers
when they are free, and otherwise into its spare register, where it waits
until the corners are free. The Const6 CPMV settles in three steps after the
load. CP4 is taken from the temporal unit in the fourth cycle after the load
at the earliest, once the result register is free, and the six combinations
are valid in the next cycle.

List unit
---------

The list unit keeps the CU fields of up to four CUs that passed, in order.
When the results of all four builders are valid for the oldest of them and a
slot is free, it places all five entries in one step and releases every
builder in that cycle. Entry k takes the k-th available source in the order
SbCol, left inherited, above inherited, Const1 to Const6. SbCol counts as
available only when ``tmvp_en`` and ``sbtmvp_en`` are both set. Entries from
``max_cand`` up, and entries left without a source, take zero candidates. The
slot is complete in the next cycle.

Five fallback units, one for each entry, read the placed entries from the slot
and compute their flags in three register stages (differences of the CPMVs,
magnitudes, and block sizes against the limits of "Fallback flag"). The flags
of a slot are valid three cycles after the slot turns complete. The crossbar
first reads them in cycle 2 after the index handshake, and because
``midx_ready`` is registered, that handshake comes at least one cycle after
the slot turns complete. The flags are therefore valid in time for the
earliest handshake, with no cycle to spare.

While neither slot holds a list, the list unit offers the oldest CU's fields
(``next_info``) as soon as its SbCol result is valid (``next_valid``), with
the result's availability (``next_temporal``), so that the sequencer can start
the prefetch before the list is placed.

Pipeline and latency
====================

The merge index arrives 500 ps into the cycle, so it is only registered at the
pins in the cycle of its handshake. From there the path to the first MV beat
is fixed:

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
0      index handshake, value registered in the port register
1      cloned one-hot select registers loaded (at most 32 sink pins each)
2      crossbar, list slot released, index error raised for an index at or
       above ``max_cand``, chosen entry registered at the end of the cycle as
       ``LANES + 1`` copies (one per lane, one for writeback and the record)
       with its CU fields, and once more in the neighbour unit's selection
       register
3      copies valid, gradients and base per lane, first subblock positions
       issued (centre positions for a list with its fallback flag set), CPMV
       record written for an affine selection, selection valid at the
       neighbour unit and written to the tag store at the end of the cycle
4      products registered, writeback beats offered to the port register
       from this cycle on, valid on ``wb_valid`` from cycle 5
5      sums registered
6      round and clip to 18 bits, lane output register
7      beat packing
8      first beat valid on ``mv_valid``
=====  ======================================================================

The latency from the index handshake to the first MV beat is therefore 8
cycles for all CUs while ``mv_ready`` is high, one cycle inside the required
9. For a temporal selection the collocated words of the first subblocks are
read and held before the index arrives, so both kinds take the same path.

``midx_ready`` is raised only when all of these hold:

* the head list is placed in its slot (its fallback flags are valid by the
  time the crossbar reads them, see "List unit")
* at most two beats of the previous CU remain to be issued, so that the lanes
  can start the new CU in cycle 3
* the writeback unit can take a selection (record and beats)
* for a head CU with a SbCol entry, its first collocated words are
  prefetched, no words read ahead for an earlier CU that selected an affine
  entry are still to be dropped, and no temporal CU is still being expanded.
  Its own tile must be the generation of its stamp, and a head CU wider than
  32 samples also waits until its own tile is completely written and column 0
  of its right tile is written.

The sequencer prefetches the first four collocated pairs of a head CU with a
SbCol entry (all of them for a CU of fewer 8x8 subblocks), read as in
"Subblock temporal candidate" with the entry's motion shift. The prefetch
starts from the placed head list, or earlier from the SbCol result that waits
at the list (``next_valid``, ``next_temporal``, ``next_info``, with the shift
taken from the temporal unit's result), provided that neither slot holds a
list and no index is in flight. The prefetch can therefore overlap the
placement of the list and its fallback flags.

Two index handshakes are at least 4 cycles apart. The limit of two beats
rather than three leaves room for the one stall that a low ``mv_ready`` just
before the handshake can cause, so the first beat keeps its cycle.

The output skid buffer drives a registered pipeline enable. When it fills, the
sequencer, lanes and packer hold together, and no result is lost.

Throughput
----------

The plan accepts one 8x8 merge CU every 8 cycles when its neighbours carry
final motion, and closes the loop from one index handshake to the next within
16 cycles when each CU names the one before it by tag (8x8 CUs in z-order).

The 8-cycle figure holds for independent 8x8 CUs in steady state: ``mv_ready``
is high, and every collocated tile that the CUs read is already written. At a
picture start the first CTU's two tiles arrive at one response beat every two
cycles, and a CU whose SbCol point lies in a column not yet written waits for
it (see Collocated buffers), so the interval that includes a picture start
is given as a figure of its own. The testbench run ``+test=workload`` of run
r45 measured, on the testbench's own stimulus:

================================================  ==============  ========
Figure                                            Plan            Measured
================================================  ==============  ========
independent 8x8 CUs, steady state, cycles per CU  8               6.49
independent 8x8 CUs with picture starts           none            7.68
8x8 CUs in z-order named by tag, cycles per CU    16              17.59
index handshake to first MV beat, cycles          8 (at most 9)   8
================================================  ==============  ========

An 8x8 CU holds 64 luma samples, and one pipe's share of the required rate is
2 samples per cycle, which is 32 cycles per 8x8 CU. Independent CUs move 9.9
samples per cycle, and z-order chains at 17.59 cycles move 3.6, above the
share, but miss the plan's loop (30.32 cycles in release 1.4, runs r37 and
r41). The steps of the loop are given in "Dependent-CU loop account", and the
miss is listed with the definitions of the figures in the Canmore-AMC test
plan.

Dependent-CU loop account
-------------------------

This account gives the loop of release 1.5 cycle by cycle, as planned before
its RTL was written. The loop runs from the index handshake of a CU (cycle 0)
to the index handshake of the next CU in z-order, which names it by tag.

In a 16x16 quad of 8x8 CUs coded in z-order, the field that names the CU in
flight depends on the position of the naming CU:

========  =========  ===============================  =========================
Position  Naming CU  Fields naming the CU in flight   Subblock temporal (SbCol)
========  =========  ===============================  =========================
P0        (0, 0)     A0 and the inherited A0          from the stamp
P1        (8, 0)     A1, A2 and the inherited A1      after A1 resolves
P2        (0, 8)     B0 and the inherited B0          from the stamp
P3        (8, 8)     A1, A2 and the inherited A1      after A1 resolves
========  =========  ===============================  =========================

At P0 and P2 the naming CU's A1 lies in a CU selected earlier, so its SbCol
candidate is built while the CU waits at the head of the command queue. At P1
and P3 A1 is the CU in flight, and SbCol must wait for A1's motion.

Common steps, for every position:

=====  ======================================================================
Cycle  Step
=====  ======================================================================
0      index handshake of the named CU
1      index register of the crossbar
2      entry picked, and loaded into the selection register beside the
       neighbour unit
3      selection valid in the tag store, first field naming it issued to
       the evaluator
3+k    field k of n issued (one per cycle, neighbour fields first)
6+n    last result lands, descriptor passes
=====  ======================================================================

Every work item that no pending name affects is finished before the
descriptor passes: CP4 and, at P0 and P2, SbCol from the temporal unit, and
each inherited source in memory or in the row above, projected in its pipe from
the CU's arrival at the head of the command queue. An inherited source named
by tag is evaluated by the neighbour unit's evaluator, which takes one issue
cycle and lands four cycles later like a neighbour field.

Affine selection of the named CU (four- or six-parameter, or a zero
candidate):

=====================  =====  =====  =====  =====
Step                   P0     P1     P2     P3
=====================  =====  =====  =====  =====
fields after index     2      3      2      3
descriptor passes      8      9      8      9
A1 final               (0)    7      (0)    7
SbCol centre passes    early  9-10   early  9-10
SbCol offered          early  15     early  15
constructed result     13     14     13     14
list placed            13     15     13     15
slot complete          14     16     14     16
next index             15     18     15     18
=====================  =====  =====  =====  =====

The constructed builder loads the descriptor into its corners in the cycle
after it passes, settles the Const6 CPMV in three steps and takes CP4, which
is already waiting, so its result comes 5 cycles after the descriptor. The
list places all five entries in one step once all four builder results are
valid, and the slot is complete in the next cycle. ``midx_ready`` follows one
cycle later, since it is registered. For a head list that starts with SbCol,
the prefetch of its first collocated words starts from the temporal unit's
result. At P0 and P2 it is done before the list is placed. At P1 and P3 it
takes two cycles from the SbCol result and ends with the slot, so the next
index is taken 3 cycles after SbCol is offered.

Temporal selection of the named CU: a neighbour field that names it is
evaluated by the temporal unit in 9 cycles, one field at a time, and an
inherited field that names it is unavailable at once. At P0 and P2 one field
is on the temporal path, so the descriptor passes in cycle 12 and the next
index comes in cycle 19. At P1 and P3 A1 and A2 are both on the temporal path.
A1 resolves in cycle 12 and A2 in cycle 21, so the descriptor passes in cycle
21 and the constructed result, 5 cycles later, sets the next index at cycle 28.

Predicted intervals, in cycles:

=============================  =====  =====  =====  =====  =====
Selection of the named CU      P0     P1     P2     P3     mean
=============================  =====  =====  =====  =====  =====
affine or zero                 15     18     15     18     16.5
temporal                       19     28     19     28     23.5
workload mix (19.3% temporal)  15.8   19.9   15.8   19.9   17.8
=============================  =====  =====  =====  =====  =====

The mix is the share of temporal selections among the 8x8 CUs of the
testbench's workload run (113 of 586 on release 1.4 RTL). The floor of the
loop is set at P1 and P3 by the chain A1 evaluation (4 cycles after the
selection), the two SbCol centre passes (issue in cycles 9 and 10) and the
temporal unit's pipeline of 5 cycles, which the list and the registered
``midx_ready`` follow. With an affine named CU the plan's 16 cycles are met at
P0 and P2 and missed by 2 cycles at P1 and P3. A temporal named CU adds the
temporal evaluation of each neighbour field in series, which a second
evaluation path would remove at the cost of a second collocated read port.

Area of the new and widened structures, estimated from ASAP7 cell areas by
synthesizing each structure alone with the project's synthesis script against
the release 1.4 units (hierarchical synthesis of release 1.4, 86,939 cells,
of which flat synthesis keeps 89.9%):

======================================================  ========  ======  =========
Structure                                               Cells     Flops   Area um2
======================================================  ========  ======  =========
evaluator with signed offsets and three corners         +4,637    +1,040  +660
two results per inherited pipe, and the choice          +1,414    +464    +232
temporal second result and second CU's fields           +551      +272    +112
list placed in one step (35 inputs, 228 bits each)      +3,136    0       +460
fallback flags, five units for the placed entries       +14,020   +1,764  +1,804
fallback flags, eight units for landing candidates      +22,430   +3,087  +2,875
selection register at the neighbour unit (296 bits)     +513      +255    +86
======================================================  ========  ======  =========

Flags for the five placed entries need 8,410 fewer cells and 1,071 um2 less
than flags for every candidate that can land in one cycle, so the list
computes them for the placed entries. With all structures the estimate gives
about 100,000 cells at synthesis and 61.9% placed utilization against the 60%
bar (release 1.4: 78,172 cells, 53.8%), and five flag units are the largest
part of that. The design therefore keeps fewer flag units if the measured
figures pass 60%, processing the placed entries in turns within the cycles
that pass before the crossbar reads the chosen entry's flags (two cycles
after the index handshake), and the account is corrected where this costs
cycles.

Measured loop
~~~~~~~~~~~~~

The RTL of release 1.5 follows this account with two differences. The five
flag units fitted under the bar (59.4% placed, see below), so no flags are
processed in turns. Temporal evaluations of names overlap: the temporal unit
takes a request once its last pass is in the pass register and answers up to
two in issue order, one every 3 to 4 cycles, so a second temporal name no
longer waits the 9 cycles of the first. This was added after the first
measurement showed that names of earlier CUs with temporal selections, which
the account leaves out, set most of the interval (20.38 cycles on the
workload run before the change, 17.59 after).

``make loop-check`` on the z-order chain of the depchain run (60 dependent
indices, interval mean 18.28 cycles, worst 27) gave, by position and kind of
the named CU's selection:

=========  ===========  =====  ========  =====
Position   Selection    CUs    Measured  Paper
=========  ===========  =====  ========  =====
P0         affine       11     15.73     15
P1         affine       13     18.23     18
P2         affine       9      16.56     15
P3         affine       9      18.00     18
P0         temporal     4      19.00     19
P1         temporal     3      24.33     28
P2         temporal     7      19.00     19
P3         temporal     4      23.50     28
=========  ===========  =====  ========  =====

At P1 and P3 with an affine named CU the loop is at its floor of 18 cycles.
The intervals above the paper figures at P0 and P2 come from other names of
the naming CU, mostly temporal selections of earlier CUs, whose evaluations
end after the selection of the CU in flight. At P1 and P3 with a temporal
named CU, A1 and A2 now resolve 3 to 4 cycles apart. The workload run gives
17.59 cycles per dependent 8x8 CU against the predicted 17.8, worst 25.

Measured size, against the estimate: synthesis gives 91,742 cells (flow
synthesis of the released RTL; the sign-off command counts its own synthesis
separately) against about 100,000 estimated, and placement 59.4% of the core
against 61.9%. The inherited pipes hold one tag register each with a
four-entry order queue instead of a second result per pipe, and the five
flag units share the CU's shifts and keep only the bits that can pass the
limits, which is why the list grew by about 1,455 um2 instead of 2,264 um2.

Memories
========

=====================  ================  ===========  ========================================
Instance               Macro             Word         Content
=====================  ================  ===========  ========================================
u_cpmv_bank0_l0        fakeram_256x128   record_t     CPMV bank 0, list 0
u_cpmv_bank0_l1        fakeram_256x128   record_t     CPMV bank 0, list 1
u_cpmv_bank1_l0        fakeram_256x128   record_t     CPMV bank 1, list 0
u_cpmv_bank1_l1        fakeram_256x128   record_t     CPMV bank 1, list 1
u_col_buf0_l0          fakeram_256x64    col_word_t   collocated buffer 0, list 0
u_col_buf0_l1          fakeram_256x64    col_word_t   collocated buffer 0, list 1
u_col_buf1_l0          fakeram_256x64    col_word_t   collocated buffer 1, list 0
u_col_buf1_l1          fakeram_256x64    col_word_t   collocated buffer 1, list 1
=====================  ================  ===========  ========================================

Every macro is single-port. Its wrapper gates the macro clock with the access
enable, because the macro's view charges clock energy on every edge, and
captures read data in a register beside the macro.

CPMV memory
-----------

Each bank holds one record per affine CU and list, at the address of the CU's
top-left 8x8 block in its CTU:

.. code-block:: text

   addr = ((y & 127) >> 3) * 16 + ((x & 127) >> 3)

Bits ``x4`` and ``y4`` of the record keep the 4-sample offset of the CU within
that block. One bank is current and the other holds the CTU to the left. The
bank select is 0 after reset and changes at each CTU start, and each merge CU
and affine record uses the bank of its stamp.

Records are written in two ways. An affine selection writes both lists
(including a list with ``pred`` 0) in cycle 3 of its expansion, before its
first writeback beat is offered, unless its bank has passed to a newer CTU:
the second CTU start after the CU gives the CU's bank to the new CTU, and
the selection then leaves that CTU's records in place. The writeback unit
counts, per bank, the merge CUs that have entered the neighbour unit and
are not yet selected, and at a CTU start marks those of the bank it passes
as stale; CUs are selected in the order in which they entered, so the next
selections of that bank are the stale ones. Such a CU lies two CTUs back,
and no inherited source can name it in memory. An affine record command is written once no
earlier merge CU is still in the neighbour unit and neither inherited pipe has
a record read outstanding, because a CTU start may have made the bank that
such a CU reads the current bank. Its fields are stored as given, without the
clamping that merge CU fields get, and ``cpmv2`` of a four-parameter record is
not forced to 0.

Records are read only for inherited sources in memory (IH_MEM_CUR and
IH_MEM_LEFT), by the source's pipe when it captures the naming CU at the head
of the command queue. The naming rules of the interface specification let such
a source name a merge CU only after all its writeback beats were accepted,
which is after its record was written, or the record of an affine record
command, which is written before any later command reaches the head. The read
therefore returns the new record. An inherited source named by tag is
projected from the selection that the neighbour unit keeps, and no record is
read for it.

The memory takes one access per cycle, in this order of priority: the record
write of a selection, the write of an affine record command, a read of the
left inherited pipe, and a read of the above inherited pipe. Contents are not
cleared by reset, and the naming rules of the interface specification keep
stale records from being read.

Collocated buffers
------------------

A tile is the 128x128 region of the collocated picture at tile coordinates
``(x >> 7, y >> 7)``. Each of the two buffers holds one tile, one word per 8x8
block and list, at

.. code-block:: text

   addr = {column[3:0], row[3:0]}     column = (x & 127) >> 3, row = (y & 127) >> 3

A CU reads the tile of its CTU and, through the ``xCtb + 131`` limit and CP4,
column 0 of the tile to the right, so two buffers are enough.

Each buffer carries a 4-bit generation that counts its refills. A CU's stamp
(``col_stamp_t``) gives the buffer and generation of its own tile and of the
right tile, or marks either as absent. The rules are:

* A CTU start names the CTU's own tile and, unless it lies past the picture's
  right edge, the right tile. A picture start drops every held tile first.
* A named tile that a buffer already holds keeps its buffer. A new own tile
  goes to the buffer that does not hold the right tile, or to either buffer
  when the right tile is not held, and a new right tile goes to the other
  buffer. The first CTU of a picture or of a row therefore
  requests its own tile and the right one, and other CTUs request only the
  right one.
* A CTU start is accepted only when no buffer that must take a new tile still
  has a fill in progress. Until then it waits in the command ingress, and the
  command port can stall behind it.
* The requests of a CTU start are sent when it is accepted, and the buffers
  that take new tiles move to their next generation. The two requests of one
  CTU start may leave in either order.
* The beats of a refill are not written until every CU stamped with the
  buffer's old generation has finished expanding. The port register takes up
  to the first two of them, and ``colrsp_ready`` then stays low. A refill
  does not wait for a CU of the new generation.
* The CUs of each buffer are counted per generation parity in 8-bit counters,
  so fewer than 256 CUs may be in flight for one buffer and parity.
* A tile arrives as 128 response beats. Each beat carries two rows of one
  column for both lists and takes two write cycles, so a tile takes at least
  256 cycles. A column becomes readable for its generation once its 8 beats
  are written.
* A read waits until its generation's column is readable, and never returns
  data of another generation. A read from a tile that the stamp marks as
  absent returns two words that do not predict.
* Before the first CTU start after reset no tile is held, so a merge CU
  accepted then has no temporal candidates.
* Per buffer and cycle, an expansion read goes first, then a read of the
  builders or of tag evaluation, then a tile write. The order changes only
  timing, not data.

Clocks
======

=====  ========  ==================  =====================  ============
Clock  Port      Functional period   Shift period           Relation
=====  ========  ==================  =====================  ============
clk    clk       909 ps (1.1 GHz)    10 ns                  core clock
pclk   pclk      5 ns (200 MHz)      10 ns                  asynchronous
=====  ========  ==================  =====================  ============

Uncertainty is 27 ps for setup and 8 ps for hold. Timing uses 5% derates,
early and late, on cells and nets, and 10% on the SRAM instances, which have a
typical view only. Setup holds at SS (0.63 V, 100 C) and hold at SS and FF
(0.77 V, 0 C).

The crossings between clk and pclk are:

* the APB bridge, whose request and acknowledge toggles pass through two-flop
  synchronizers (``u_regs.u_req_sync`` and ``u_apb.u_ack_sync``) while address,
  write data and read data are held stable
* each domain's reset state seen by the other, through a two-flop
  synchronizer without reset (``u_apb.u_core_rst_sync`` and
  ``u_regs.u_apb_rst_sync``), so that it is current in the first cycle after
  the domain's own reset
* the reset synchronizers of the two reset inputs (``u_rst_core`` and
  ``u_rst_apb``).

Each crossing path must be shorter than one core clock period (909 ps).

APB bridge timing
-----------------

The APB slave starts a transfer on its access phase, so a transfer whose setup
phase fell inside the APB domain's reset is still taken. PREADY and PSLVERR
are registered and set by one decision, so no transfer completes in the first
cycle of its access phase. An access that the core decides toggles the
request at the end of that cycle, the core acknowledges it within the next
pclk cycle, the acknowledge passes two pclk edges of its synchronizer, and
the decision takes one more edge.

=================================================  ==============================
Access                                             Completes in access cycle
=================================================  ==============================
refused because the core is in reset               2
decided in the core (OKAY, or PSLVERR from the     5, or 6 when a synchronizer
address map, a busy bank or PIC_SIZE)              settles a cycle late
=================================================  ==============================

Beyond the earliest possible completion in cycle 2, an access decided in the
core therefore waits 3 more cycles, or 4, and a refused access none.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously into its own reset synchronizer and released
synchronously. All other flops reset synchronously from the synchronizer's
output, so they can be scan flops. Holding and data registers have no reset.

===============  ===================================================  ===================================================
Reset            Core domain (clk)                                    APB domain (pclk)
===============  ===================================================  ===================================================
rst_n alone      cleared: commands in assembly, descriptors, tags     keeps running, with the bridge's APB end cleared,
                 and kept selections, lists, expansion, output        and an access to a core register ends with PSLVERR
                 and writeback buffers, tiles, generations,           and read data 0 while the core reset is seen
                 outstanding tile requests, stamps, bank select,
                 CTRL, PIC_SIZE, ERROR, tables (to 0), bank counts,
                 bridge's core end
presetn alone    keeps running, with the bridge's core end cleared,   cleared. A transfer in progress gets no response,
                 and keeps every register, table and list             and a write whose access phase has begun may
                                                                      already have taken effect.
both             cleared                                              cleared
===============  ===================================================  ===================================================

Every handshake output (``cmd_ready``, ``midx_ready``, ``colrsp_ready``,
``colreq_valid``, ``mv_valid`` and ``wb_valid``) is held low from the
asynchronous assertion of ``rst_n``, so no transfer takes place at the first
clk edge after ``rst_n`` falls. The SRAM contents survive but are unreachable,
since all tiles are dropped and records can only be named again after they
are rewritten.

After ``rst_n`` rises, an access to a core register still ends with PSLVERR
for up to 2 clk and 3 pclk cycles (about 17 ns), until the pclk domain sees
the core running. After ``presetn`` rises, a transfer in its access phase is
held with PREADY low until the APB domain is out of reset, and then completes.

PREADY and PSLVERR are set by one decision made on the synchronized bits, and
requests and acknowledges are blocked before the toggles clear, so the two
ends of the bridge restart equal.

Minimum reset length
--------------------

Each reset must be held low for at least 8 pclk cycles (40 ns), alone or
together. This is 44 clk cycles. The longest chain that a reset must complete
while it is low is the following, counted in edges of the other domain's
clock:

============================================================  ==========
Step                                                          Edges
============================================================  ==========
own reset synchronizer asserts its output                     0
two-flop synchronizer of the other domain shows the reset     up to 3
bridge clear registered, new requests blocked                 1
toggle of the other end cleared                               1
total for ``rst_n``, seen in pclk                             5 (25 ns)
total for ``presetn``, seen in clk                            5 (4.5 ns)
============================================================  ==========

The flops of the reset's own domain take it at the first edge of their
clock. If the reset were released before the chain ends, one end of the
bridge could restart before the other had cleared. The 8 pclk cycles leave
3 pclk cycles (15 ns) of margin over the longest chain. Shortened resets were
also tried outside the recorded runs. ``rst_n`` alone failed in the testbench
at 15 ns and passed at 20 ns, and ``presetn`` alone passed at 7 ns in a
testbench of the APB units alone. The command source, merge index source and
collocated responder are reset with ``rst_n`` (see the interface
specification), and 44 clk cycles also covers their pipelines on that clock.

Modes
=====

=====  =======  ================  ================================================
Mode   scan_en  Clocks            Behaviour
=====  =======  ================  ================================================
func   0        clk 909 ps,       normal operation
                pclk 5 ns
shift  1        both 10 ns        scan chains shift, clock gates pass the clock
                                  through their test enable, reset synchronizers
                                  hold their outputs inactive
=====  =======  ================  ================================================

There are eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
are on clk with about 2,750 flops each and chain 7 is on pclk with 82 flops
(run r02), so no chain changes clock. One load takes about 27.5 us at
100 MHz. The four flops of the two reset synchronizers have an asynchronous
reset and are not scan flops. The kit's scan flop (SDFH) has only an inverted
output, so each stage of a chain inverts the data that it passes on. Within a
chain the flops behind one clock gate follow one another (see "Hold budget and
repair").

Floorplan
=========

Outline
-------

The outline is derived from the synthesized netlist when the floorplan is
made. Flops are counted at the area of the scan flops that replace them,
because the scan swap comes after the outline is fixed:

.. code-block:: text

   core area   = (cell area + scan swap area + macro area) / 0.54
   core height = sqrt(core area / 1.6), rounded up to the 0.27 um row
   core width  = core area / core height, rounded up to the 0.054 um site

At ``LANES = 2`` (run r02) the figures are:

=========================================================  ==============
Item                                                       Area
=========================================================  ==============
standard cells of the synthesized netlist                  12,971.0 um2
scan swap                                                  1,409.3 um2
four fakeram_256x128, 16.72 um x 84.00 um                  5,617.9 um2
four fakeram_256x64, 16.72 um x 42.00 um                   2,809.0 um2
cells, scan swap and macros                                22,807.2 um2
core at 54% starting utilization                           42,235.5 um2
=========================================================  ==============

The core is 259.848 um by 162.540 um (1.60:1) with the long side north. The
die adds 2.16 um on each side and measures 264.168 um by 166.860 um. The
margin is a multiple of the row height and of the M4 pitch, so the SRAM pins
land on M4 tracks. This outline replaces the plan's core of 224 um by 140 um,
which rested on an estimate of 52,400 cells and 8,500 um2 of cells.

Macro placement
---------------

Every macro stands upright along the south edge with its pins, which lie on
M4 on one long side, facing a 12 um pin channel. The two macros of a pair are
the L0 and L1 macros of one bank or buffer. The L0 macro stands on the west,
mirrored (MY) so that its pins face east across the channel, and the L1 macro
in R0. Each macro has a 2 um halo. The macros obstruct M1 to M4 only, so read
data leaves over them on M5 to M7. The channels carry soft blockages, which
keep the placer out and leave them to the router, although repair may still
insert buffers there.

The four CPMV macros form two pairs (bank 0 on the west), back to back and
flush with the south and west core edges: 4 x 16.72 + 2 x 12 = 90.9 um wide
and 84 um tall. The four collocated macros form two pairs stacked one above
the other (buffer 1 above buffer 0), flush with the south and east core edges:
2 x 16.72 + 12 = 45.4 um wide and 2 x 42 = 84 um tall.

Regions
-------

Coordinates are in um from the core's south-west corner. Utilization is
measured by the floorplan check after placement (run r02).

================  ==================  ====================================================  ===========
Region            Extent              Contents                                              Utilization
================  ==================  ====================================================  ===========
CPMV banks        x 0 to 90.9,        the four fakeram_256x128                              macros
                  y 0 to 84
collocated        x 214.4 to 259.8,   the four fakeram_256x64 (collocated buffers)          macros
                  y 0 to 84
south-centre      x 90.9 to 214.4,    lanes in the upper half, temporal unit beside the     47.9%
                  y 0 to 84           collocated buffers, sequencer, memory capture
                                      registers at the channels
west strip        x 0 to 40,          APB slave and bridge, registers and tables, reset     42.7%
                  y 84 to 162.5       synchronizers, clock entry, scan ports
north band        x 40 to 259.8,      west to east: command ingress, builders over the      52.2%
                  y 84 to 162.5       CPMV banks, list slots and crossbar at the merge
                                      index pins over the centre, temporal control at the
                                      collocated pins, output packer at the MV pins,
                                      writeback
================  ==================  ====================================================  ===========

After placement the cells take 15,122.5 um2, and with the macros the core is
55.8% full. The pin channels hold 84.0 um2 of cells on 2,000.4 um2 of rows
(4.2%). CPMV reads cross the depth of the block and are registered at their
far end. The lane outputs reach the packer within the packing cycle.

Power and clock structure
=========================

Standard cells take their rails on M1 and M2. Straps run on M5 to M9 over the
core and over every SRAM, and the SRAM grid connects M5 to the SRAM supply
pins on M4. The block's supply pins are its M9 straps. Signals use M1 to M7
and nothing above. Strap widths and pitches are given under "Supplies" in the
Canmore-AMC integration notes.

The vias from M6 to M9 are placed with an explicit cut pitch (0.078 um between
M6, M7 and M8, and 0.114 um between M8 and M9), because the default via
arrays of the grid tool break the kit's cut spacing. The kit gives M8 and M9
no resistance, which stops the grid analysis, so the flow sets 8.4e-3 for M8
and 8.9e-3 for M9 per um of wire, in the units of the kit's RC settings.

Static IR drop must stay within 2% of the supply on each rail. The budget is
shared as 1% in the M1 and M2 rails, 0.5% in M5 to M7 and 0.5% in M8 and M9.
Each fakeram_256x128 is counted at 1.6 mW and each fakeram_256x64 at 0.9 mW on
top of what its view charges, 10 mW for the eight. The macro figures rest on
typical-only views and are estimates.

Clock gates (``amc_clock_gate``) stand in front of every held register group
of 3 bits or more, and in front of each lane, list slot and SRAM (see "Clock
gating"). In shift mode each passes the clock through its test enable.

``clk`` enters on the west edge at y = 109.98 um from the die's south edge
(run r02), above the CPMV banks. A trunk runs east along the band above them
to the centre of the core, where the tree is balanced. The SRAM clock gates
are taken off the tree while it is built and joined to register leaf nets
afterwards. Registers on port paths must arrive within 45 ps (5% of the
period) of the mean arrival of all flops. ``pclk`` has a separate small tree
in the west strip.

Clock gating
============

Registers that hold their value are clocked through a gate
(``amc_clock_gate``, an ICGx1) wherever a group that loads on one enable is
wide enough to pay for it. A held bit otherwise takes a 2:1 multiplexer in
front of its flop, in ASAP7 an AO22x1 of 0.131 um2 with an inverter of the
enable shared by the group, and its flop is clocked every cycle. The gate
costs 0.262 um2. In the bound run of release 1.1 (run r14) the multiplexers
that inferred gates removed came to 0.103 um2 for each held bit on average,
because synthesis folds part of them into the data logic. A gate therefore
pays from 0.262 / 0.103 = 2.5 bits, and the narrowest group that gets one is
3 bits wide. Narrower groups keep their multiplexer.

The enable of a gate is the load condition of the same cycle, the term that
selected the multiplexer before. It is never registered, because the data of
a valid/ready transfer is present only in the cycle of the transfer. The gate
latches its enable while the clock is low, and it sits on the clock tree
upstream of its flops, so the enable must settle a setup time before the
gate's own rising edge. That path is timed as an ordinary setup path at SS
with the same uncertainty and OCV as every other, and no exception is written
for it. A group whose enable had less than about 150 ps of slack at the gate
in synthesis, which leaves room for the gate's earlier clock, keeps its
multiplexer. A flop with a synchronous reset must take the reset within the
minimum reset length, so its gate enable is the load condition ORed with the
reset. Held registers without a reset stay without one. In shift mode every
gate passes the clock through its test enable, so the scan chains and their
clock domains are those of release 1.1. The gates are placed at the centroid
of their flops before the clock tree is built, and the tree is built through
them.

Synthesis of the gated RTL gives 78,086 cells (run r15) against a bound of
86,044 from the release 1.1 RTL with gates inferred by synthesis (run r14).
Register arrays written by index get one gate for each entry.

The gates that release 1.5 adds follow the same width rule, and their enable
slack at the gate has not yet been measured in synthesis.

The saving of clock power was estimated before layout (``make
gate-estimate``, run r15). The workload run of the testbench in the simulator
counts the cycles in which each gate is open, and the synthesized netlist
gives the flops behind it. In the sign-off power of release 1.1 (run r11) a
flop clocked every cycle drew 1.035 uW on average and the leaf clock buffers
0.413 uW for each flop they drive, so a flop behind a shut gate saves about
1.45 uW. The 152 new gates hold 14,217 flops and are open in 5.2% of the
cycles on average, which gives a saving of 19.5 mW, from 47.96 mW to about
28.5 mW. The estimate leaves out the gates' own clock pins and the buffers
that the tree adds in front of them, and the simulator draws a different
random stream from the sign-off command's.
After layout the sign-off power of the workload run is 24.83 mW (run r20),
a saving of 23.1 mW against the estimated 19.5 mW. By the sign-off power
report's groups, the flops fell from 21.72 mW to 4.32 mW and the clock
network from 10.35 mW to 5.00 mW, while the logic (2.70 to 2.29 mW) and the
SRAMs (13.20 to 13.24 mW) barely moved (run r12 against run r20).

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 12 30 10 24 24

   * - Unit
     - Group
     - Bits
     - Enable
     - Enable from
   * - u_cmd_in
     - ``entry_data[e]``, one gate for each entry and beat (2 x 4)
     - 256, beat 3 122
     - ``beat_store``, ``wr_ptr == e`` and beat decode
     - command handshake, ``wr_ptr``, ``asm_beat``
   * - u_cmd_in
     - ``raw_cpmv_bank``, ``raw_col_stamp``
     - 13
     - ``~raw_valid_q``
     - register
   * - u_nbr
     - selection register (``sel``)
     - 296
     - ``pick_valid``
     - crossbar release register
   * - u_nbr
     - ``point_x``, ``point_y``, ``field_tag``, ``ctu_x``, ``ctu_y``,
       ``own_*``, ``ih_wanted``
     - 269
     - ``raw_valid & ~started``
     - registers
   * - u_nbr
     - evaluator stage a (``a_*``)
     - 276
     - ``affine_any``
     - field state, tag decode and ``ih_hold`` of the pipes, with the bypass
       from the selection register
   * - u_nbr
     - evaluator stages b, c and d (``b_*``, ``c_*``, ``d_*``), one gate each
     - 318, 354, 158
     - ``a_valid``, ``b_valid``, ``c_valid``
     - registers
   * - u_nbr
     - corner steps of an inherited field (``c_width_*``, ``c_height_*``;
       ``d_width_*``, ``d_height_*``)
     - 248; 280
     - ``b_valid & b_ih``; ``c_valid & c_ih``
     - registers
   * - u_nbr
     - ``res_motion[p]``, p = 0 to 6
     - 82 each
     - clear, evaluation of a neighbour field or temporal response at
       position p
     - registers, ``tev_rsp_valid`` of the temporal unit
   * - u_nbr
     - ``tag_store[t]``, t = 0 to 7
     - 250 each
     - ``sel_hit[t]``
     - selection register
   * - u_inherit_left, u_inherit_above
     - fields of the CU at the head (``front_*``, ``cu_*``)
     - 42
     - ``front_take``
     - ``head_arrive`` of the neighbour unit, front state
   * - u_inherit_left, u_inherit_above
     - source model (``src_*``)
     - 260
     - ``front_take | record_take``
     - ``head_arrive`` of the neighbour unit, front state, CPMV record return
   * - u_inherit_left, u_inherit_above
     - held model (``model_*``)
     - 325
     - ``transfer``
     - registers
   * - u_inherit_left, u_inherit_above
     - tag register (``tag_cand``)
     - 230
     - ``tag_write``
     - ``ih_land_*`` of the neighbour unit's evaluator, ``tag_rank``
   * - u_inherit_left, u_inherit_above
     - products (``p1_*``) and sums (``p2_*``)
     - 242, 132
     - ``issue``, ``p1_valid``
     - registers, ``res_ready`` of the list
   * - u_inherit_left, u_inherit_above
     - corner motion of the result, one gate for each list and corner
     - 4 x 54
     - ``p2_valid`` and corner decode
     - registers
   * - u_construct
     - spare corner motion (``spare*``)
     - 256
     - ``desc_valid & desc_ready & ~direct_load``
     - descriptor handshake, ``corner_valid``
   * - u_construct
     - constructed results (``r_*``)
     - 532
     - ``cp4_take``
     - CP4 handshake from the temporal unit
   * - u_temporal
     - ``cur_col_stamp``
     - 12
     - ``ctu_take``, reset ORed in
     - CTU handshake
   * - u_temporal
     - tile position, generation, data generation and column count, one
       gate each for each buffer
     - 12, 4, 4, 5
     - tile decision or fill start of the buffer, reset ORed in for all but
       the position
     - CTU handshake, fill registers
   * - u_temporal
     - ``beat_index``; half-beat registers (``half_*``)
     - 7, 94
     - ``fill_start | beat_take``; ``beat_take``
     - collocated response handshake
   * - u_temporal
     - expansion read (``exp_b_*``); expansion queue entries, one gate each
     - 14; 4 x 84
     - ``exp_take``; queue write at the entry
     - sequencer handshake; registers
   * - u_temporal
     - capture of the head CU (``desc_*``); its motion shift
       (``desc_shift_*``)
     - 66; 28
     - ``capture``; ``shift_now & ~head_in_job``
     - ``raw_valid`` of the command ingress, capture state; ``a1_ready`` of
       the neighbour unit
   * - u_temporal
     - job (``job_*``); its centre place and shift (``job_centre``,
       ``job_shift_*``); pass (``pass_*``)
     - 63; 42; 21
     - ``job_load``; ``centre_write``; pass start
     - registers, ``a1_ready`` of the neighbour unit
   * - u_temporal
     - shift of a centre pass in flight (``g_flight[n]``), one gate for each
       of the two entries
     - 28
     - ``centre_issue`` and ``flight_write == n``
     - registers
   * - u_temporal
     - scaled words (``hold_w*``)
     - 84
     - ``stage_valid[1] & ~pick_ctrl.list``
     - registers
   * - u_temporal
     - assemblies: SbCol L0 with its shift (``assembly_l0``,
       ``assembly_shift_*``), SbCol L1, CP4 L0, CP4 L1, one gate each
     - 65, 37, 37, 37
     - landing of the pass, and for all but CP4 L0 the landing of the job's
       first pass, which clears them
     - registers
   * - u_temporal
     - outputs: SbCol (``out_l0``, ``out_l1``, ``out_shift_*``); CP4
       (``out_corner_*``)
     - 102; 74
     - ``out_move``; ``cp4_move``
     - registers, ``res_ready`` of the list; ``cp4_ready`` of the constructed
       builder
   * - u_temporal
     - request point (``tev_point_*``, ``tev_bound_*``, ``tev_shift_*``) and
       place (``tev_place``); evaluation results (``tev_l0``, ``tev_l1``)
     - 52, 14; 37, 37
     - request state; landing of the pass
     - registers
   * - u_temporal
     - centre motion of each evaluation taken (``tev_centre_*[e]``), one gate
       per entry of two
     - 74 each
     - ``tev_take`` and the entry
     - registers
   * - u_nbr
     - temporal fields taken and waiting for their answers
       (``wait_field[w]``), one gate per entry of two
     - 3 each
     - ``do_tev`` and the entry
     - registers
   * - u_list
     - CU queue entries (``info_queue[e]``), one gate each
     - 66
     - ``desc_valid & desc_ready & info_wr == e``
     - descriptor handshake
   * - u_list
     - fallback stages of the five units, one gate for each stage:
       ``f0_slot`` (``u_f0_gate``); ``f1_*`` (``u_f1_gate``); ``f2_*``
       (``u_f2_gate``)
     - 5; 767; 221
     - ``place``; ``f0_valid``; ``f1_valid``
     - builder valids and slot state; registers
   * - u_list
     - fallback flags of each slot (``g_flags[s]``), one gate each
     - 10
     - ``f2_valid & f2_slot == s``
     - registers
   * - u_xbar
     - copies of the chosen entry (``copy_q``), one gate for each cloned load
       register, 24 gates; CU fields (``info_q``), 3 gates
     - 29; 22
     - ``load_q[n]``; ``load_q[n]``, reset ORed in
     - cloned load registers
   * - u_seq
     - issue state (``active``, ``base``, ``beats_left``)
     - 22
     - ``issue``, reset ORed in
     - list and lane state
   * - u_seq
     - CU fields (``active_*``); header stages (``header_q[s]``), 4 gates;
       header valids
     - 76; 24, 23; 4
     - ``issue & ~active``; ``issue`` or ``pipe_en & header_valid[s - 1]``;
       ``pipe_en``, reset ORed in
     - registers, ``pipe_en`` of the packer
   * - u_seq
     - temporal read parameters (``read_*``)
     - 86
     - ``read_start``
     - read state, collocated column ready, head list, ``next_valid`` and
       ``next_temporal`` of the list, index state
   * - g_lane[*].u_lane
     - lane model (``grad_*``, ``model_*``, temporal slice fields)
     - 140
     - ``start & (pipe_en | ~rst_n)``
     - sequencer start; behind the lane's own gate
   * - u_mv_out
     - port register (``port_q``), skid entry (``skid_q``)
     - 97, 97
     - port and skid load conditions
     - ``mv_ready``, packer valid
   * - u_cmd_port, u_colrsp_port, u_colreq_port, u_wb_port
     - skid entry (``skid_data``), output register (``out_data``), one gate
       each
     - 256, 256, 32, 128
     - ``in_valid & in_ready & ~load_out``; ``load_out & (skid_valid | take)``
     - port handshakes
   * - SRAM wrappers (8)
     - read capture (``rdata``)
     - 128 or 64
     - ``read_pending``
     - register
   * - u_regs
     - picture size (``pic_width``, ``pic_height``)
     - 26
     - PIC_SIZE write, reset ORed in
     - bridge request, held address
   * - u_regs
     - busy counts, one gate for each bank
     - 6
     - count change of the bank, reset ORed in
     - CU accept and done
   * - u_regs
     - scale-table entries, one gate for each bank, list and reference
       (128 gates)
     - 15
     - table write of the entry, reset ORed in
     - bridge request, held address
   * - u_regs
     - read return (``br_rdata``, ``br_error``)
     - 33
     - ``access``
     - bridge request
   * - u_apb (pclk)
     - held request (``br_write``, ``br_addr``, ``br_wdata``)
     - 45
     - ``start``
     - APB access phase

The gates of release 1.1 stay: one for each lane's pipeline, each list slot
and each SRAM macro clock. The two bank gates of the scale tables were
replaced by the gates of their entries.

Groups left with a multiplexer, and why:

.. list-table:: Held groups without a gate
   :header-rows: 1
   :widths: 16 44 40

   * - Unit
     - Group
     - Reason
   * - u_nbr
     - ``temporal_held`` (3 bits)
     - enable too late: 14.8 ps at the gate in synthesis, through the
       selection bypass and the containment test (synthesis before release
       1.5, when the bypass came from the crossbar's copy)
   * - u_nbr
     - ``todo`` (12 bits, reset)
     - enable too late: 123 ps, through ``pass`` and ``desc_ready``
   * - u_inherit_left, u_inherit_above
     - result header (``head_kind``, ``head_pred``, ``head_ref``, 12 bits)
     - enable too late: 144 to 184 ps through ``res_ready`` of the list
       (synthesis before release 1.5, with ``head_found`` in the group)
   * - u_construct
     - current corners (``corner*``, 256 bits)
     - enable too late: 105 to 125 ps through ``cp4_take`` and ``res_ready``
       (synthesis before release 1.5). The load now also takes the
       descriptor handshake (``direct_load``)
   * - u_nbr, u_cmd_in, u_inherit_left, u_inherit_above, u_temporal, u_list,
       u_seq, u_regs, u_apb, u_wb, u_mv_out, port skids
     - valids, pointers, states and flags of 1 or 2 bits (for example
       ``res_avail``, ``member``, ``wr_ptr``, ``order_fixed[e]``,
       ``order_tag[e]``, ``tag_rank``, ``slot_state``, ``read_bank_q``,
       ``br_req_toggle``)
     - narrower than 3 bits
   * - u_nbr, u_cmd_in, u_temporal, u_xbar, u_seq, u_list, u_wb, u_construct
     - registers that load every cycle or count from their own value
       (``pending``, ``sel_hit``, ``count``, ``user_count``, ``index_q``,
       ``select_q``, ``data_l0_q``, ``const6_*``, ``cp4_count``, the temporal
       pipeline stages)
     - no hold multiplexer to remove
   * - u_temporal
     - ``tev_state`` (2 bits)
     - state register whose hold is part of its next-state logic

Sizes and budgets
=================

Trial synthesis (run r01) replaced the plan's estimate of 52,400 cells and
12,320 flops. The run record "Trial synthesis and the lane count" gives the
counts for each lane setting and for each unit. The figures at ``LANES = 2``
are:

=========================================================  ==============  =====
Figure                                                     Value           Run
=========================================================  ==============  =====
cells at synthesis, flat                                   88,599          r01
registers at synthesis                                     19,336          r01
area at synthesis, SRAMs included                          21,226.6 um2    r01
flops swapped for scan flops                               19,332          r02
cells after placement                                      99,632          r02
SLVT cells after placement                                 8,186 (8.2%)    r02
worst setup slack after placement                          +41.95 ps       r02
=========================================================  ==============  =====

The release 1.5 RTL measures:

=========================================================  ==============  =====
Figure                                                     Value           Run
=========================================================  ==============  =====
cells at synthesis, as the sign-off command counts them    91,734          r45
cells at synthesis, buffers and ties aside                 91,181          r45
cells at synthesis, flat, in the flow                      91,742          r45
registers at synthesis                                     22,678          r45
area at synthesis, SRAMs included                          22,677.0 um2    r45
cells after placement, taps included                       103,660         r45
core filled after placement                                59.4%           r45
SLVT cells after placement                                 15,089 (14.6%)  r45
cell area of the final layout                              17,391.7 um2    r45
=========================================================  ==============  =====

The ceiling is 100,000 cells at synthesis, and the plan's bar for the core
after placement is 60%. The estimates of release 1.5 for each structure are
in "Dependent-CU loop account".

The estimate of run r01 missed mainly the cost of held registers. ASAP7 has no flip-flop
with an enable, so every held bit costs a flop, a multiplexer and an inverter.
The slack of run r02 is taken at SS with 5% OCV, 27 ps uncertainty, the 10%
SRAM derate and ideal clocks. The other budgets are:

* Vt: LVT throughout, with SLVT on at most 35% of cells.
* Fanout: after routing, no register that feeds the crossbar or the lanes
  reaches more than 32 sink pins through its buffers. Such registers are cloned
  from placed timing where they would.
* SRAM read: the typical clock-to-output of 218 ps, 240 ps with the 10% derate,
  leaves about 640 ps of the 909 ps cycle, less setup, for the wire to the
  capture register. This is an estimate, because the macro views are
  typical-only.
* Ports: an input with a 365 ps budget leaves 909 - 365 - 27 = 517 ps, less
  setup, from pin to port register. For the merge index (500 ps) this is
  382 ps and for the collocated response (410 ps) 472 ps.
* Hold: see "Hold budget and repair".

Hold budget and repair
======================

Hold is checked at FF against the 8 ps hold uncertainty, with 5% OCV on every
clock and data delay and the reconvergence credit of the shared part of the
two clock paths. Three terms set how much delay a short path needs.

* The derate on the unshared branches. A gate's branch leaves the free tree
  about 100 ps before its flops at SS and about 60 ps at FF. For a link from
  the flops of one gate to those of another, launch is derated by 0.95 and
  capture by 1.05 over both unshared branches, which costs about 10 ps at FF
  however well the nominal arrivals match (release 1.2 layout: a reconvergence
  credit of 16 to 19 ps across gates against 26 to 29 ps within one gate).
  Inside one gate group the branches are shared up to the leaf buffers.
* The flop arrivals. The tree is built with a skew bound of 40 ps. Flops of
  one clock spread over 24.6 ps at FF, and no two flops joined by a path
  differ by more than 22.4 ps (run r31). With the bound at 25 ps the spread
  was 19.0 ps, but the tree came out with larger buffers and the clock
  network drew 0.43 mW more in the workload run (runs r28 and r31), while the
  wider spread added no hold buffer class of its own.
* The SRAM inputs. The SRAM views give a flat hold time of 50 ps at every
  corner and slew, typical-only, where a characterized view would grow with
  slew and differ between corners. SRAM inputs must therefore sign off with
  15 ps of hold slack or more, which covers 30% of that hold time, and the
  SRAM clock pins are tapped so that they do not arrive after the flops.

A scan link has almost no delay between ``QN`` and ``SI``, so every link
between gate groups needed hold buffers. Each chain is therefore stitched so
that the flops behind one clock gate follow one another, in the order in which
the serpentine over the chain's region first meets the groups. This leaves 293
links between groups against 9,175 when stitched by place alone, with the
chain count, clocks and lengths unchanged, and 86,100 um of link wire against
51,000 um (runs r28 and r31).

SRAM clock arrival
------------------

Each SRAM gate is taken off the tree while the tree is built and then joined
to the free tree net whose arrival puts the macro clock pin at the target. The
pin lands 57 to 67 ps behind the gate's ``CLK`` at SS, because the gate drives
the macro's clock pin of about 25 fF. On the nearest leaf net, as in release
1.2, the pins arrived 62 to 83 ps after the flop mean at SS, and every SRAM
input paid that lateness as hold delay.

Four checks depend on the pin's arrival. An earlier pin gives its full amount
to input hold and to read setup, and takes the same amount from input setup
and from the setup of the gate's enable. The views give a setup and a hold time
of 50 ps and a clock-to-output of 218 ps, derated by 0.90 and 1.10. The figures
below come from the release 1.2 layout of run r20 (run r24, measured with
``flow/report_sram_paths.tcl``). The rows "without hold buffers" time it with
placement parasitics after the hold buffers in the fan-in of the SRAM inputs
were removed in memory. Each slack is the worst of the eight SRAMs, in ps.

==================================================  ================  ================
Term                                                SS                FF
==================================================  ================  ================
SRAM clock pin, from the flop mean                  +61.8 to +83.1    +34.6 to +45.0
gate ``CLK`` to SRAM clock pin                      57.0 to 67.3      29.7 to 34.4
input setup slack, without hold buffers             190.2             475.3
input hold slack, without hold buffers              -8.8              -26.1
read setup slack                                    485.4             536.8
read hold slack                                     213.6             195.3
gate enable setup slack, without hold buffers       119.2             461.5
==================================================  ================  ================

The read paths bound nothing. The early edge is set by the enables of the gates
of ``u_col_buf0_l0`` and ``u_col_buf0_l1``, which allow the pin no earlier than
25 ps before the flop mean at SS with 5 ps of setup kept. The late edge is set
by input hold at FF. Reaching 15 ps without hold buffers needs the pin 7 ps
before the flop mean at FF, about 3 ps before it at SS, since the last levels
of the tree are 0.60 times as fast at FF. The window at SS is therefore
-25 ps to -3 ps from the flop mean, and the target is its middle, 15 ps before
the flop mean at SS (``sram_clock_offset``), so that each edge keeps about
10 ps for the step between tree levels.

The levels of the tree near the leaves are 27 to 44 ps apart at SS, so a tap
lands within about 20 ps of the target. The flow measures the delay behind
each gate with the gate on its nearest leaf, chooses the tree net nearest the
gate whose driver is within 8 ps of the arrival it needs, and corrects the
choice once from a second timing.

=========================================  ==================  ==================
SRAM clock pin, from the flop mean (r31)   SS                  FF
=========================================  ==================  ==================
target                                     -15                 about -9
measured, mean                             -16.2               -13.3
measured, range                            -24.4 to -4.5       -17.6 to -6.3
=========================================  ==================  ==================

Hold at the SRAM inputs is then 22.0 ps at FF and the worst SRAM gate enable
keeps 100.1 ps of setup at SS (run r31).

Hold margins by class
---------------------

The repairs before routing aim above 0 by a margin that covers the change of
hold slack from their parasitics to the timing of the routed layout. That
change was measured on the release 1.2 layout for each class of endpoint, over
the endpoints within 10 ps of their repair target, as the loss from the
clock-tree stage's placement parasitics to global routing on the same netlist
and from global routing to the extracted parasitics of the routed layout (run
r24). The margin of each class is the 95th percentile of its loss, so that one
endpoint in twenty is left to the post-route repair.

=========================  =============================  =============================
Class                      placement to global routing    global routing to routed
                           (95th percentile, max), ps     (95th percentile, max), ps
=========================  =============================  =============================
scan link, one gate        0.9, 7.0                       0.9, 5.9
scan link, across gates    4.4, 11.5                      2.7, 10.3
data path, one gate        1.0, 6.6                       0.6, 5.4
data path, across gates    5.9, 12.9                      3.0, 6.1
port path                  4.9, 7.4                       3.0, 3.5
SRAM input                 16.2 (placement to routed)     10.6, 16.8
=========================  =============================  =============================

The repair takes one margin for flops and ports and a larger one for SRAM
inputs, set as a larger hold uncertainty on the SRAM clock pins. The flop
margin is the largest 95th percentile of the classes that carry the repair
after stitching by gate (ports and links across gates), rounded up: 5 ps at
the clock-tree stage and 3 ps on global routes. Data paths across gates lose
slightly more, but they are few and the post-route repair takes what they
leave. SRAM inputs keep the 15 ps floor on top of their own loss: 31 ps at the
clock-tree stage and 26 ps on global routes. Each repair pads only the
endpoints below its margin.

Post-route repair
-----------------

The post-route repair stage is the flow's timing ECO on the routed database.
It runs before the finish stage, so that the rows still have room for new
cells, and it changes only what violates. Parasitics are extracted in a
session of their own and each corner is timed in a session that loads only
its own libraries, as sign-off times the corners. The functional mode is
timed with ``scan_en`` freed, so that the scan links are timed in both modes,
as in the other repairs. Setup is repaired first at SS, then hold at FF, each
on parasitics extracted after the step before.

The stage aims at the sign-off bar of 0 plus the amount by which its timing
read the release 1.2 layout better than sign-off did. On that layout it gave a
worst hold of +11.7 ps at FF against +11.0 ps at sign-off, so hold aims at
1 ps, and SRAM inputs at 16 ps. Setup read 8.0 ps worse than sign-off
(+26.4 ps against +34.4 ps at SS), and its target stays at the bar.

New cells are legalized with every other cell held in place, except those
that the repair resized. The changed nets are routed incrementally from
global routing to detailed routing, and the database is saved before any
extraction, which would drop the router's patches. The stage prints the cells
that it added and resized, the nets that it routed again and the worst slack
by mode before and after. Fill, the checks of routing, antennas and fanout,
the extraction, the GDS and the views all come from the finish stage, which
starts from the post-route database.
