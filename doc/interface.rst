=====================================
Canmore-AMC interface specification
=====================================

This document gives what is seen at the ports and registers of ``amc``. The
function behind them, with all derivations and rounding rules, is in the
Canmore-AMC specification. Each data port is registered inside the block next
to its pins, and each budget counts from the mean clock arrival at the
block's registers.

Ports
=====

The wide ports lie on the north edge in the order given (1 is the
westernmost group). Pin order within a group is given in the Canmore-AMC
integration notes.

================  ===  =====  ===========  =============  ============
Port              Dir  Width  Clock        Budget         Edge, order
================  ===  =====  ===========  =============  ============
cmd_valid         in   1      clk          365 ps         north, 1
cmd_ready         out  1      clk          365 ps         north, 1
cmd_data          in   256    clk          365 ps         north, 1
midx_valid        in   1      clk          500 ps         north, 2
midx_ready        out  1      clk          500 ps         north, 2
midx_value        in   3      clk          500 ps         north, 2
colreq_valid      out  1      clk          365 ps         north, 3
colreq_ready      in   1      clk          365 ps         north, 3
colreq_data       out  32     clk          365 ps         north, 3
colrsp_valid      in   1      clk          410 ps         north, 4
colrsp_ready      out  1      clk          410 ps         north, 4
colrsp_data       in   256    clk          410 ps         north, 4
mv_valid          out  1      clk          365 ps         north, 5
mv_ready          in   1      clk          365 ps         north, 5
mv_data           out  256    clk          365 ps         north, 5
wb_valid          out  1      clk          365 ps         north, 6
wb_ready          in   1      clk          365 ps         north, 6
wb_data           out  128    clk          365 ps         north, 6
apb_psel          in   1      pclk         2.5 ns         west
apb_penable       in   1      pclk         2.5 ns         west
apb_pwrite        in   1      pclk         2.5 ns         west
apb_paddr         in   12     pclk         2.5 ns         west
apb_pwdata        in   32     pclk         2.5 ns         west
apb_prdata        out  32     pclk         2.5 ns         west
apb_pready        out  1      pclk         2.5 ns         west
apb_pslverr       out  1      pclk         2.5 ns         west
clk               in   1                                  west
pclk              in   1                                  west
rst_n             in   1      async                       west
presetn           in   1      async                       west
scan_en           in   1      static       2.5 ns, shift  west
scan_in           in   8      clk, pclk    2.5 ns, shift  west
scan_out          out  8      clk, pclk    2.5 ns, shift  west
================  ===  =====  ===========  =============  ============

A budget is the part of the cycle taken outside the block, for inputs and
outputs alike. The collocated request has no budget of its own and is held to
the 365 ps of the other core-clock ports. ``scan_en`` is 0 in functional mode.
Scan chains 0 to 6 run on clk and chain 7 on pclk.

Handshakes
==========

Every stream port uses valid and ready. A transfer happens in a cycle in which
both are high. Valid, once raised, holds with its data until that cycle. Ready
may rise and fall at any time. The block drives its valid and ready outputs
from registers, so neither depends combinationally on an input. Idle cycles
may be inserted anywhere, including between the beats of one command.

No port accepts or offers a transfer while the logic behind it is in reset.
Every handshake output (``cmd_ready``, ``midx_ready``, ``colrsp_ready``,
``colreq_valid``, ``mv_valid`` and ``wb_valid``) is held low from the
asynchronous assertion of ``rst_n``, so no transfer takes place at the first
clk edge after ``rst_n`` falls. After ``rst_n`` rises, each ready stays low
until the core has left reset, so the environment may raise valid in the
first cycle after release.

Commands
========

A command is one to four beats on the command port. Beat k carries bits
``[256k + 255 : 256k]`` of the command, and the opcode lies in bits [1:0] of
beat 0. The beats of one command are consecutive transfers. Pad and reserved
bits of commands and collocated words, the ``addr`` of IH_NONE, the
``ref_idx`` and ``mv`` of a list whose ``pred`` is 0, and the above-row model
when no inherited source is IH_ABOVE_ROW are ignored.

