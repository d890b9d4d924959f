Dependent-CU loop
=================

Run ``r05`` reworked the loop from one merge index to the next when a CU names
the CU before it by tag. The plan asks for 16 cycles, and the RTL frozen at
commit 71a0e4a took 42.44 cycles in the testbench run ``+test=workload``. The
loop was traced cycle by cycle with ``make loop-check``, which binds
``tb/amc_trace.sv`` into the testbench and gives the trace of the z-order chain
of ``+test=depchain`` to ``tests/loop/loop_account.py``.

Present loop
------------

The account of the frozen RTL splits each interval at the selection of the
named CU and at the descriptor that leaves the neighbour unit:

.. code-block:: text

   loop: 58 dependent indices, interval mean 46.41, worst 75, best 27 cycles
   loop: index to selection: mean 4.00, min 4, max 4
   loop: selection to descriptor: mean 21.19, min 1, max 52
   loop: descriptor to next index: mean 21.22, min 9, max 22

One interval of that trace, cycle by cycle (the CU at x = 8, y = 8 names the
CU at x = 0, y = 8 at A1 and A2, and CUs selected earlier, each with a
subblock temporal selection, at B0, B1 and B2):

=====  ===============================================================
Cycle  Step
=====  ===============================================================
0      index handshake of the CU at x = 0, y = 8
3      chosen entry valid, record written
4      selection reaches the neighbour unit
5-8    A1 and A2 evaluated, one list per cycle
9-12   results land
18-38  B0, B1 and B2 evaluated by the temporal unit, 10 cycles each,
       in field order behind the two fields that waited
39-41  three inherited fields, one per cycle
42     descriptor to the builders
54     CP4 from the temporal unit, 55 temporal result
56-57  inherited results (left, above)
59     constructed result
61     list slot complete
64     ``midx_ready`` and the index handshake of the CU at x = 8, y = 8
=====  ===============================================================

Names were resolved strictly one field at a time in field order. A field
whose named CU had been selected long before waited behind a lower field that
named the CU in flight, and every temporal name took the temporal unit's full
10 cycles in turn.

Attempts
--------

=======  =====================================================  =============  ==============
attempt  change                                                 workload       depchain chain
=======  =====================================================  =============  ==============
-        frozen RTL (commit 71a0e4a)                            42.44          43.49
1        fields resolve out of order on an affine and a         31.78          32.21
         temporal path side by side, both lists evaluated
         in one pass, selection in cycle 3 with its record
2        as 1, and the selection and every landing result       29.98          30.40
         forwarded in the cycle they arrive (commit 5140c99,
         timing mended in the commit after it)
=======  =====================================================  =============  ==============

Figures are cycles per dependent 8x8 CU (``FIGURE dep_cu8_interval_cycles`` of
``+test=workload`` and the interval that ``+test=depchain`` prints for its
64-CU chain). Attempt 1 was measured on an uncommitted RTL state and is not
in the history; attempt 2 is the committed design.

Attempt 2 first missed synthesis by 251 ps: the forwarded selection reached
the list's information queue through the temporal path's start, the
descriptor's ready and the pass. Three changes mended it without a cycle: the
temporal response is decoded from the held field alone, the neighbour points,
tags and CTU position of the head command are registered at its arrival
(the command is held while it resolves), and a broken name clears its motion
one cycle later, which keeps the containment test off the wide write enable.
Placement then met timing with no negative slack.

The account of attempt 2:

.. code-block:: text

   loop: 56 dependent indices, interval mean 32.64, worst 44, best 29 cycles
   loop: index to selection: mean 3.00, min 3, max 3
   loop: selection to descriptor: mean 8.30, min 4, max 25
   loop: descriptor to next index: mean 21.34, min 13, max 22

The chains with ``mv_ready`` low half the time gave 34.33 cycles over a chain
of 4 CUs (3 gaps), 30.87 over 16 and 29.49 over 64. Synthesis grew from
91,297 to 96,554 cells, mostly the second list of the neighbour evaluator.

What is left
------------

An affine name now costs 4 to 8 cycles and each temporal name about 10, but
22 cycles remain from the descriptor to the next index: the inherited
projection takes 14 cycles (record read, model, four passes of one component
of one list), the temporal unit's CP4 12 cycles with the constructed builder
after it, the list unit five steps and the fallback flags three more before
``midx_ready``. The list waits for every builder, so shortening one of them
gains nothing. A third attempt would start the temporal unit at the
command's arrival when A1 does not name the CU in flight, project both lists
and all components in parallel, and build the list in one step. It was
worked through on paper and not built, because it changes four units at once.
The figure stays a known miss in ``signoff/pending``, at 29.98 cycles below
the pipe's share of 32 cycles per 8x8 CU.

Checks
------

``make loop-check`` runs every testbench run with five checks of tag
resolution bound in. Each was seen to fail on a mutated design (not
committed):

==============================================  ==============================================  ======================
check                                           mutation                                        first failing run
==============================================  ==============================================  ======================
selection three cycles after its index          selection delayed one cycle                     errors, workload
no selection for a tag with none pending        pending count decremented twice                 errors, workload
temporal request held until taken               request follows the lowest open field           depchain, workload
two results never on one position in a cycle    tev response written at the landing position    workload
record written by the time its name resolves    six-parameter selections write no record        depchain
==============================================  ==============================================  ======================
