.. ============================================================================
.. run19.rst  Third layout of the RTL with its four mends
.. ============================================================================

=================================================
Run 19: Main's RTL Laid Out in One Working Period
=================================================

1. Purpose
==========

Run 18's build folder did not outlast its working period either, so its
route was lost in the second pass. Run 19 makes every stage again from an
empty folder (``build/r19``) in a worktree of commit a00184c, whose RTL,
flow scripts, settings and constraints equal those of runs 17 and 18. The
worktree moved to commit 9daeb66 before the detailed route started; that
commit changes only the ``signoff`` recipe of the Makefile, which no stage
reads. The stages run at 8 threads and the detailed route at 14, as the
settings pin them, with nothing else on the machine. After the global
route, a driver outside the repository makes, in turn, the detailed route,
the ECO stage and the final stage, then both sign-off runs side by side
(``make signoff`` and ``make signoff-leakage``, each with ``SIGNOFF_JOBS=6``),
the views from the leakage ECO's database and the pictures.

2. Stages
=========

The stage figures of the flow's own timing (SS for setup, FF for hold) are
given in the following table, with run 18's beside them. Times are
wall-clock, from each stage's report.

=================== ========= ========= ========= ========= ========== ========
Stage               WNS (ps)  Run 18    TNS (ns)  Hold (ps) Cells      Time
=================== ========= ========= ========= ========= ========== ========
1_synth             -         -         -         -         126,998    5 min
2_floorplan         +57.4     +57.4     0.0       -7.9      126,998    3 min
3_place             -10.4     -10.4     -0.016    8.7       126,573    32 min
4_cts               -12.0     -12.0     -0.320    -17.6     147,802    28 min
5_0_global_route    -58.0     -58.0     -19.59    -35.3     147,802    4 min
5_1_global_route    -16.8     -16.8     -0.197    9.7       148,712    30 min
=================== ========= ========= ========= ========= ========== ========

* Synthesis began at 17:22 and the global route ended at 18:59 (1 h 37 min),
  against 2 h 15 min for run 18, which shared the machine with a CI
  rehearsal.
* Every figure up to the tree stage equals run 18's (tree clk insertion
  437.7 ps, skew 29.1 ps). The global route does not: its first routing
  gave -35.3 ps of hold against run 18's -26.0 ps and a TNS of -19.59 ns
  against -19.38 ns, and after repair it ended with 148,712 cells against
  148,745, +9.7 ps of hold against +10.0 ps, and 72.4 ps of clk skew on the
  guides against 66.7 ps (453.7 ps of insertion). Setup (-16.8 ps), the
  overflow (none) and utilization (52.9%) are as before. The cause was not
  traced; the global router runs at 8 threads, and its results were equal
  in runs 17 and 18.
* The global route uses 43.9% of M2's capacity, 34.2% of M3's, 25.8% of
  M4's, 10.1% of M5's, 16.4% of M6's and 0.8% of M7's (first routing), so
  no layer is crowded.

3. Detailed Routing
===================

The driver started the detailed route at 18:59, as the global route ended
(``make build/r19/5_route.odb BUILD=build/r19 THREADS=8``, 14 router
threads, nothing else on the machine). Pin access took 4.7 min. The passes
are given in the following table (router's log), with run 16's counts
beside them.

===== ============ ========== ============
Pass  Violations   Time       Run 16
===== ============ ========== ============
0     45,126       38.1 min   44,158
1     5,771        42.4 min   5,683
2     3,775        28.7 min   3,664
3     119          17.8 min   100
4     3            3.0 min    5
5     1            0.4 min    5
6     1            0.3 min    0
===== ============ ========== ============

The route took 2 h 11 min in all. Run 17's first two passes had taken
47.3 and 67.8 min beside a CI rehearsal, and run 16's seven passes 3 h
50 min at 8 threads. The peak
of 47.8 GB was reached in the first pass; the machine's swap held at most
0.4 GB during the second, and the cores were about 92% busy. The wire is
1,012,967 um, most of it on M3 (290,619 um) and M4 (277,209 um). One M3
metal spacing marker is left after the last pass, so the database goes to
the ECO stage with one violation, and the ECO stage's detailed route runs
on it even where no net changes.

The stage's own timing on the extracted database (``5_route`` figures,
constraints read before the parasitics as ``route.tcl`` does) is -48.6 ps
of setup at SS with a TNS of -0.315 ns, and -7.8 ps of hold at FF, against
run 16's -22.5 ps, -0.703 ns and -2.4 ps. The clk insertion is 421.1 ps
with 90.4 ps of skew (hclk 195.6 ps and 27.7 ps). No antenna net is
reported, and utilization stays at 52.9%. The stage took 2 h 20 min with
its extraction and reports.