``cmd_ready`` closes at a command boundary while CTRL.enable is 0. A command
whose first beat was taken at the pins is taken whole, and commands already
taken are processed. The first command after reset must be a CTU start with
``pic_start`` set, because a merge CU accepted before the first CTU start has
no tiles and its temporal candidates (SbCol and CP4) are unavailable.

=============  =====  ==========================================================
Opcode         Beats  Effect
=============  =====  ==========================================================
OP_NOP         1      malformed, dropped (see "Errors")
OP_CTU_START   1      swaps the CPMV banks, names the CTU's collocated tiles
OP_MERGE_CU    4      one CU in subblock merge mode
OP_AFFINE_REC  2      stores the CPMVs of an affine CU not coded in subblock merge mode
=============  =====  ==========================================================

CTU start
---------

``own_x`` and ``own_y`` give the CTU's own tile (``xCtb >> 7``, ``yCtb >> 7``).
``right_valid`` is set when the tile to the right exists, and ``right_x`` and
``right_y`` then name it. ``pic_start`` is set on the first CTU of a picture and
drops all held tiles before the new ones are assigned. A CTU start also
changes the CPMV bank, and its tile requests leave when it is accepted (see
"Collocated memory").

Merge CU
--------

==========  ===============================================================
Field       Meaning
==========  ===============================================================
tag         the CU's tag (0 to 7), echoed on its MV and writeback beats
x, y        luma position of the CU's top-left corner
log2_w      log2 of the width, 3 to 7
log2_h      log2 of the height, 3 to 7
slice       slice fields, below
nb[0..6]    neighbour fields at A0, A1, A2, B0, B1, B2, B3
ih[0..4]    inherited sources at A0, A1, B0, B1, B2
above       model of the first affine neighbour in the CTU row above
==========  ===============================================================

=================  ================================================================
Slice field        Meaning
=================  ================================================================
max_cand           list length, 1 to 5
b_slice            B slice (L1 is used)
tmvp_en            temporal MV prediction enabled
sbtmvp_en          subblock temporal candidate enabled
six_param_en       six-parameter affine enabled (Const1 to Const4)
no_backward_pred   every reference precedes the current picture
col_from_l0        the collocated picture is taken from L0
table_bank         scale-table bank of the slice
col_ref_idx_l0     index of the collocated picture in L0
col_ref_idx_l1     index of the collocated picture in L1
=================  ================================================================

Neighbour fields
~~~~~~~~~~~~~~~~

===========  ===================================================================
State        Meaning
===========  ===================================================================
NB_NONE      the position is unavailable (outside the picture, not yet decoded,
             intra or otherwise unusable), and tag and motion are ignored
NB_FINAL     ``motion`` holds the neighbour's final motion for both lists
NB_TAGGED    the neighbour is an earlier merge CU of the same CTU named by
             ``tag``, and ``motion`` is ignored
===========  ===================================================================

A position in another CTU always carries final motion. Naming by tag is
described under "Ordering and shared resources".

Inherited sources
~~~~~~~~~~~~~~~~~

============  ===================================================================
Kind          Meaning
============  ===================================================================
IH_NONE       the neighbour is not affine or is unavailable
IH_MEM_CUR    affine, with its record at ``addr`` in the current CTU's bank
IH_MEM_LEFT   affine, with its record at ``addr`` in the left CTU's bank
IH_ABOVE_ROW  affine, in the CTU row above, with its model in ``above``
              (B0, B1 and B2 only)
IH_TAGGED     the neighbour is named by the tag of the neighbour field at the
              same position, and whether it is affine follows from its
              selection
============  ===================================================================

``addr`` is the neighbour's record address, ``((y & 127) >> 3) * 16 +
((x & 127) >> 3)`` of its top-left corner. A neighbour that is named by tag at
an inherited position must carry IH_TAGGED there.

Above-row model
~~~~~~~~~~~~~~~

``above`` describes the first affine neighbour, in scan order B0, B1, B2, that
lies in the CTU row above. ``x`` is the luma x of its left edge, ``log2_w`` its
width, and ``six_param`` its model type. Per list, ``pred`` and ``ref_idx`` are
its prediction flag and reference index, and ``mv_bl`` and ``mv_br`` the MVs of
its bottom-left and bottom-right subblocks.

