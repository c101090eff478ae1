.. ============================================================================
.. run14.rst  Band cap under the keep-out, compare a cycle ahead
.. ============================================================================

===============================================
Run 14: Band Cap and the Compare a Cycle Ahead
===============================================

1. Changes
==========

Run 14 answers the two causes that run 13's route left (``run13.rst``,
sections 8 and 11):

* Placement caps cells at 30% (``BAND_DENSITY``) in the band between
  ``u_control_points``, ``u_above_line`` and the keep-out, with two partial
  blockages that the global placer keeps to and that are removed before
  legalization (commit "Placement caps cells at 30% in the band between the
  stores and the keep-out").
* ``merge_list`` compares each source with what the slots and the pending
  register will hold a cycle ahead, and registers the point equalities on the
  entry clock (commits "merge_list: duplicate compare a cycle ahead" and
  "merge_list: duplicate compare split at the control points", review row
  DR-16).

The band cap was tried first on run 13's netlist (run 13b, ``build/t_band``,
8 threads), so that its effect is seen alone. Run 14 then rebuilds every
stage from an empty folder with both changes (``build/r14``, 8 threads).

2. The Band
===========

M1 to M4 are obstructed over the keep-out, so below M5 all east-west wiring
of the south half passes through the 18.5 um between the top of
``u_control_points`` (y = 48.96 um) and the keep-out (y = 67.5 um), or east
of ``u_above_line``. Run 13 placed cells there as densely as anywhere else.
The cell area in each region is given in the following table (``make
band-cells``, cells counted by their centre).

==================================== ========== ========== ============
Region (um)                          Run 13     Run 13     Run 13b
                                     placed     global rt   global rt
==================================== ========== ========== ============
x 171.4 to 243.3, y 49.0 to 67.5     57.8%      72.7%      21.1%
x 215.6 to 243.3, y 23.8 to 49.0     57.0%      67.3%      19.4%
x 150.0 to 171.4, y 49.0 to 67.5     56.8%      62.7%      72.9%
==================================== ========== ========== ============

The clock tree and repair add about 15 points in the band, so the cap at
placement leaves about a fifth of it in cells at global route. The cells go
west of the keep-out's edge, where all metal layers are open.

3. Run 13b: the Band Cap Alone
==============================

Run 13b placed run 13's netlist with the band cap and took it through the
tree and global routing stages of the same flow. Its figures against run 13
are given in the following table (stage summaries in the logs).

======================= ============ ============ ============ ============
Figure                  Run 13       Run 13b      Run 13       Run 13b
                        5_0 guides   5_0 guides   5_1 repaired 5_1 repaired
======================= ============ ============ ============ ============
Setup WNS (ps)          -248.1       -107.8       -51.8        -1.6
Setup TNS (ns)          -22.1        -13.0        -1.4         -0.002
Hold WNS (ps)           -61.6        -8.0         -0.3         10.0
clk skew (ps)           117.1        43.0         117.1        43.0
Overflow passes         12           3            -            -
Cells                   141,748      142,728      143,880      143,663
======================= ============ ============ ============ ============

With the band open the router no longer takes clock nets round
``u_control_points``, and the skew on the guides stays near the tree stage's
38.7 ps. Placement paid 3.4% of wire (HPWL 765,942 against 740,915 um) and
-7.6 ps of setup (-1.8 ps in run 13). The tree stage ended at -18.6 ps and
+2.6 ps of hold.

A first try failed legalization (DPL-0036 on 169 cells), because the
legalizer takes a partial blockage for a hard one. The blockages are
therefore removed once the timing-driven global placement is done.

4. Hold Margin at Global Route
==============================

Run 13's hold went from -0.3 ps on the guides to -25.7 ps routed, and the
ECO's 665 hold buffers cost a whole first pass of the router. A larger hold
margin at global route was weighed on run 13b's guides, where the endpoints
below each hold slack over both corners are as follows (``make
hold-slack-counts``).

