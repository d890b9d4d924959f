Run r40: the second and third mutant draws on the release testbench
====================================================================

Run r40 was ``signoff run signoff/amc.toml --only mutants --seed 2 -j 3``
and the same with ``--seed 3``, side by side, on commit 8e5e241, the
testbench of release 1.4, beside the clean ``make signoff`` of run r39,
which ran the default draw.

.. code-block:: text

   --seed 2
   PASS  mutants      2 of 2 items passed, 1075 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivor 0 (all): rtl/amc_nbr.sv:588: 'clear_position == 3'(p)' stuck at 0, in the logic of u_nbr.g_motion[2].clear_write
   survivor 30 (all): rtl/amc_temporal.sv:959: u_temporal.read_any[1] stuck at 1 in 'read_any[s / 2] || write_any[s / 2]', in the logic of u_temporal.mem_ce

   --seed 3
   PASS  mutants      2 of 2 items passed, 1151 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 9 (all): rtl/amc_seq.sv:367: u_seq.chosen_valid stuck at 1 in 'chosen_valid & chosen_temporal', in the logic of u_seq.exp_rd_valid
   survivor 18 (all): rtl/amc_sram_256x64.sv:35: '~we' stuck at 1, in the logic of u_col_buf0_l1.read_pending
   survivor 20 (all): rtl/amc_temporal.sv:146: bit 3 of a constant inverted in 'span > {{(POS_W-7){1'b0}}, reach}', in the logic of u_temporal.tev_bound_y
   survivor 27 (all): rtl/amc_nbr.sv:616: bit 3 of the value after 'res_avail[cur_position] <= ~name_broken;' stuck at 0 in 'res_avail[temporal_position] <= 1'b0;', in the logic of u_nbr.res_avail
   survivor 102 (control): rtl/amc_regs.sv:172: u_regs.g_busy[0].count[4] stuck at 0 in 'count + 1'b1', in the logic of u_regs.g_busy[0].count

The second draw lost survivor 5 of run r38 to the new clips case and kept
0 and 30, whose readings stand in the test plan. The third draw was run for
the first time. It passes the bars, the general set exactly at 26 of 30,
and its five survivors are read cycle by cycle in the test plan ("Survivors
of the third draw") and listed in the pending list. The testbench of this
release was frozen when they were found, so their better tests follow it.