4. ECO Stage
============

The driver started the ECO stage at 21:20 (``make build/r19/5_eco.odb
BUILD=build/r19 THREADS=8``). The routed database read with the
parasitics first gave -48.6 ps of setup (TNS -0.462 ns) and -7.8 ps of
hold. The worst path runs from ``u_merge_list.corner_pick[5]`` through the
duplicate compare to ``u_merge_list.slot_compare[11]``; 169.7 ps of it is
one ``BUFx3`` placement buffer driving 20 loads. The project's Vt swaps
(``flow/vt_swap.tcl``) made 74 setup swaps, 36 faster capture registers,
653 hold swaps and one slew swap, and ended at +2.0 ps of setup (TNS 0) and
+2.4 ps of hold, LVT 24.7%, RVT 59.1% and SLVT 16.2% of cells. Sizing found
no setup violation, and hold needed no buffer at the stage's margin of 0,
so no net changed (``changed_nets 0``) and the cell count stayed at
148,712.

The route's one marker made the stage's detailed route run although no net
had changed. Its first try stopped after 22 min with DRT-1231 on the scan
enable pins of three flops that the ECO had not touched
(``u_merge_list.left_unit[1107]``, ``u_mode_decision.decision_write_data[110]``,
``u_motion_ingest.g_table[8].stored[2]``). The route driver's second and last
try routes every signal net again from its guides, which takes about as long
as the detailed route itself, so it was stopped after 5 min, and the route
was restarted at 22:07 by the recipe's own command with those three pins as
the seed (``ECO_SEED_PINS``), so that its first try frees their nets. The
stage's first two steps were not run again, since their databases were
complete; a rebuild with ``make`` runs them again.

5. State When the Work Landed
=============================

The restarted route stopped again with DRT-1231 at 60% of its first pass,
26 min in, on the scan enable pin of a fourth flop that the ECO had not
touched (``u_cost_store.g_row[13].row_value[61]``), with 2,254 violations
counted so far in that pass against the one it started from. Its driver
then began its second and last try, which routes every signal net again
from its guides and takes about as long as the detailed route. That try
was stopped at once, since it could not end before the work had to land,
so run 19 has no ECO database and no final database. The four flops lie in four units, and each is an
``SDFHx1_ASAP7_75t_L`` with the same master, place and orientation in the
routed database and the ECO's (read from both by a short OpenROAD query),
so the ECO did not touch them. Why the ECO's detailed route finds no
access point on their scan enable pins, where the detailed route did, was
not traced.

6. Project Checks on a Final Database of the Route
==================================================

So that the project's own checks could read a final database of main's RTL
in the working period, the final stage was made from the routed database
without the ECO stage (``make build/r19/6_final.odb BUILD=build/r19
THREADS=8 FINAL_SOURCE=5_route``, 2 min, 832,182 fill cells), and four of
the checks that ``make signoff`` runs were run on it side by side, each as
its own ``make`` target with ``FINAL_SOURCE=5_route`` (8 min in all;
excerpts in ``run19/checks.txt``). The four-state simulation reads the RTL,
not the database, and was not run here. This database keeps
the route's timing (-48.6 ps of setup, -7.8 ps of hold) and is not a
candidate for sign-off. The ECO stage's swaps keep every cell's area and
place and swap no clock cell, so utilization would be the same on the
ECO's database; its 36 faster capture registers change the clock pin loads
slightly, so its clock arrivals would differ only by those loads.

