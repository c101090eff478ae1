.. ============================================================================
.. run13.rst  Global route over the control point store
.. ============================================================================

==================================================
Run 13: Global Route Over the Control Point Store
==================================================

1. Changes
==========

Run 13 rebuilds every stage from an empty build folder at 8 threads in
``build/r13``. Synthesis, placement and the tree stage are those of run 12
(same RTL and flow, same figures to the last digit: -1.8 ps placed, -3.2 ps
and 30.1 ps of clk skew after the tree), made by ``make place`` and ``make
cts`` at commit "README: CI time of the last rehearsal". The global routing
stage was run three times, at the three commits named in sections 3 and 4;
the last, at commit "Global route repairs in two rounds, each ended by
legalization and an incremental route", went on into detailed routing under
``make signoff``.

2. Why the Clock Nets Left the Tree's Estimate
==============================================

Run 12's guides put one leaf net about 220 um round the keep-out, which took
the skew from 30.1 ps at the tree to 543.9 ps on the guides. Trial global
routes on run 13's tree database (the same as run 12's), each at 4 threads
with the stage's settings unless named, gave:

================================ ======== ========== ========= ========= =========
Trial                            Overflow clk skew   clk       Setup     Hold
                                 passes   (ps)       insertion WNS (ps)  WNS (ps)
================================ ======== ========== ========= ========= =========
Stage's settings (0.1 off M4-M7) 20       543.9      481.7     -728.1    -362.9
Clock nets on M5 to M7           23       663.4      509.9     -1422.4   -434.6
CUGR router (``-use_cugr``)      -        321.1      443.5     -1069.4   -263.8
Clock non-default rules removed  15       656.4      495.2     -814.7    -564.3
``-critical_nets_percentage 10`` 20       543.9      481.7     -728.1    -362.9
Two overflow passes, overflow    2        100.6      438.5     -81.2     -44.4
kept (2,492)
Nothing off M4 to M7             12       117.1      448.1     -248.1    -61.7
================================ ======== ========== ========= ========= =========

The detours come from the router's passes that remove overflow: stopped
after two passes, with the overflow left in place, the guides gave 100.6 ps
of skew. The overflow of those two passes lies almost wholly on horizontal
edges (2,484 of the 2,491 units that its congestion report lists) and on M6 (1,867) and M4 (436), and by place in a
square from x = 180 to 220 um and y = 0 to 70 um: over ``u_control_points``
(x = 182.3 to 215.6 um, y = 2.2 to 49.0 um), whose M1 to M4 obstruction
leaves only M6 for horizontal wires, along its west edge where its pins lie,
and in the band between it and the keep-out. The passes that clear it rip
up and reroute every net across those edges, clock nets too, and the clock
nets came back the long way round. The overflow passes and the detours are
in the tool's hands; the capacity over the macro is in the flow's. With
nothing taken off M4 to M7 the router needed 12 passes and the skew on the
guides was 117.1 ps. M2 and M3 keep their adjustments, which were raised
for the detailed router after run 9.

The other trials were run once each and are worse or equal: clock nets on
M5 to M7 needed more passes and detoured more; CUGR routes differently but
detours as well; without the tree's non-default rules the passes fell on
other clock nets; and the critical net option gave the same guides to the
last digit. Why each of these came out as it did was not traced further.

3. Repair at Global Route, First Attempt
========================================

The stage at commit "Global route keeps M4 to M7 whole" repaired on the
first guides: 299 slew and 2 capacitance violations (525 buffers), setup
from -148.8 to -16.6 ps (TNS -0.4 ns, 57 endpoints), and hold from -61.6 to
+6.0 ps. Legalization then moved registers with the other cells, and the
incremental route gave their clock nets new guides over the congested edges:

========================== ========= ========= ========= =========
Figure                     5_0       repaired  5_1
========================== ========= ========= ========= =========
Setup WNS (ps)             -248.1    -16.6     -191.2
Hold WNS (ps)              -61.6     +6.0      -77.6
clk skew (ps)              117.1               212.5
clk insertion (ps)         448.1               450.3
========================== ========= ========= ========= =========