Affine record
-------------

``x``, ``y``, ``log2_w``, ``log2_h`` and ``six_param`` describe the CU, and
``l0`` and ``l1`` carry per list ``pred``, ``ref_idx`` and the three CPMVs. The
record is written at the CU's address in the bank of its stamp, with its
fields as given. Nothing is clamped, and ``cpmv2`` of a four-parameter CU is
stored as sent.

Merge index
===========

Each index applies to the oldest merge CU that has not yet taken one.
``midx_ready`` rises only when that CU's list is complete and the block can
start it at once (see "Pipeline and latency" in the Canmore-AMC specification).
The first MV beat is then valid 8 cycles after the handshake while
``mv_ready`` is high. ``midx_value`` selects list entry 0 to 4. Two index
handshakes are at least 4 cycles apart, and the next index is taken only when
at most two MV beats of the previous CU remain to be issued.

MV output
=========

The beats of one CU are sent in order and its last beat has ``last`` set.
``tag`` is the CU's tag, and slots from ``LANES`` to 5 are always zero.

=========  ================================================  ===============================================
Field      Affine selection                                  Temporal selection
=========  ================================================  ===============================================
temporal   0                                                 1
list       list of the beat                                  0
ref_idx    that list's reference index                       0
base       raster index of slot 0's subblock in the          raster index of the 8x8 subblock
           ``(W/4) x (H/4)`` grid of the list                in the ``(W/8) x (H/8)`` grid
count      used slots, 1 to ``LANES``                        2
slot[k]    ``pred`` 1 and the MV of subblock ``base + k``    slot 0 L0 and slot 1 L1, ``mv`` 0 when ``pred`` 0
=========  ================================================  ===============================================

An affine selection sends the L0 subblocks, if L0 predicts, and then the L1
subblocks, ``LANES`` to a beat. Each list starts a new beat. A temporal
selection sends one beat per 8x8 subblock. Unused slots and fields are zero.

Writeback
=========

An affine selection sends one beat per predicted list, L0 first, with ``last``
on the final one. Each beat carries the CU's tag, the list, ``six_param``,
the list's reference index and its CPMVs (``cpmv2`` 0 for four-parameter). A
temporal selection sends nothing. The MV and writeback ports are independent,
and the order between the beats of one CU on the two ports is free.

Collocated memory
=================

The block requests each tile that a CTU start names and that it does not
hold. The requests leave when the CTU start is accepted, and the two requests
of one CTU start may leave in either order. A request carries the tile's
coordinates and the buffer it will be written to, which is for the
responder's information only.

A CTU start is accepted only when no buffer that must take a new tile is
still being filled, so the command port can stall behind it. When a buffer is
refilled, the new tile's beats are not written until every CU stamped with
the buffer's old generation has finished expanding. The port register takes
up to the first two of them, and ``colrsp_ready`` then stays low.

The responder must answer each request with exactly 128 beats, in request
order, and send no beat that does not belong to a request it has taken. Beat
k of a response holds column ``c = k >> 3`` (the 8x8 column in the tile, 0 to
15) and rows ``r = 2 * (k & 7)`` and ``r + 1``:

========  ==============================
Bits      Content
========  ==============================
63:0      row r, L0 word (col_word_t)
127:64    row r, L1 word
191:128   row r + 1, L0 word
255:192   row r + 1, L1 word
========  ==============================

A word with ``pred`` 0 means that list is not used at that block, and a block
with both ``pred`` 0 is intra or unavailable. ``ref_id`` (0 to 31) is the
collocated reference that selects the scale-table entry. A beat is written in
two cycles, so the block writes at most one beat every two cycles. Its port
register can take beats in consecutive cycles while it has room.

Registers
=========

The APB slave is APB3 (PREADY, PSLVERR) on pclk with 32-bit registers at
byte addresses. All registers live in the core domain, so an access crosses
the bridge and is completed with wait states. The number of wait states is
given under "APB bridge timing" in the Canmore-AMC specification. PRDATA is 0
except in the completing cycle of a read that ends OKAY.

The mapped addresses are 0x000 to 0x00C and 0x100 to 0x2FC. An access to any
other address, or with ``paddr[1:0]`` not 0, ends with PSLVERR, read data 0
and no effect.

