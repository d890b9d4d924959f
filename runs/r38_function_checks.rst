Run r38: function checks of the merged testbench, and survivor 5
=================================================================

Run r38 was ``signoff run signoff/amc.toml --only
lock,design,bench,coverage,mutants,power --record -j 4`` on commit 1c44f98,
the testbench with every case of release 1.4 written, with the draws
``--only mutants --seed 2`` and ``--seed 3`` beside it (``-j 4`` each) and
``make sim-compare``.

``make sim-compare`` found all 24 compared runs equal in both simulators.
The draw with ``--seed 2`` passed, but with a new survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 924 s
   note: survivor 0 (all): rtl/amc_nbr.sv:588: 'clear_position == 3'(p)' stuck at 0, in the logic of u_nbr.g_motion[2].clear_write
   note: survivor 5 (all): rtl/amc_cmd_in.sv:163: 'beat_index == 2'(beat)' stuck at 0 in 'beat_store & (wr_ptr == 1'(entry)) & (beat_index == 2'(beat))', in the logic of u_cmd_in.g_entry[1].g_beat[3].u_beat_gate.en
   note: survivor 30 (all): rtl/amc_temporal.sv:959: u_temporal.read_any[1] stuck at 1 in 'read_any[s / 2] || write_any[s / 2]', in the logic of u_temporal.mem_ce

Mutant 5 was caught in release 1.2 (run r15). It keeps the fourth beat of a
merge CU command out of the second command queue entry, which shows only in
a CU with a model of the row above whose inherited candidate is selected.
The earlier stimulus happened to send such a CU into the second entry; the
testbench's own generator did not, and the directed case of the row above
sends its CUs two commands apart, so all sat in the first entry. The test
plan gives the reading ("Survivors on the gated RTL"). Commit 8e5e241 adds
four such CUs in consecutive commands to ``+test=clips``. A copy with this
mutation fails the new run (``writeback beat mismatch``) in the project's
simulator from the four-state start and from a random start, and passes the
run without the new segment.

The run itself and the draw with ``--seed 3`` were stopped once the case
was written, before they gave a verdict, and the record was left as run r37
wrote it. The checks were made again on commit 8e5e241: the default draw,
coverage and the testbench in the clean ``make signoff`` of run r39, and the
draws with ``--seed 2`` and ``--seed 3`` in run r40.
