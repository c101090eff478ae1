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
the place of the last violations are not known.

7. What Comes Next
==================

* Route run 14 from its kept global route, or run 13b's if run 14's
  guides are worse.
* The tree's mean insertion is 460.5 ps after run 14's tree stage, against
  400 ps, and is to be brought down before the route.
* The ECO stage's route still runs whole-die passes whenever a net changes.