====================== ================================================ ========
Check                  Result                                           Verdict
====================== ================================================ ========
``check-floorplan``    utilization 52.85% at ``6_final``, against       fail
                       53.0 to 55.0%; its only failure, so keep-out,
                       pin sides, macro orientation and layers pass
``vt-share-exit``      RVT 58.7% and SLVT 16.2% of 148,712 cells        pass
                       (36.8% and 14.5% of area), utilization 52.9%
``clock-skew``         clk at SS: 26,265 sinks, insertion 394.6 to      fail
                       485.1 ps, skew 90.4 ps; hclk 184.3 to 212.0 ps,
                       skew 27.7 ps
``scan-shift``         16 chains (1,750 to 1,751 clk flops, 996 hclk),      pass
                       0 of 512 pattern bits wrong in each
====================== ================================================ ========

The clk tree misses both of the project's limits (under 35 ps of skew and
under 400 ps of insertion) by more than run 16's did (44.5 ps, up to
435.7 ps); its earliest sink is a ``merge_list`` register and its latest a
``tile_align`` register. Utilization misses the routed band by 0.15 point,
since the routed cells (22,358 um2) came in under the outline's estimate,
as in run 16. Both stay under their pending rows with these figures.

7. What Was Left
================

After the ECO stage, a driver outside the repository makes the final stage,
then ``make signoff BUILD=build/r19 THREADS=8 SIGNOFF_JOBS=12`` beside
``make leakage`` and the pictures, then ``make signoff-leakage`` and the
views. None of these started.

The times of this run give the length of a whole pass on this machine:
1 h 37 min to the global route, 2 h 20 min for the detailed route and its
extraction, 20 min for the ECO stage's swaps and sizing, and a route of
the ECO stage that did not end here (run 16's stage, with nothing to route,
took 20 min in all). With about 10 min for the final stage and, from run
16, 70 to 100 min for each sign-off run, the two running side by side, a
whole pass takes at least 5 h 10 min, and about 6 h 40 min where the ECO
stage must route. That is more than a working period allows before its
work must land. If ``build/r19`` is kept, ``make signoff BUILD=build/r19 THREADS=8``
and then ``make signoff-leakage BUILD=build/r19 THREADS=8`` from a worktree
of commit 9daeb66 or later continue it from its last finished stage; the
ECO stage's route must first be finished by its own command with the seed
of section 4, or ``make`` makes the whole ECO stage again.

8. The ECO Stage's Route in the Next Working Period
===================================================

The build folder outlasted the working period, so the ECO stage's route
was continued on ``build/r19`` from the stage's incremental global route
(``5_2_eco_grt.odb``), with the recipe's own driver
(``scripts/eco_route.py``) in a folder of its own that links to that
database. The stage's first two steps were not run again.

* Try A, with the four pins of the earlier stops as the seed: its first
  pass met DRT-1231 at 85%, on the scan enable pin of a fifth untouched
  flop (``u_motion_ingest.g_table[12].stored[1]``), and the try ended with
  that pass after 41 min, as the router stops on that error at the end of
  a pass.
* Try B, with those five pins freed: the first pass ended with 3,881
  violations (41 min) and the second with 3,716 (40 min), both without a
  stop; the third met DRT-1231 on the scan enable pin of a sixth untouched
  flop (``u_merge_list.left_unit[277]``) and was stopped, since the try
  would have ended with that pass.

All six pins are scan enable pins of ``SDFHx1`` flops that the ECO did not
touch, on the 420 nets that the tree stage's ``repair_design`` made from
``scan_en``. Each try finds one more, further into the route, so a try a
pin cannot end in a working period. Try C therefore frees the wires of all
420 scan enable nets from its start: the seed file lists one scan enable
pin of each (``run19/eco_seed_pins.txt``, generated from the ECO's
database by ``eco/scan_enable_seed.tcl``).

