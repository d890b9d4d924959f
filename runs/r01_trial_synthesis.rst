Trial synthesis and the lane count
==================================

Run ``r01`` synthesized the complete RTL at the slow corner with the LVT and
SLVT libraries, every register kept under its RTL name and the functional
constraints. The lane count was varied over the accepted range in scratch
copies of the package, on the RTL of commit 7518236; the count by unit was
made on commit 453e155, after the integration fixes. The netlist is flat, so the count by
unit comes from a second synthesis that keeps the hierarchy (``make units``),
which gives about 7% more cells than the flat one.

======  ===========  =========  ===========  =================  ================
LANES   cells, flat  registers  area um2     cells, inferred    worst slack ps
                                with SRAM    clock gates        (no layout)
======  ===========  =========  ===========  =================  ================
2       88,599       19,336     21,226.6     75,624             -90
3       94,008       20,052     21,875.7     not run            -224
4       96,586       20,767     22,398.8     82,179             -141
5       100,299      21,482     22,944.1     not run            -174
6       105,230      22,197     23,490.1     not run            -137
======  ===========  =========  ===========  =================  ================

Every value lies far above the planned 52,400 cells, so ``LANES`` is set to 2,
the value nearest 50,000. Two lanes still give one 8x8 bi-predicted CU in
four issue cycles and one temporal subblock per cycle, so the 8-cycle
interval does not depend on the lane count. The slack figures are the
synthesis tool's own estimate before any repair. Placement met the clock
(run ``r02``).

Cells and flops by unit at ``LANES = 2`` (hierarchical synthesis):

=====================  =======  ======  ========
unit                   cells    flops   area um2
=====================  =======  ======  ========
u_nbr                  16,068   3,247   2,221
u_list                 10,319   3,020   1,534
u_inherit_left         8,051    1,241   1,097
u_inherit_above        8,058    1,241   1,096
u_temporal             8,117    1,375   1,105
u_regs                 7,518    2,001   1,089
u_cmd_in               6,470    1,810   947
u_construct            6,475    1,064   860
lanes (2)              10,140   948     1,389
u_xbar                 3,850    825     532
u_seq                  1,334    243     174
u_mv_out, u_wb         1,843    443     260
port registers         4,136    1,180   602
SRAM wrappers (8)      1,968    646     8,724
APB, resets, top       565      86      61
total                  94,912   19,370  21,691
=====================  =======  ======  ========

The plan's estimate missed mainly the cost of held registers. ASAP7 has no
flip-flop with an enable, so every held bit is a flop, a multiplexer and an
inverter, and the tag store, the two list slots, the inherited pipes' held
models and the descriptor queue hold about 10,000 bits. Inferred clock
gating removes the multiplexers (75,624 cells at 2 lanes) but was not taken
into the flow yet, because the equivalence and RTL checks would then need
the gating hints of synthesis; it is listed as the main lever on area.

Synthesis gave only its estimate of the worst slack for each lane count
(-90 ps at two lanes). Its path reports were not kept, and the runs of
commit 7518236 cannot be repeated by ``make``, whose synthesis target came
later, so this record has no worst setup or hold paths. Hold is not timed
before the clock tree.
