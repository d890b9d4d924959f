Run r53: the second and third mutant draws on the release 1.6 RTL
=================================================================

``signoff run signoff/amc.toml --only mutants --seed 2 -j 3`` and the same
with ``--seed 3``, side by side, on the RTL of commit 01a60a2, beside the
record run r52, which ran the default draw:

.. code-block:: text

   --seed 2
   PASS  mutants      2 of 2 items passed, 1209 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 0 (all): rtl/amc_nbr.sv:828: 'clear_position == 3'(p)' stuck at 0, in the logic of u_nbr.g_motion[2].clear_write
   survivor 23 (all): rtl/amc_nbr.sv:235: u_nbr.field_tag[0] stuck at 1 as the condition of 'sel_hit[field_tag[f]]', in the logic of u_nbr.field_temporal
   survivor 103 (control): rtl/amc_wb.sv:247: '~(|left_read_q)' stuck at 1, in the logic of u_wb.idle

   --seed 3
   PASS  mutants      2 of 2 items passed, 1223 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   survivor 11 (all): rtl/amc_seq.sv:383: u_seq.chosen_valid stuck at 1 in 'chosen_valid & chosen_temporal', in the logic of u_seq.exp_rd_valid
   survivor 18 (all): rtl/amc_sram_256x64.sv:35: '~we' stuck at 1, in the logic of u_col_buf0_l1.read_pending
   survivor 22 (all): rtl/amc_temporal.sv:157: bit 3 of a constant inverted in 'span > {{(POS_W-7){1'b0}}, reach}', in the logic of u_temporal.tev_bound_y
   survivor 94 (control): rtl/amc_temporal.sv:1632: 'assign idle = ...' stuck at 1, in the logic of u_temporal.idle
   survivor 102 (control): rtl/amc_regs.sv:172: u_regs.g_busy[0].count[4] stuck at 0 in 'count + 1'b1', in the logic of u_regs.g_busy[0].count

The survivors are the mutants that survived on release 1.5 (run r46); the
third draw numbers the busy-count mutant 102 where it was 103. Their
readings in the test plan ("Survivors of release 1.5") stand: the new cases
read STATUS only while writeback beats wait at the port, so they do not
reach the idle terms of the temporal unit or of the left inherited reads.