9. The clk Tree From the Tree Stage to the Route
=================================================

Every pin of the clk tree was dumped with its late rise arrival and slew at
SS from three databases of this run (``eco/clock_trial/tree_dump.tcl``):
the tree stage's database on that stage's own wire estimate (M5
resistance for clock wires), the global route's database on its guides,
and the routed database with its extracted parasitics. The comparison
(``eco/clock_trial/tree_report.py``) is committed as
``run19/clock_tree.txt``.

============ =================== ========= ================================
Database     clk sinks (ps)      Skew (ps) Tree nets with a load slew
                                           over 60 ps
============ =================== ========= ================================
Tree stage   424.4 to 453.4      29.1      23, slowest 116.2 ps
Guides       430.1 to 502.5      72.4      30, slowest 156.1 ps
Route        394.6 to 485.1      90.4      31, slowest 153.2 ps
============ =================== ========= ================================

From the tree stage to the route the sinks moved by -16.6 ps on average,
but the ``tile_align`` registers below ``clknet_3_1_0_clk`` moved by up to
+46.3 ps and ``merge_list`` registers by down to -41.4 ps. Along the path of
the latest sink (``u_tile_align.tile[224]``) three nets make the
difference; the table gives each net's wire delay (latest load arrival
less the driver's output arrival) and its slowest load slew, in ps.

====== ================================================ ===== ============ ============ ============
Net    Name                                             Loads Tree stage   Guides       Route
====== ================================================ ===== ============ ============ ============
A      ``clknet_3_1_0_clk``                             9     33.7 / 111.1 50.7 / 156.1 49.9 / 153.2
B      ``clknet_leaf_74_clk``                           4     6.7 / 33.1   16.9 / 60.4  20.1 / 68.5
C      ``clknet_1_1__leaf_u_tile_align.transfer_clk_``  11    5.2 / 28.0   21.3 / 70.9  27.4 / 87.9
       ``copy2``
====== ================================================ ===== ============ ============ ============

These three nets take 52 ps more wire delay on the route than the tree
stage estimated, and their slow slews make the delay cells and buffers
after them slower too. On the path of the earliest sink
(``u_merge_list.s2_side_term[151]``) the trunk and ``clknet_3_6_0_clk``
came out 6 and 12 ps faster than estimated. So the cause is the tree
stage's balance: it evens out the arrivals on wire estimates, and the
routed delay of its long, slow nets (clock nets of 4 to 22 loads with load
slews of 80 to 153 ps at SS on the route) differs from that estimate by up
to 22 ps a net, in both directions. The delay cells that the balance put
in (1,526 of them, 5,224 tree cells in all) are fixed by then and follow
none of it. Run 16's tree could not be compared, since its build folder is
gone, so why the same flow gave 34.8 ps on run 16's guides and 72.4 ps
here is not known beyond the placement of the new RTL.

10. Trial: Balance on the Routed Parasitics
===========================================

A balance of the routed tree was tried on this run's routed database
(``eco/clock_trial/run.sh`` at commit 7c05483, outside the flow and CI):
delay cells on branches
whose latest sink is later than 428 ps swap to SLVT, grow to
``BUFx4f`` where they drive registers, or are bypassed where they drive one
tree cell, while each branch's earliest sink stays at or above 394 ps. The
bypasses' parasitics were written into a copy of the route's SPEF
(``spef_bypass.py``) and the result timed with both corners.