=========  ===========  ======  =======================================  =====
Register   Address      Access  Bits                                     Reset
=========  ===========  ======  =======================================  =====
CTRL       0x000        RW      [0] enable                               0
STATUS     0x004        RO      [0] core idle, [1] table bank 0 busy,    0x1
                                [2] table bank 1 busy
PIC_SIZE   0x008        RW      [12:0] width, [28:16] height, in luma    0
                                samples
ERROR      0x00C        RW1C    [0] cmd, [1] index, [2] tag              0
TABLE      0x100 to     RW      [14:0] scale_entry_t                     0
           0x2FC
=========  ===========  ======  =======================================  =====

Bits not listed read 0 and ignore writes, so bit 15 of a table entry reads
0. A write to STATUS is ignored and ends OKAY. CTRL.enable opens the command
port. STATUS.idle is 1 when no command, CU, output, writeback beat or tile
transfer is in the block, its port registers included.
PIC_SIZE must be written while STATUS.idle is 1, and a write at any other time
ends with PSLVERR and no effect. An error flag is set by the event named in
"Errors" and cleared by writing 1. A flag set in the same cycle as its clear
stays set.

Scale tables
------------

There are two table banks, each with one entry per target list and
collocated reference:

.. code-block:: text

   address = 0x100 + bank * 0x100 + list * 0x80 + ref_id * 4

==================  ==========================
Addresses           Entries
==================  ==========================
0x100 to 0x17C      bank 0, L0, ref_id 0 to 31
0x180 to 0x1FC      bank 0, L1, ref_id 0 to 31
0x200 to 0x27C      bank 1, L0, ref_id 0 to 31
0x280 to 0x2FC      bank 1, L1, ref_id 0 to 31
==================  ==========================

A merge CU uses the bank named by its ``table_bank`` from acceptance until
its expansion ends, and the bank is busy while any such CU is in the block.
Each bank counts its CUs in a 6-bit counter, so fewer than 64 CUs may be in
flight for one bank. STATUS shows each bank's busy state, and a write to a
busy bank ends with PSLVERR and no effect. Reads are allowed at any time. The
count of a CU includes it from two cycles after its last command beat, and a
write that reaches the core before then is performed. That CU then uses the new entry,
because its temporal candidates are derived later. The mode value 3 acts as
SCALE_NONE. Firmware loads the next slice's factors into the bank that is not
in use. A slice's bank must keep its factors until the slice's last CU has
finished expanding.

Ordering and shared resources
=============================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - CTU start against CUs in flight
     - Each merge CU and affine record keeps the CPMV bank and the collocated
       buffers and generations that were current when it was accepted. A CTU
       start affects only commands accepted after it.
   * - Neighbour named by tag
     - The name refers to the newest earlier merge CU that carried the tag,
       and the naming CU waits until every earlier CU with that tag has been
       selected. The rules, and the motion that each kind of selection gives,
       are in "Neighbours named by tag" of the Canmore-AMC specification.
   * - Tag reuse
     - A tag may be reused at any time, and a CU may name its own tag, which
       then refers to the previous holder. The selection kept for a tag is
       released when a newer CU with that tag replaces it.
   * - Inherited source in the CPMV memory against the named CU's record
     - IH_MEM_CUR and IH_MEM_LEFT may name a CU only after all its writeback
       beats were accepted, or an affine record command accepted earlier. A
       CU that is not yet that far must be named by tag. A record that is
       named too early may be read before or after it is written, and the
       block does not detect this.
   * - Affine record command against earlier merge CUs
     - The record is written after all earlier merge CUs have left the
       neighbour unit and the builders, so those CUs read the memory as it
       was before the record and later CUs read the record.
   * - Selection record against a newer CTU's records
     - An affine selection writes its record into the bank of its stamp only
       while that bank belongs to its CTU or to the CTU after it. Where two
       CTU starts were accepted after the CU before its selection, the bank
       holds a newer CTU's records, and the selection writes nothing there;
       its writeback beats are sent as usual. Records of a newer CTU are
       therefore never overwritten by an earlier CU, however late its index.
   * - Record write against an inherited read of the same address
     - The record is written in the cycle in which the CU's selection is
       released to the neighbour unit and before its first writeback beat.
       A CU that names the selected CU by tag takes its model from the
       selection and reads no record. A CU that names it in memory does so
       only after its writeback beats were accepted, and its read is made when
       it reaches the head of the command queue, so the read returns the new
       record.
   * - Tile write against a temporal read
     - A read waits until the column of its generation is written and does
       not return another generation's data. The order of reads and writes
       changes only timing.
   * - Tile refill against CUs in flight
     - The request leaves at the CTU start, and the response beats wait as
       "Collocated memory" states. A CTU start waits while a buffer
       that must take a new tile is still being filled, and the command port
       may stall behind it.
   * - Two tile requests of one CTU start
     - The order is free. The responder must answer in request order.
   * - APB table write against a CU in flight with that bank
     - Refused with PSLVERR while the bank is busy. A write that reaches the
       core before the CU is counted is performed, and the CU uses the new
       entry (see "Scale tables").
   * - APB PIC_SIZE write against any activity
     - Refused with PSLVERR unless STATUS.idle is 1.
   * - CTRL.enable cleared during a command
     - The command is completed and the port closes before the next one.
       Everything already accepted completes.
   * - Record write against writeback beats
     - The record is written before the first writeback beat is offered and
       does not wait for ``wb_ready``.

