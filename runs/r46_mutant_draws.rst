Run r46: the second and third mutant draws on the release RTL
=============================================================

Run r46 was ``signoff run signoff/amc.toml --only mutants --seed 2 -j 3``
and the same with ``--seed 3``, side by side, on a copy of the release RTL
(commit c2fdcbd), beside the record run r45, which ran the default draw.

.. code-block:: text

   --seed 2
   PASS  mutants      2 of 2 items passed, 1058 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 0 (all): rtl/amc_nbr.sv:828: 'clear_position == 3'(p)' stuck at 0, in the logic of u_nbr.g_motion[2].clear_write
   survivor 23 (all): rtl/amc_nbr.sv:235: u_nbr.field_tag[0] stuck at 1 as the condition of 'sel_hit[field_tag[f]]', in the logic of u_nbr.field_temporal
   survivor 103 (control): rtl/amc_wb.sv:200: '~(|left_read_q)' stuck at 1, in the logic of u_wb.idle

   --seed 3
   PASS  mutants      2 of 2 items passed, 1047 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 11 (all): rtl/amc_seq.sv:383: u_seq.chosen_valid stuck at 1 in 'chosen_valid & chosen_temporal', in the logic of u_seq.exp_rd_valid
   survivor 18 (all): rtl/amc_sram_256x64.sv:35: '~we' stuck at 1, in the logic of u_col_buf0_l1.read_pending
   survivor 22 (all): rtl/amc_temporal.sv:157: bit 3 of a constant inverted in 'span > {{(POS_W-7){1'b0}}, reach}', in the logic of u_temporal.tev_bound_y
   survivor 94 (control): rtl/amc_temporal.sv:1632: 'assign idle = ...' stuck at 1, in the logic of u_temporal.idle
   survivor 103 (control): rtl/amc_regs.sv:172: u_regs.g_busy[0].count[4] stuck at 0 in 'count + 1'b1', in the logic of u_regs.g_busy[0].count

Both draws pass their bars. The survivors, with those of the default draw
(17, 22, 23, 30 and control 96, 106 in runs r44 and r45), are read cycle by
cycle in the test plan ("Survivors of release 1.5") and listed in the pending
list. Mutant 23 of the second draw, mutants 23 and 30 of the default draw and
control mutant 94 of the third draw are stimulus gaps, whose port sequences
were shown on probe copies of the testbench outside the repository. The
testbench is frozen for this release, so their cases follow it.