=============== ===========
Hold slack (ps) Endpoints
=============== ===========
below 10        32
below 15        4,228
below 20        11,564
below 25        14,523
below 35        20,241
=============== ===========

A margin of 25 ps would give about 14,500 endpoints to the repair, against
the 664 that needed it after run 13's route, whose skew had grown by 49 ps.
The margin stays at 10 ps, and the skew that the band keeps down is expected
to keep the routed shift small. This is checked on run 14's route.

5. Run 14
=========

Run 14 synthesized the new RTL (122,310 cells, 261 more than run 13) and
took it through placement and the tree at commit "Merge branch
'flow-band'". Its figures against run 13b are given in the following table.

======================= ============ ============ ============ ============
Figure                  Run 13b      Run 14       Run 13b      Run 14
                        4_cts        4_cts        5_0 guides   5_0 guides
======================= ============ ============ ============ ============
Setup WNS (ps)          -18.6        0.8          -107.8       -60.3
Setup TNS (ns)          -1.56        0.0          -13.0        -5.33
Hold WNS (ps)           2.6          -17.9        -8.0         -19.1
clk skew (ps)           38.7         31.8         43.0         41.3
clk insertion (ps)      415.4        460.5        427.9        473.4
Cells                   142,728      143,340      142,728      143,340
======================= ============ ============ ============ ============

Placement ended at -34.6 ps on the affine-fit multiplier
(``u_merge_list.s1_factor`` to ``s3_product_row``), which had +0.5 ps in
run 13's placement, and the repair after the tree took it to +0.8 ps. The
compare's paths no longer lead: the worst endpoint on the first guides is
``u_merge_list.build_entry[8]``. The first global route needed 5 overflow
passes.

The global routing stage then stopped in its first repair round. Design
rule repair fixed 118 slew violations (75 cells resized, 79 buffers in 45
nets), and the setup repair that followed ended the session in the
incremental router:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (525, 240) usage=65535 limit=3300

A usage of 65,535 on an edge whose limit is 3,300 is a counter taken below
zero, not congestion. The stop was reproduced in a session of its own on
run 14's tree database: the same route and design rule repair, then
``global_route -end_incremental``, which passed, then the setup repair,
which stopped at once with the same line. Its first move is buffer removal.
With ``-skip_buffer_removal`` the same repair ended normally at -5.0 ps
before the reroute (458 cells resized, 404 of them by Vt, 20 buffers
inserted), so the global routing stage now leaves buffer removal out, as
the ECO stage already did (commit "Global route repair skips buffer
removal"). Run 14's global routing stage was then run again from its tree
database. It ended at -7.8 ps of setup (TNS -0.063 ns), +3.5 ps of hold
and 41.3 ps of clk skew on the guides, with no overflow, as follows.

=================== ========== ========== ==========
Figure              5_0 guides Round 1    Round 2
=================== ========== ========== ==========
Setup WNS (ps)      -60.3      -31.0      -7.8
Setup TNS (ns)      -5.33      -2.28      -0.063
Hold WNS (ps)       -19.1      7.8        3.5
Cells               143,340    143,923    143,944
=================== ========== ========== ==========

Run 13b reached -1.6 ps and +10.0 ps with buffer removal in its repair, so
part of run 14's gap may be that move rather than the RTL. Run 14 is not
yet routed.

6. Run 13b Routed
=================

Since run 14 stopped, run 13b's global route (run 13's netlist with the band
cap) was given to the detailed router at 8 threads, from the flow of commit
"Placement caps cells at 30% in the band", beside run 14's global routing
stage. Its first pass is compared with run 13's in the following table
(router's log).

===================== ============ ============
Figure                Run 13       Run 13b
===================== ============ ============
Violations            52,733       44,747
Time (min)            55.1         48.9
Peak memory (GB)      44.6         43.7
Wire length (um)      1,042,367    990,691
Shorts on M4          1,966        1,251
eolKeepOut on M4      3,055        1,714
===================== ============ ============

The first pass left 15% fewer violations on 5% less wire, most of the drop
on M4 and above. M2 still holds most of them (11,385 end-of-line keep-outs
and 8,823 rechecks), which come from pin access as in run 13. The route was
ended with the working period after its first pass, so the later passes and
7. Run 14 Routed
================

Run 14's global route was given to the detailed router at 8 threads by
``make signoff BUILD=build/r14 THREADS=8 FINAL_SOURCE=5_route`` at commit
"Run 14 global route at -7.8 ps of setup". The router took 3 h 4 min at a
peak of 44.3 GB and left 4 violations, against run 13's 422 (router's log).