Resets and the environment
==========================

The effect of each reset inside the block, and the minimum length of each
reset (8 pclk cycles, 40 ns), are given in "Resets" of the Canmore-AMC
specification.

``rst_n`` must also reset the environment of the core-clock ports. The command
source discards a partly sent command, the merge index source its pending
indices, and the collocated responder its outstanding requests and response
beats. The MV and writeback sinks discard a CU's output that was cut short.
The block has no framing on either stream, so leftover beats after a reset
would be taken as new commands or tile data.

After ``rst_n``, CTRL, PIC_SIZE, the tables and the error flags are 0. Firmware
writes PIC_SIZE and the tables and then sets CTRL.enable. An access to a core
register ends with PSLVERR while the core's reset is still seen in the pclk
domain, which lasts up to 2 clk and 3 pclk cycles (about 17 ns) after
``rst_n`` rises. An APB
transfer whose access phase begins while the APB domain is still in reset
after ``presetn`` rises is held with PREADY low until the domain runs, and
then completes. ``presetn`` alone keeps every core register.

Errors
======

Every error is handled in place, and the block goes on with the next command.
The fields of an affine record, IH_ABOVE_ROW at A0 or A1, and a CTU start that
names a tile past the picture are not checked, and their outcome is not
defined.

.. list-table::
   :header-rows: 1
   :widths: 45 45 10

   * - Condition
     - Action
     - Flag
   * - opcode OP_NOP
     - the beat is dropped
     - cmd
   * - merge CU with a log2 size outside 3 to 7
     - processed with the size clamped to 3 to 7
     - cmd
   * - merge CU with ``max_cand`` 0 or above 5
     - processed with ``max_cand`` clamped to 1 to 5
     - cmd
   * - neighbour state 3
     - treated as NB_NONE
     - cmd
   * - inherited kind above 4
     - treated as IH_NONE
     - cmd
   * - tag that names no merge CU resolved since the latest CTU start, or
       a CU that does not contain the neighbour's position
     - neighbour and inherited source at that position treated as
       unavailable
     - tag
   * - merge index at or above the CU's ``max_cand``
     - entry 0 is selected
     - index
   * - APB access outside 0x000 to 0x00C and 0x100 to 0x2FC, or with
       ``paddr[1:0]`` not 0
     - PSLVERR, read data 0, no effect
     -
   * - APB write to a busy table bank
     - PSLVERR, no effect
     -
   * - APB write to PIC_SIZE while STATUS.idle is 0
     - PSLVERR, no effect
     -
   * - APB access to a register while the core is in reset
     - PSLVERR, read data 0, no effect
     -

Bit layouts
===========

.. begin generated layouts

The tables of this section are generated from the package amc_pkg by
doc/gen_layout_tables.py. Change the package and run the script again
rather than editing them. Bit 0 is the least significant bit of the
first beat. A type names another table of this section, and signed
marks a two's-complement field.