The longest clock detours after the incremental route
(``5_1_clock_detours.txt``) were the ``merge_list`` pending leaf (guides of
393.3 um over a 104.9 um box, 246.2 um before) and ``clknet_leaf_59_clk``
(304.9 um over 91.4 um), the net of run 12. Detailed routing had started
and was stopped after five minutes, since setup and hold were far from met.
The stage now locks every cell on a clock net, tree cells and sinks alike,
for that legalization, so that the clock nets keep their first guides
(commit "Global route locks the tree and its sinks for legalization"). The
tree stage was not redone: its inputs are unchanged.

4. Repair at Global Route, in Rounds
====================================

With the tree locked, one round kept the clock nets on their first guides
(skew 117.1 ps before and after), and hold held (-4.8 ps), but setup read
-175.1 ps after the incremental route against -16.6 ps before it. The
repair had timed the nets that it changed on estimates, and the incremental
route gave some of them long guides over the same congested edges: on the
worst path a scan flop's QN drove 39.6 fF at 519 ps of slew, and an OR4x1
28.8 fF at 245 ps. The stage now repairs in rounds (``GRT_REPAIR_ROUNDS``,
2), each ended by legalization and the incremental route, so that the
second round repairs on the guides of the first (commit "Global route
repairs in two rounds, each ended by legalization and an incremental
route"):

================== ========= ============ ============ ============ ============
Figure             5_0       round 1      round 1      round 2      round 2
                             repaired     rerouted     repaired     rerouted
================== ========= ============ ============ ============ ============
Setup WNS (ps)     -248.1    -16.6        -175.1       -20.9        -51.8
Setup TNS (ns)     -22.1                  -10.3                     -1.4
Hold WNS (ps)      -61.6     +6.0         -4.8         +10.0        -0.3
clk skew (ps)      117.1                  117.1                     117.1
clk insertion (ps) 448.1                  448.1                     448.1
================== ========= ============ ============ ============ ============

The repaired columns are the repair's own last lines
(``5_1_global_route.log``), the rerouted ones the stage's figures after the
incremental route (``5_1_global_route_round_N_summary.txt``). The first
round fixed 299 slew and 2 capacitance violations with 525 buffers, repaired
197 of 985 setup endpoints (20%, the stage's TNS setting) and inserted hold
buffers at 1,288 endpoints. The second round found 129 slew and 2
capacitance violations (248 buffers), 348 setup endpoints (69 repaired) and
43 hold endpoints. The stage ended with no overflow, 143,880 cells, 21,701
um2 of cells, 51.8% utilization and SLVT at 16.6% of cells.

The worst path after the second round runs from ``u_merge_list.entry_cp[14]``
through the duplicate compare to ``u_merge_list.write_slot[0]`` (-51.8 ps;
the next eleven worst endpoints share the start point). Its capture register
is clocked 72.7 ps before its launch register on the guides, and the
compare's first cell is a hold delay cell (HB4xp67, 132.1 ps) that the hold
repair put behind ``entry_cp[14]``'s output. The skew of 117.1 ps is that of
the first guides, kept by the locked legalization: the clock detour report
after the rounds equals the one before them (longest, the ``mode_decision``
decision leaf, 366.5 um of guides over a 146.5 um box), and 100.6 ps of it
was there after two overflow passes.

Setup was 31.8 ps short of the aim of about 20 ps for starting detailed
routing when that began, since a third round (about 15 minutes) would have
left the route too little time to finish. The ECO stage on the routed
database is left to take it up by sizing and Vt swaps.

5. Trials Not Taken Up
======================

* The tree balanced again on the guides (``balance_clock_tree`` with the
  global route's parasitics, each pass ended by an incremental route): the
  first pass found the sinks at 412.2 to 529.3 ps and put 634 delay cells in
  to reach 529.1 ps, and its incremental route then ended with overflow
  (GRT-0116). Not taken up; it would also have raised the insertion by about
  80 ps.
* Placement blockages by ``u_control_points`` (a 4.32 um strip along its pin
  edge, and the band between it and the keep-out), to take cells and their
  pins out of the congested square: the strip alone stopped legalization of
  the end caps along the macro (DPL-0033, 174 cells out of their rows), and
  with the band as well detailed placement failed (DPL-0036). Neither
  reached global routing; the blockages need rows cut to them, and are the
  next step for the congestion over the store.

6. What Crosses the Store
=========================

On the stage's database, 1,248 nets have horizontal guides across x = 199 um
between y = 2 and 70 um, over ``u_control_points`` and the band above it
(guides on M6 752 times, M4 439 and M2 202; a net counts once per layer
and guide). By the names of their cells, 639 nets join only cells that
synthesis left without a unit's name, 385 join such cells and
``merge_list`` cells, 63 ``subblock_vectors``, 58 ``mode_decision`` and 55
``u_above_line``. The list logic lies on both sides of the store, and its
wires cross it where only M6 runs horizontally. Keeping that logic on one
side, or giving the store's pin edge room, is the next step; neither has
been run.

7. Detailed Route
=================

Detailed routing (8 threads, jemalloc) began at 02:52 on the stage's
database. Its first pass took 50 min 22 s and left 52,733 violations, with a
peak of 44.6 GB and no swap used:

====== ======== ======= ======= ======= ===== ===== ======
Layer  M2       M3      M4      M5      M6    M7    Vias
====== ======== ======= ======= ======= ===== ===== ======
Run 13 26,690   11,064  9,050   2,418   1,153 96    2,177
Run 9  25,308   9,836
====== ======== ======= ======= ======= ===== ===== ======

(M1 85; vias V1 to V6 together.) By kind, the first pass's violations on M2
are mostly end-of-line keep-outs (11,925) and rechecks (8,935), with 2,949
shorts. Taking half of M2's capacity off in global routing, against run 9's
setting, left the M2 count where it was, so M2's violations come from pin
access, not from the global route's demand there. M4, now kept whole in
global routing, has 9,050.

The second pass took 80 min 29 s, with the same peak, and left 11,474
violations: M2 4,303, M3 2,622, M4 2,905, M5 514, M6 343, M7 25, M1 37 and
vias 725. Run 9's second pass, at 4 threads, had left 6,517. The route was
stopped early in its third pass, at 05:13, since the four passes left and
the ECO would not have finished in the time at hand. Its global route
(``5_1_global_route.odb``) was kept in the build folder for the next route.

8. Detailed Route, Second Start
===============================

In the next working period ``make signoff BUILD=build/r13 THREADS=8`` was
started at commit "README: where run 13's build lies" on the kept folder.
The stamps of synthesis to global route were unchanged, so it began at the
detailed route (06:03), with nothing else large beside it. The first two
passes gave the same counts as before, so the router repeats itself at a
pinned thread count:

===== ========== ========= ===================
Pass  Violations Time      Peak memory
===== ========== ========= ===================
0     52,733     55.1 min  44.6 GB
1     11,474     62.8 min  44.6 GB
2     9,940      46.7 min
3     1,770      27.7 min
4     991        6.2 min
5     674        3.8 min
6     422        3.3 min
===== ========== ========= ===================

The stage took 3 h 37 min in all (3 h 26 min of it in the router) and ended
with 422 violations, no antenna violation and no swap used. Counted from the
router's DRC report by the centre of each marker, every one of the 422 but 6
lies in the square from x = 160 to 240 um and y = 40 to 80 um, and most of
them between x = 180 and 215 um and y = 50 and 70 um: the band between
``u_control_points``'s pin edge and the keep-out, where the global route had
its overflow (section 2). By layer: M2 190, M3 100, M4 81, M5 16, M6 3,
vias 30 and M1 2; by kind: end-of-line keep-outs 158, shorts 87, spacing
59, rechecks 53, end-of-line spacing 35, cut spacing 27 and 3 cut shorts.
The report after the fifth pass (674) lies in the same square.

Figures on the routed database, extracted (``5_route_summary.txt``):

=================== ============= =============
Figure              Global route  Routed
=================== ============= =============
Setup WNS, SS       -51.8 ps      -101.0 ps
Setup TNS, SS       -1.4 ns       -3.83 ns
Hold WNS            -0.3 ps       -25.7 ps
clk skew            117.1 ps      166.1 ps
clk mean insertion  448.1 ps      416.3 ps
hclk skew           -             33.4 ps
=================== ============= =============

The clock report (``5_route_clocks.txt``) gives clk latencies from 321.2 to
534.1 ps at SS, the latest on ``u_merge_list.pending_cp[109]``. The worst
setup path is the one of the global route: ``u_merge_list.entry_cp[55]``
through the duplicate compare to ``u_merge_list.write_slot[0]``, 882 ps
from clock to D (807 ps after the register's output) against the 889 ps
period, launched at 458.2 ps behind
``u_merge_list.u_entry_gate`` and captured at 391.0 ps. The next nine worst
endpoints (to -81.1 ps) start at the same register and end on the slot
writes, ``slot_consistent``, ``pending_valid`` and ``next_valid``. The
routed tree is worse than its guides, so the tree is to be built, or
repaired, for the routed wires; and the compare's 807 ps leave no room for
the skew, hence the RTL change that the review of run 10 asked for
("move the compare a stage earlier").

9. ECO on the Routed Database
=============================

The ECO stage followed at once. Its setup session (``5_2_eco_setup``) took
setup from -101.0 to -30.6 ps and TNS from -3.83 to -1.61 ns at SS in 86 s:
227 endpoints failed, 45 (20%) were worked, and 193 cells were resized (164
of them by Vt alone) and 34 pins swapped; SLVT rose from 16.6% to 16.7% of
cells. Hold was then -33.1 ps. The hold session repaired 664 endpoints with
665 buffers, locked 143,848 unchanged cells for legalization and gave 1,459
nets to route again. Its detailed route started a full first pass over the whole
die, at up to 39.5 GB: 70% of it was done after 30 min with 7,208
violations, and two hours in, with no further line in its log, it had not
ended the pass when this record was written. The ECO's route therefore costs
about as much as a first pass of the whole route, however few nets it
changes; the stage has no result, and no final database, GDS or sign-off
run came from run 13.

10. ECO Route Restarted
=======================

The ECO's route was restarted from the kept routed database under a driver
(``scripts/eco_route.py``) that stops a try whose log stands still after a
DRT-1231 line and frees the named pins' nets in the next try. The log of the
hung try held one such line, written 25 minutes into its first pass, after
which the router printed the 70% line and nothing more:

::

   [ERROR DRT-1231] Pin u_merge_list.g_next_edge_cu\[2\].record\[226\]$_DFF_P_/SE does not have access point

That pin's net (``net13667``) was freed from the first try. The setup and
hold sessions gave the same cells as before (665 hold buffers, 1,459 nets to
route), and after the incremental route setup stood at -50.4 ps on the
guides (TNS -3.65 ns) and hold at +10.0 ps. The route then ran as follows.

========== =========== ========== =======
Pass       Violations  Time (min) Peak GB
========== =========== ========== =======
0 (first)  12,372      42.3       44.9
1          6,271       45.0       44.9
2          stopped at 20%, 7.6 min in
========== =========== ========== =======

The third pass stopped with DRT-1231 on another pin that the ECO had not
touched (``u_affine_fit.g_points\[1\].points\[16\]$_DFF_P_/D``), and this
time the command ended with the error instead of hanging. The driver then
failed on its own log line, which named DRT-1231 and was taken by the pin
reader for a router line that it could not read. The line was reworded
(commit "ECO route: its own log line no longer names DRT-1231"). A new try
would have redone the two passes above, and with the final and sign-off
runs it no longer fitted in the working period, so run 13 has no ECO
database. The block goes on with run 14, which changes the RTL and the
placement.

11. What Comes Next
===================

From the figures above, in the order of what they cost:

* The duplicate compare leaves 7 ps of the period for clock skew, the 27 ps
  of uncertainty and the setup time (882 ps from clock to D). Moving it a stage earlier in the RTL, as the
  review of run 10 asked, means comparing the incoming source against the
  slots, the pending register and the entry register a cycle ahead and
  registering the match bits. This is an RTL change after the freeze, with
  bench, coverage, mutants and equivalence to run again, and a rebuild of
  every stage.
* All but 6 of the route's 422 violations and the global route's overflow
  lie in the band between the store's pin edge and the keep-out. Capping
  the placement density there (a partial blockage, or rows cut so that a
  hard one legalizes, since both hard blockages tried in section 5 failed
  legalization) or moving the list logic to one side is the next placement
  change; it is to be judged at global route by the overflow passes and the
  clock detour report.
* The tree goes from 30.1 ps of skew at the tree stage to 117.1 ps on the
  guides and 166.1 ps routed. It is to be balanced on the resistance and
  capacitance of its routed layers and checked on the routed database, as
  the review of run 10 asked.
* Hold moved from -0.3 ps at global route to -25.7 ps routed, and the
  ECO's 665 hold buffers cost a whole first pass of the router. A hold
  margin at global route that covers that move would leave the ECO fewer
  cells to add.
* From an empty folder the chain takes longer than one working period (the
  route alone took 3 h 37 min). A rebuild needs the build folder kept
  between periods, as this one was.