=============================== ============== ==============
Figure (flow's timing)          Route          Trial
=============================== ============== ==============
clk sinks at SS                 394.6-485.1 ps 394.6-478.5 ps
clk skew at SS                  90.4 ps        83.8 ps
Setup WNS / TNS at SS           -48.6 / -462.2 -67.2 / -1,698
                                ps             ps
Setup / hold endpoints failing  44 / 36        169 / 184
Hold WNS, both corners          -7.8 ps        -15.9 ps
=============================== ============== ==============

The trial swapped 24 delay cells (27 more were reverted by the floor),
resized one and bypassed 169. The latest sinks came only 6.6 ps earlier,
where the bypassed cell had taken 27.1 ps: a delay cell after a slow net
restores the slew, and without it the tree buffer that follows takes the
slow edge itself. The data paths were closed around the routed skew, so
moving their clocks opened 125 more setup and 148 more hold endpoints,
which the ECO stage would have had to close by swaps, sizing and hold
buffers; that was not tried. For a gain of 6.6 ps the trial was not taken
further, and a mend is sought before the route.

11. Trials at the Tree Stage
============================

Two changes to the tree stage were tried on this run's placement, in a
worktree at 4 threads, and stopped at the tree stage's balance, since both
put the latest sink so late before balancing that the balance, which
delays every branch to the latest, would have raised the insertion of the
whole tree by as much.

* Tree nets whose slowest load sees over 60 ps split in two like the leaf
  nets, with a buffer of the driver's kind for the far half, in two
  rounds after the leaf nets' split: 44 nets were split. The latest sink
  before the balance came at 586.4 ps, against 444.2 ps on this run, since
  each split adds a buffer level to its far half. Stopped in the balance.
* The tree builder's buffer distance set to 50 um
  (``clock_tree_synthesis -distance_between_buffers 50``): the latest sink
  before the balance came at 479.3 ps, and the balance's target rose to
  479.0 ps against 444.1 ps. Stopped in the balance's third pass.

Neither was routed, so their skew on the guides is not known. A mend that
keeps the insertion has to correct the balance where the delays are better
known than at the tree stage, and before the route, since the trial of
section 10 shows that the routed tree cannot be balanced without undoing
the closed timing. The guides are not enough on their own: on this run
they put the latest sinks within 17 ps of the route (502.5 against
485.1 ps) but the earliest 36 ps off (430.1 against 394.6 ps). No such
mend was made in this working period.

One change of the global route was tried from this run's tree database:
clock nets on M5 to M7 in place of M4 to M7 (``set_routing_layers
-clock``), since the platform's M6 and M7 have about 40% less resistance
than M4 and M5. The first global route gave a clk mean of 446.2 ps and a
skew of 71.4 ps on the guides, against 453.7 and 72.4 ps here, with no
overflow, so the layers are not what sets the skew; the trial was stopped
there.

Try C, with the 420 scan enable nets freed, ended its first pass with
15,314 violations (46 min) and its second with 5,486 (43 min), without a
stop on any scan enable pin. Its third pass met DRT-1231 within 6 min on
the data pins (``D``) of two more untouched ``SDFHx1`` flops
(``u_affine_fit.acc_sum_y[22]``,
``u_merge_list.g_next_slot[3].slot[191]``), and the try ended with that
pass. Its driver's next try, with those nets freed too, was stopped at
once, since it could not end before the work had to land. So run 19
still has no ECO database.

``pin_access`` run on its own on the routed database and on the ECO's
database gives each of the eight pins one access point, as stored by the
detailed route, and no pin without one in either (``#stdCellPinNoAp =
0``), so the stops do not come from pin access itself but from the
router's passes over wires it has taken up; why was not traced.

12. State When This Working Period Landed
=========================================

``build/r19`` holds every stage's database up to the ECO stage's
incremental global route, as before. No final database of the ECO stage
exists, and neither sign-off run has been made on main's RTL. Two ways on
are open, neither tried:

* The detailed route stage again from ``5_1_global_route.odb`` with more
  passes (``ROUTE_END_ITERATION``), so that it ends with no marker. The
  ECO stage then routes nothing when its swaps change no net, as on run
  16. This costs the route stage's 2 h 20 min, and the marker is not
  sure to go.
* A new layout from the tree stage with a mend of the clk tree
  (sections 9 to 11), once one is found, so that the RTL's mends and the
  tree are signed off on one layout.