Command opcodes (opcode_e)
--------------------------

=============  =====
Name           Value
=============  =====
OP_NOP         0
OP_CTU_START   1
OP_MERGE_CU    2
OP_AFFINE_REC  3
=============  =====

Neighbour states (nb_state_e)
-----------------------------

=========  =====
Name       Value
=========  =====
NB_NONE    0
NB_FINAL   1
NB_TAGGED  2
=========  =====

Inherited source kinds (ih_kind_e)
----------------------------------

============  =====
Name          Value
============  =====
IH_NONE       0
IH_MEM_CUR    1
IH_MEM_LEFT   2
IH_ABOVE_ROW  3
IH_TAGGED     4
============  =====

Scale modes (scale_mode_e)
--------------------------

==========  =====
Name        Value
==========  =====
SCALE_NONE  0
SCALE_COPY  1
SCALE_MUL   2
==========  =====

CTU start command (cmd_ctu_t), 256 bits
---------------------------------------

======  ==========  ===========  ========
Bits    Beat[bits]  Field        Type
======  ==========  ===========  ========
255:30  0[255:30]   pad
29:24   0[29:24]    right_y
23:18   0[23:18]    right_x
17      0[17]       right_valid
16:11   0[16:11]    own_y
10:5    0[10:5]     own_x
4       0[4]        pic_start
3:2     0[3:2]      reserved
1:0     0[1:0]      opcode       opcode_e
======  ==========  ===========  ========

Merge CU command (cmd_merge_t), 1024 bits
-----------------------------------------

========  ====================  ==========  =============
Bits      Beat[bits]            Field       Type
========  ====================  ==========  =============
1023:890  3[255:122]            pad
889:719   3[121:0], 2[255:207]  above       above_model_t
718:708   2[206:196]            ih[4] (B2)  ih_field_t
707:697   2[195:185]            ih[3] (B1)  ih_field_t
696:686   2[184:174]            ih[2] (B0)  ih_field_t
685:675   2[173:163]            ih[1] (A1)  ih_field_t
674:664   2[162:152]            ih[0] (A0)  ih_field_t
663:577   2[151:65]             nb[6] (B3)  nb_field_t
576:490   2[64:0], 1[255:234]   nb[5] (B2)  nb_field_t
489:403   1[233:147]            nb[4] (B1)  nb_field_t
402:316   1[146:60]             nb[3] (B0)  nb_field_t
315:229   1[59:0], 0[255:229]   nb[2] (A2)  nb_field_t
228:142   0[228:142]            nb[1] (A1)  nb_field_t
141:55    0[141:55]             nb[0] (A0)  nb_field_t
54:37     0[54:37]              slice       slice_t
36:34     0[36:34]              log2_h
33:31     0[33:31]              log2_w
30:18     0[30:18]              y
17:5      0[17:5]               x
4:2       0[4:2]                tag
1:0       0[1:0]                opcode      opcode_e
========  ====================  ==========  =============

Slice fields (slice_t), 18 bits
-------------------------------

=====  ================
Bits   Field
=====  ================
17:14  col_ref_idx_l1
13:10  col_ref_idx_l0
9      table_bank
8      col_from_l0
7      no_backward_pred
6      six_param_en
5      sbtmvp_en
4      tmvp_en
3      b_slice
2:0    max_cand
=====  ================

Neighbour field (nb_field_t), 87 bits
-------------------------------------

====  ======  ==========
Bits  Field   Type
====  ======  ==========
86:5  motion  motion_t
4:2   tag
1:0   state   nb_state_e
====  ======  ==========

Motion of both lists (motion_t), 82 bits
----------------------------------------

=====  =====  =============
Bits   Field  Type
=====  =====  =============
81:41  l1     list_motion_t
40:0   l0     list_motion_t
=====  =====  =============

Motion of one list (list_motion_t), 41 bits
-------------------------------------------

=====  =======  ====
Bits   Field    Type
=====  =======  ====
40:37  ref_idx
36     pred
35:0   mv       mv_t
=====  =======  ====

Motion vector (mv_t), 36 bits
-----------------------------

