.. ============================================================================
.. run12.rst  Registered gate enables and a buffer-only tree
.. ============================================================================

=================================================
Run 12: Registered Gate Enables, Buffer-Only Tree
=================================================

1. Changes
==========

Run 12 synthesizes the RTL of commit "Clock gate enables from flops" and
takes it through the flow of commit "Tree balanced with buffers only", at 4
threads in ``build/r12``. Against run 11 it changes:

* Every deep clock gate enable comes from a register or a shallow cone.
* The tree stage splits clock leaves whose sinks see more than 45 ps at SS,
  and balances with BUFx4 and BUFx2 cells only.

2. Stages
=========

The figures below come from the stage summaries in ``build/r12/reports``.

================== ========== ========== ============
Figure             3_place    4_cts      5_0 global
================== ========== ========== ============
Setup WNS (ps)     -1.8       -3.2       -728.1
Setup TNS (ns)     -0.002     -0.007     -74.8
Hold WNS (ps)      9.0        -16.9      -362.9
Cells              121,145    141,748    141,748
Cell area (um2)    18,768     21,431
Utilization        47.1%      51.4%      51.4%
SLVT share         14.1%      16.4%      16.4%
clk insertion (ps)            420.6      481.7
clk skew (ps)                 30.1       543.9
================== ========== ========== ============

Setup after the tree is -3.2 ps against run 10's -32.0 ps. The tree stage
split seven leaves of ``u_pixel_ingest.right_clk`` (46 to 92 ps) and left
hold at -16.9 ps after 10,378 hold buffers (RSZ-0064, 17,924 endpoints
found). Global routing ended with no overflow on 23.8% of the derated
resources and 1,381,850 um of wire.

3. Clock Tree on the Guides
===========================

On the guides the registers behind ``u_merge_list.u_pending_gate`` and the
slot gates arrive 700 to 960 ps after the clock edge, against about 430 ps
for the rest. Their branch starts on one leaf net:

::

   Fanout  Cap   Slew  Delay   Time
        6  79.8  28.8   66.3  209.2 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_SL)
        4  66.3  64.8  246.4  455.6 ^ clkbuf_leaf_59_clk/Y (BUFx12_ASAP7_75t_SL)
        1   1.8  29.8  173.0  628.5 ^ clktrim_buf14178/Y (BUFx2_ASAP7_75t_R)
        1   1.0  14.7   15.2  643.7 ^ u_merge_list.u_pending_gate.u_cell/GCLK

``clkbuf_leaf_59_clk`` drives four balancing buffers in front of the gates
over 66 fF, and its loads see a slew that takes the next buffer 173 ps. The
tree stage's estimate gave the same net 15.7 fF of wire. The leaf buffer
sits at (181.5, 35.0) um and two of its loads at (204, 51) um, in the band
south of the keep-out that holds ``u_control_points``. The guides take the net west
to x = 169.3 um, north on M7 past the keep-out to y = 145 um, east on M4 and
back south on M7, about 220 um where the loads lie 40 um apart:

::

   M4 172710 34770 181830 35340     from the driver, west
   M7 169290 34770 169860 140220    north along the keep-out's west side
   M4 170430 144780 204630 145350   east, north of the keep-out
   M7 204060 51300 204630 145350    south to the loads

The direct way between them was not taken; whether the macro or congestion
in the band turned the net away was not found. The
global routing stage was stopped before its repair, since it would have
repaired hold against 544 ps of skew, and the run was not routed.

4. Not Run
==========

Repair at global route, detailed routing, the ECO, the final stage, the
project's checks on a routed database and the sign-off run were not made on
run 12. Its placement passed ``signoff run --early`` at commit "Shift mode
holds rst_n high by case analysis".