====== ============ ============ ============ ============
Pass   Run 13       Run 13       Run 14       Run 14
       violations   time (min)   violations   time (min)
====== ============ ============ ============ ============
0      52,733       55.1         44,131       41.6
1      11,474       62.8         5,629        59.3
2      9,940        46.7         3,711        44.5
3      1,770        27.7         116          26.8
4      991          6.2          5            6.6
5      674          3.8          4            3.9
6      422          3.3          4            0.9
====== ============ ============ ============ ============

The four left are metal spacing markers at single points, two of them
against VSS on M3, one against the SRAM ``u_source`` on M4 and one against
cell obstructions on M2, none in the band under the keep-out. The wire
came to 971,009 um, against 1,042,367 um in run 13.

The extracted timing of the routing stage (OpenSTA in the stage's session,
SS and FF) is given in the following table against the guides.

=================== ============ ============
Figure              5_1 guides   5_route
=================== ============ ============
Setup WNS (ps)      -7.8         -18.3
Setup TNS (ns)      -0.063       -0.084
Hold WNS (ps)       3.5          -14.2
clk skew (ps)       41.3         47.3
clk insertion (ps)  473.4        444.7
=================== ============ ============

The worst path now runs from ``u_merge_list.source[0]`` to
``slot_compare[1]``, the compare that was moved a cycle ahead. Its data
path is 795 ps, and the launch clock arrives 49.5 ps after the capture
clock:

::

   452.4 ^ u_merge_list.source[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  1247.8 ^ u_merge_list.slot_compare[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1291.9 ^ u_merge_list.slot_compare[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -18.3   slack (VIOLATED)

8. Clock Insertion
==================

The tree stage's balancing delays every leaf net to the latest mean of any
leaf net. To find which net set that target on run 14, the tree stage was
run again from run 14's placement up to the balancing (4 threads, the same
settings), and the mean arrival on each leaf net was listed at that point.

::

   leafnet   466.6 ps clkbuf_leaf_34_u_merge_list.g_next_edge_cu[5].record_clk    6 sinks
   leafnet   466.0 ps clkbuf_leaf_1_u_merge_list.g_next_edge_cu[6].record_clk     6 sinks
   leafnet   464.7 ps clkbuf_leaf_36_u_merge_list.g_next_edge_cu[4].record_clk    6 sinks
   leafnet   443.1 ps clkbuf_leaf_0_u_merge_list.g_next_edge_cu[7].record_clk     6 sinks
   sinks on leaf nets whose mean is over 440 ps: 53 of 26673

Three leaf nets of 6 registers each, below the record gates of
``g_next_edge_cu[4]`` to ``[6]`` in ``merge_list``, set the target of
466.6 ps, and only 53 of 26,673 clk sinks lie on leaf nets over 440 ps. The
other 26,620 sinks are delayed to that target, which is why the mean
insertion rose from 415.4 ps (run 13b) to 460.5 ps. Those gates clock 233
registers each through four buffer levels below the gate. Larger sink
clusters in the builder (sizes 30 and 40, diameters 80 and 120 um) were
tried on the same placement and made the latest branches later, not
earlier (474.5 and 471.1 ps targets), so they were not taken.

9. Sign-off
===========

``make signoff`` went on from the routed database to the final stage and
GDS, and ran the whole sign-off run (``signoff run signoff/ame.toml -D
build=build/r14 -j 6 --record``, both modes, SS, TT and FF, with the sign-off
command's own extraction) at commit "CI runs the module proofs of mutants 0
and 14". The flow scripts of the stages it ran are those of commit "Run 14
global route at -7.8 ps of setup". The sign-off run took 79 minutes. Its
verdict was SIGNOFF FAIL, and the excerpt is ``run14/signoff.txt``.

=============== ======== ==================================================
Check           Result   Figure
=============== ======== ==================================================
bench, coverage pass     12 runs, 3,847 cycles a CTU, 99.3% of lines and
                         98.8% of branches
mutants         open     25 of 30 (bar 26), under a ``tool:`` row
gatesim         pass     24 of 24 runs on the final netlist
equiv           pass
rtl             error    the random cycles moved none of the 168 points
                         behind the ``[[retimed]]`` registers
crossings       pass     mode shift not searched
slack           open     func setup -18.3 ps at SS (14 endpoints), hold
                         -14.2 ps at FF in both modes (6 endpoints), shift
                         setup met by 730 ps
clocks          open     clock slew 72.1 ps at TT on 12 ``tile_align``
                         capture registers; port register skew 18.8 ps
electrical      open     4 slew pins at SS (worst 346 ps), 1 at FF
routing         fail     the 4 metal spacing markers of the router
drc, lvs        pass     DRC on 135 of 672 windows
ir              fail     3.18% on VDD at (19.7, 81.3) um, 2.74% on VSS
power           pass     58.1 mW, 41.3 mW of it in the SRAMs (estimate)
=============== ======== ==================================================

Against run 10, the shift-mode miss from ``rst_n`` (-4.98 ns) and the port
register skew (51.2 ps) are gone, the slew violations at SS fell from 355 pins
to 4, and the clock slew misses from 28 pins to 12. The IR drop on VDD rose
from 2.98% to 3.18%. Its worst point lies near the west edge above
``u_ref_bank0``, on a clock trim buffer, and has not yet been analysed. The
``rtl`` check passed on run 10 with the same ``[[retimed]]`` list, and its
error on run 14 is not yet explained.

The project's checks on the final database then ran (excerpt
``run14/checks.txt``). The floorplan, scan shift through all 16 chains,
four-state simulation and Vt share checks passed (SLVT 16.2% and RVT 58.8%
of cells, utilization 51.8%). The clock skew check failed with 47.3 ps of
clk skew and insertion from 426.5 to 473.8 ps at SS.

10. ECO Repair Trial
====================

The ECO stage's two repair sessions (``flow/eco_setup.tcl`` and
``flow/eco.tcl``) were run beside the sign-off run on a copy of run 14's
routed database (``build/r14_eco``, 4 threads against the stage's 8, so the
stage's own figures may differ a little). The ECO route did not run.

=================== ============ ============ ============
Figure              5_route      eco setup    eco grt
=================== ============ ============ ============
Setup WNS (ps)      -18.3        -3.2         -3.2
Setup TNS (ns)      -0.084       -0.003       -0.003
Hold WNS (ps)       -14.2        -14.2        10.0
Cells               143,944      143,944      144,289
Changed nets        -            -            702
=================== ============ ============ ============

The setup repair resized 25 cells (21 of them by Vt) and left one endpoint,
``u_mode_decision.edge_unit[3]``, at -3.2 ps. The hold repair inserted 345
buffers. An ECO route of 702 changed nets is the next run.

11. The ECO Stage
=================

The ECO stage then ran on run 14's routed database at 8 threads (``make
signoff BUILD=build/r14 THREADS=8``, from a worktree of commit "ECO route
retry reads the script's own DRT-1231 stop line"). Its repair sessions gave
the trial's figures exactly: -3.2 ps of setup on one endpoint, +10.0 ps of
hold with 345 hold buffers, and 702 nets to route again, with 143,940 cells
locked for legalization.

The first start of the stage ended at once, because the ECO route's log
reader did not know the script's own stop line (``Error: eco_route.tcl, 60
DRT-1231``), which names no pin. The reader now passes over that line. The
incremental tries that followed are given in the following table.

===== ===================== ========================================== ===========
Try   Pins freed            End                                        Time
===== ===================== ========================================== ===========
1     0                     DRT-1231 on ``sum_y[18]/SE`` in pass 0     10 min
2     1                     passes 0 and 1 at 5,021 and 4,138          2 h 10 min
                            violations, then DRT-1231 on four new
                            pins (scan and data pins of
                            ``merge_list`` and ``cost_store``
                            registers) in pass 2
3     5                     stopped in pass 0 by hand                  10 min
===== ===================== ========================================== ===========

A pass over the whole die took about an hour with the existing wires, and
each try could stop on new pins hours in. The route stage, which routed the
same block from its guides in 3 h 4 min, never stopped on DRT-1231. The
ECO route therefore now ends with a try that takes up every signal wire
and routes the block again from its guides (``--last-all``, two tries in
all). That try was started on run 14's ECO database at 8
threads (144,997 wires taken up). It was started again in the next working
period, since the first start had died with the machine's session, and
stopped by hand after 1 h 20 min, in its second pass (43,994 violations
after the first), so that run 16 could be routed (``run16.rst``, section
3). Run 14 has no repaired database.

The cells of the DRT-1231 pins were read in both databases of the stage
(``5_route.odb`` and ``5_2_eco_grt.odb``) for ``sum_y[18]`` and
``left_unit[602]``: each cell, the 22 and 29 cells beside it (within 3 um,
in its row and the rows above and below) and the nets on its pins kept their
place, their masters and their wires, and each pin kept one saved access
point. Pin access was then computed again on the ECO database alone
(``pin_access`` at 4 threads, 15 minutes) and compared pin by pin with the
access points that the route had saved: of 493,529 signal pins, 690 (the
pins of the 345 hold buffers) had none saved, 58 changed their access class
and 16 their preferred point. The DRT-1231 pins kept both their class and
their preferred point, so the stops do not come from access points that the
ECO changed. Their cause was not found.

12. Leakage ECO Trial
=====================

The leakage recovery ECO (``make leakage``) ran on a copy of run 14's final
database taken before the ECO stage, with its routed SPEF, at 4 threads.
Run 14 is not signed off, so this is a trial of the stage's scripts at full
size. It swapped 19,745 of 28,570 candidates to RVT (8,822 from LVT and
10,923 from SLVT) and reverted 7,553. The clock tree (5,874 cells) and the
cells with less than the shift margin (24,853) were left alone. The
figures are given in the following table (``runs/run14/leakage.txt``, from
``eco/leakage_summary.py``, and ``make leakage-vt-share``).

====================== ============ ============
Figure                 Before       After
====================== ============ ============
Setup WNS SS (ps)      -18.3        -18.4
Setup TNS SS (ns)      -0.084       -0.082
Hold WNS FF (ps)       -14.2        -14.2
Violators, func        14 and 10    14 and 10
Leakage SS (mW)        4.68         4.01
Leakage TT (mW)        1.53         1.43
RVT share of cells     58.8%        72.5%
SLVT share of cells    16.2%        8.7%
====================== ============ ============

The stage passed its own rule, which allows no new violator in either mode.
The clock tree, in SLVT, is the largest leakage left (1.75 mW at SS).

13. What Comes Next
===================

* The ECO stage's full route of run 14 is to be finished, then the final
  database and ``make signoff`` from the same commit.
* The tree, the grid and the ``rtl`` check are taken up in run 15
  (``run15.rst``).