=====  =====  ======
Bits   Field  Type
=====  =====  ======
35:18  y      signed
17:0   x      signed
=====  =====  ======

Inherited source field (ih_field_t), 11 bits
--------------------------------------------

====  =====  =========
Bits  Field  Type
====  =====  =========
10:3  addr
2:0   kind   ih_kind_e
====  =====  =========

Above-row model (above_model_t), 171 bits
-----------------------------------------

======  =========  ============
Bits    Field      Type
======  =========  ============
170:94  l1         above_list_t
93:17   l0         above_list_t
16      six_param
15:13   log2_w
12:0    x
======  =========  ============

Above-row model, one list (above_list_t), 77 bits
-------------------------------------------------

=====  =======  ====
Bits   Field    Type
=====  =======  ====
76:41  mv_br    mv_t
40:5   mv_bl    mv_t
4:1    ref_idx
0      pred
=====  =======  ====

Affine record command (cmd_record_t), 512 bits
----------------------------------------------

=======  ==================  =========  ==========
Bits     Beat[bits]          Field      Type
=======  ==================  =========  ==========
511:261  1[255:5]            pad
260:148  1[4:0], 0[255:148]  l1         rec_list_t
147:35   0[147:35]           l0         rec_list_t
34       0[34]               six_param
33:31    0[33:31]            log2_h
30:28    0[30:28]            log2_w
27:15    0[27:15]            y
14:2     0[14:2]             x
1:0      0[1:0]              opcode     opcode_e
=======  ==================  =========  ==========

Affine record command, one list (rec_list_t), 113 bits
------------------------------------------------------

=======  =======  ====
Bits     Field    Type
=======  =======  ====
112:109  ref_idx
108      pred
107:72   cpmv2    mv_t
71:36    cpmv1    mv_t
35:0     cpmv0    mv_t
=======  =======  ====

CPMV memory word (record_t), 128 bits
-------------------------------------

=======  =========  ====
Bits     Field      Type
=======  =========  ====
127:122  pad
121      y4
120      x4
119:117  log2_h
116:114  log2_w
113      six_param
112      pred
111:108  ref_idx
107:72   cpmv2      mv_t
71:36    cpmv1      mv_t
35:0     cpmv0      mv_t
=======  =========  ====

Collocated request (colreq_t), 32 bits
--------------------------------------

=====  ======
Bits   Field
=====  ======
31:13  pad
12     buffer
11:6   tile_y
5:0    tile_x
=====  ======

Collocated word (col_word_t), 64 bits
-------------------------------------

=====  ======  ====
Bits   Field   Type
=====  ======  ====
63:42  pad
41:37  ref_id
36     pred
35:0   mv      mv_t
=====  ======  ====

Scale-table entry (scale_entry_t), 16 bits
------------------------------------------

=====  ======  ============
Bits   Field   Type
=====  ======  ============
15     pad
14:13  mode    scale_mode_e
12:0   factor  signed
=====  ======  ============

MV output beat (mv_beat_t), 256 bits
------------------------------------

=======  ========  =========
Bits     Field     Type
=======  ========  =========
255:254  pad
253:217  slot[5]   mv_slot_t
216:180  slot[4]   mv_slot_t
179:143  slot[3]   mv_slot_t
142:106  slot[2]   mv_slot_t
105:69   slot[1]   mv_slot_t
68:32    slot[0]   mv_slot_t
31:23    reserved
22:19    ref_idx
18       last
17:15    count
14:5     base
4        list
3        temporal
2:0      tag
=======  ========  =========

MV output slot (mv_slot_t), 37 bits
-----------------------------------

====  =====  ====
Bits  Field  Type
====  =====  ====
36    pred
35:0  mv     mv_t
====  =====  ====

Writeback beat (wb_beat_t), 128 bits
------------------------------------

=======  =========  ====
Bits     Field      Type
=======  =========  ====
127:120  pad
119:84   cpmv2      mv_t
83:48    cpmv1      mv_t
47:12    cpmv0      mv_t
11:10    reserved
9:6      ref_idx
5        six_param
4        last
3        list
2:0      tag
=======  =========  ====

.. end generated layouts
