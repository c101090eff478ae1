.. ============================================================================
.. run16.rst  Every stage on the flow of run 15's answers, default tree
.. ============================================================================

=============================================
Run 16: The Flow With Run 15's Answers
=============================================

1. Inputs
=========

Run 16 rebuilt every stage from an empty folder (``build/r16``, 8 threads,
commit "Leakage ECO trial on run 14's final database before its ECO stage",
from a worktree). Its RTL is run 14's. Against run 14's flow it carries the
three answers that run 15 took into the flow (``run15.rst``, section 1):

* the M8 and M9 straps at a 5.4 um pitch, for the static drop;
* the tree's balancing chains placed among their registers, for the clock
  slew at TT;
* a synthesis that keeps every register of the RTL, for the ``rtl`` check.

The clock gate settings (``CLOCK_GATE_*``) are at their defaults, which give
run 14's kind of tree.

2. Stages to Global Routing
===========================

The stage figures of the flow's own timing (SS for setup, FF for hold) are
given in the following table, with run 14's beside them. The clock figures
are the flow's, on the stage's wire estimate or the guides.

=================== ========= ========= ========= ========= ========= =========
Stage               WNS (ps)  Run 14    Hold (ps) Run 14    clk skew  Run 14
=================== ========= ========= ========= ========= ========= =========
3_place             -40.6     -34.6     8.8       13.3      -         -
4_1_tree            -76.6     -71.5     -54.2     -51.0     27.5      31.0
4_cts               -32.3     0.8       3.6       -17.9     28.1      31.8
5_0_global_route    -79.1     -60.3     -0.6      -19.1     34.8      41.3
5_1_grt, round 1    -32.5     -31.0     8.6       7.8       34.8      41.3
5_1_global_route    0.0       -7.8      10.0      3.5       34.8      41.3
=================== ========= ========= ========= ========= ========= =========

* Synthesis gave 124,111 cells at the floorplan, the same count as CI's
  placement of the same commit, and the placement's figures equal CI's
  (-40.6 ps, 54.8 ps TNS).
* The placement's repair reached -0.1 ps before legalization; legalization
  then lost 40.5 ps (average move 0.3 um, largest 34.7 um).
* The tree stage's clk insertion fell from run 14's 460.5 ps to 429.9 ps,
  and on the guides from 473.4 ps to 443.5 ps. The chain placement and the
  kept registers both changed the tree; their shares were not told apart.
* The tree stage's setup repair ended at -34.6 ps, against run 14's -0.2
  ps, and its hold repair used 3,276 buffers to end at +4.2 ps, against
  run 14's 397 and -17.2 ps. Both stopped at the area bound (+5.3%).
* Global routing: no overflow, 1,210,428 um of wire. The two repair rounds
  met setup (0.0 ps) and the hold margin (+10.0 ps), with 768 cells added,
  at 146,667 cells, 52.5% utilization, RVT 58.6% and SLVT 16.5%.

Global routing met the bar for detailed routing (no overflow, hold met,
setup within about 20 ps), which no earlier run had met with setup at zero.

3. Run 14's ECO Route Stopped
=============================

Run 14's ECO stage was routing every signal net again from its guides
(``run14.rst``, section 11), in the first of its passes after 1 h 20 min
(43,994 violations after pass 0). That route and run 16's detailed route
cannot run side by side in the machine's memory, and a repaired run 14 would
still carry the grid, the tree and the synthesis that run 16 replaces. It
was stopped, and run 16 was routed instead.

4. ECO by Vt Swaps, Trial on Run 14's Route
===========================================

Run 14's ECO stage added 345 hold buffers and routed 702 nets again, and
its incremental route stopped on DRT-1231 (``run14.rst``, section 11). A
swap between flavours of one cell keeps its footprint and pins, so its nets
keep their wires. The ECO stage now repairs by swaps first
(``flow/vt_swap.tcl``): setup by ``repair_timing -sequence vt_swap``, hold
by slower flavours on the cells of each path under the hold margin where
the function mode's setup slack on their outputs is at least 20 ps (10 ps
taken off for each swap, and every swap on a path that then misses setup
taken back), and slew by a faster driver where hold stays above the
margin. Sizing and hold buffers then repair what is left. With no net to
route again and no marker left by the routing stage, the ECO route keeps
the routed wires as they are.

The two repair sessions of the stage were run on run 14's routed database
and parasitics at 4 threads (``build/vt14``). The figures are the flow's
(SS for setup, FF for hold, both corners loaded, ``scan_en`` free for
hold), given in the following table with run 14's own ECO stage beside
them.

======================= ================== ===================
Step                    Swaps first        Run 14's ECO stage
======================= ================== ===================
Start                   -18.3 / -14.2 ps   -18.3 / -14.2 ps
Setup swaps             26 Vt, 1 size      -
Hold swaps              353 (3 taken back) -
Slew swaps              1                  -
After the swaps         -3.2 / -6.7 ps     -
Setup sizing            2 cells, +0.7 ps   -3.2 ps
Hold buffers            21                 345
End                     +0.7 / +10.0 ps    -3.2 / +10.0 ps
Nets to route again     50                 702
======================= ================== ===================

The figures are setup and hold, in that order. The flow's slew check found
one driver to swap and no pin over the limit after it; the sign-off slew
check was not run on the trial, and the 50 nets were not routed.

5. Detailed Routing
===================

Run 16 was detail-routed at 8 threads from its global route. The router
ended with no violation after its seventh pass, in 3 h 50 min at a peak of
46.0 GB (CI's rehearsal and the trials of section 4 ran beside it for part
of the time); its passes left 44,158, 5,683, 3,664, 100, 5, 5 and 0
violations. No antenna net was reported. The flow's timing on the extracted
database is given in the following table with run 14's routed figures.

======================= ================ ================
Figure                  Run 16           Run 14
======================= ================ ================
Setup WNS at SS         -22.5 ps         -18.3 ps
Setup TNS               -0.703 ns        -0.084 ns
Hold WNS at FF          -2.4 ps          -14.2 ps
clk insertion (mean)    413.8 ps         444.7 ps
clk skew                44.5 ps          47.3 ps
hclk insertion, skew    196.9, 34.4 ps   195.6, 35.2 ps
Router markers          0                4
======================= ================ ================

6. ECO Stage
============

The ECO stage ran on run 16's route four times at 8 threads, each from a
worktree of the commit named, whose earlier stages equal run 16's. The
figures by step are given in the following table (the flow's timing on the
extracted parasitics, SS for setup, FF for hold).

========================= ========= ========= ========= =========================================
Step                      WNS (ps)  TNS (ns)  Hold (ps) Changes
========================= ========= ========= ========= =========================================
Start                     -22.5     -0.703    -2.4      -
A: swaps, sizing, buffers -9.1      -0.101    10.0      26 Vt, 6 sized, 3 pin swaps, 664 hold
                                                        swaps, 13 hold buffers
B: Vt swaps, sizing       -2.5      -0.005    5.0       322 Vt, 664 hold swaps, 2 sized
C: endpoint, clock swaps  1.2       0.0       5.0       322 Vt, 51 endpoint, 659 hold, 6 slew,
                                                        1 clock swaps; 741 nets lost their wires
D: own setup swaps        1.2       0.0       5.0       124 setup, 58 endpoint, 659 hold, 6 slew,
                                                        1 clock swaps; no net routed again
E: parasitics read first  0.1       0.0       5.0       171 setup, 85 endpoint, 626 hold, 6 slew,
                                                        3 clock swaps; no net routed again
========================= ========= ========= ========= =========================================

A is commit "ECO stage repairs by Vt swaps first", B to D are the commits
named below. Its findings, in order:

* **Last gasp and pin swaps (A).** ``repair_timing -sequence vt_swap``
  also sized 6 cells and swapped pins on 3. The session that read the
  database again found -4.0 ps where the repair had ended at 0.0 ps, and
  STA-1651 named the three pin-swapped cells, whose parasitics no longer
  fit. With ``-skip_pin_swap -skip_last_gasp`` the repair ended at -3.3 ps
  and a second reading of the parasitics in the same session gave the same
  -3.3 ps. The 13 hold buffers took setup from -4.0 to -9.1 ps. Commit "ECO
  stage: setup swaps without last gasp or pin swaps" (B) also has hold
  buffers repair to 0 ps, since sign-off's FF timing of the unrepaired
  route gave the same -2.4 ps as the flow.
* **Wire-bound path (B).** The last two violators (-2.5 ps,
  ``u_result_stream.g_queue[2].data[47]`` and ``[45]``) end a path from
  ``result_ready`` whose cells are all SLVT. 82 ps of it is wire delay on
  three long nets (39.1 ps on the 30.4 fF net of ``wire1284``). A probe
  tried every other drive strength of each cell on it, and none raised the
  worst slack.
* **Capture side (C).** The capture register's own setup time falls with
  its threshold: SLVT capture registers took the two endpoints to +0.1 ps
  in a probe. The register's clock leaf buffer (``clkbuf_leaf_177_clk_regs``,
  11 queue registers, capture clock 354.5 ps against the launch reference
  of 408.4 ps) then went from SLVT to LVT, which gave +1.2 ps with hold
  unchanged.
* **repair_timing's Vt swap takes up wires (C).** C's detailed route
  stopped at once: 741 nets had no wire. A probe counted the nets without
  a wire after each step: 0 before, 741 after ``repair_timing -sequence
  vt_swap`` (322 swaps), and no more after the project's own swaps, which
  use ``dbInst::swapMaster``. The ECO routes of A and B, and of run 14's
  trial (``run14.rst``, section 11), therefore routed these nets too,
  although the stage counted only the nets whose pins changed.
* **Own setup swaps (D).** Commit "ECO stage: setup by the project's own Vt
  swaps" swaps, on each violating path, the cell with the largest delay
  that has a faster flavour, where hold allows. 124 swaps in two rounds met
  setup, against 322 by ``repair_timing``. Nothing was left for sizing or
  hold buffers, so no net changed and the stage kept every routed wire.
  The stage's figures after the incremental global route (-3.9 ps) time
  the swapped cells' nets on estimates. The extraction after it gave
  +1.2 ps.

* **Port budgets (E).** Sign-off read D's final database at -4.6 ps of
  setup (section 7), on the ``result_ready`` paths. The port budgets count
  from the register nearest the mean clock arrival, which
  ``at_mean_arrival`` chooses as the constraints are read. Every routed
  session read the constraints before the parasitics, so the ECO stage
  chose ``u_merge_list.left_unit[203]`` at 408.4 ps, while sign-off chose
  ``u_cost_store.g_row[19].row_value[38]`` at 414.2 ps. Commit "Routed
  sessions read the parasitics before the constraints" reads them first
  in the ECO, final, leakage and views sessions. The start of E shows the
  same -22.5 ps WNS as before, with TNS of -0.847 ns against -0.703 ns.
  Detailed routing and its extraction (``route.tcl``, ``eco_route.tcl``)
  still read the constraints before they extract, so their stage figures
  keep the early reference (E's ``5_2_eco`` figures: +3.4 ps, +3.5 ps).

The ECO stage D (``make build/r16/5_eco.odb`` at commit "ECO stage: setup
by the project's own Vt swaps", 18 min) ended as follows, with the early
reference.

.. code-block:: text

   stage              5_2_eco
   wns_ps             1.2
   tns_ps             0.0
   hold_wns_ps        5.0
   cells              146667
   lvt_pct            24.6
   rvt_pct            58.9
   slvt_pct           16.5
   clk_insertion_ps   413.8
   clk_skew_ps        44.5
   drc_violations     0
   antenna_nets       0

E (commit "Routed sessions read the parasitics before the constraints",
20 min) ended its swaps at +0.1 ps of setup (TNS 0) and +5.0 ps of hold,
LVT 24.6%, RVT 58.9% and SLVT 16.5% of cells, with no net to route again.

7. Sign-off of D
================

``make signoff BUILD=build/r16 THREADS=8 SIGNOFF_JOBS=6`` ran on D's
database at commit "ECO stage: setup by the project's own Vt swaps" (1 h
42 min). Its verdict is quoted below.

.. code-block:: text

   SIGNOFF FAIL ame (not signed off): 22 passed; failed: routing, ir, clocks,
   electrical; open: mutants, slack

``routing``, ``ir``, ``clocks`` and ``electrical`` failed only because each
still had its pending row ("nothing fails under the pending row"), so run
16 met the router, drop, clock slew and slew limits, and the rows are gone.
``rtl`` passed (7 of 7). The slack check missed by 4.6 ps, on 30 endpoints,
for the reason given under E above.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.004551 ns (at least 0), result_ready to
         u_result_stream.g_queue[2].data[21]$_DFFE_PP_/D; 30 of 55778
         endpoints miss, by 0.04792 ns in all

8. Sign-off of E
================

``make signoff BUILD=build/r16 THREADS=8 SIGNOFF_JOBS=6`` ran on E's
database at commit "Pending: the slack row goes" (d76cc52). Only the final
stage was made again. Its verdict and the project's checks are quoted
below, and the full excerpts are ``run16/signoff.txt`` and
``run16/checks.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN ame (not signed off): 27 passed; open: mutants
   FAIL clk: skew 44.5 ps, limit under 35 ps
   FAIL clk: insertion 435.7 ps, limit under 400 ps
   make signoff: failed: clock-skew

Sign-off's worst setup is +0.7 ps at SS in func mode and its worst hold
+5.0 ps at FF in both modes, against the ECO stage's +0.1 ps and +5.0 ps,
so with the parasitics read first the two agree to 0.6 ps. The static drop
is 2.39% on VDD and 2.28% on VSS, the clock slew 46.5 ps at TT, and power
59.0 mW on the workload. Scan shift, four-state simulation, the floorplan
check and the Vt shares passed.

9. Leakage ECO
==============

``make leakage BUILD=build/r16`` ran on E's final database at commit
"Leakage ECO: cells of a path's cones without a database instance are
skipped", after its first try stopped on a cell of the top in a path's
fanin. It swapped 20,292 of 29,807 candidates to RVT, took back 7,415, and
ended with no new violator by its own timing.

================= ========= =========
Figure            Before    After
================= ========= =========
RVT of cells      58.9%     72.7%
SLVT of cells     16.5%     8.7%
Setup WNS at SS   +0.1 ps   +0.1 ps
Hold WNS at FF    +5.0 ps   +5.0 ps
Leakage at SS     4.71 mW   4.01 mW
Leakage at TT     1.54 mW   1.43 mW
================= ========= =========

Its sign-off run (``signoff run signoff/ame_leakage.toml -D build=build/r16
-j 3``) passed ``frozen`` (logic, pins, outline and placement kept),
``rtl``, ``power``, ``lvs`` and the other early checks, and failed two.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 57 pins over; worst _190657_/B 0.3986 ns (at most
         0.32), u_tile_align.tile[236]$_DFF_P_/D 0.396 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000656 ns (at least 0), result_ready to
         u_result_stream.g_queue[2].data[74]$_DFFE_PP_/D; 2 of 55778
         endpoints miss, by 0.00071 ns in all

The ECO checked slack and not slew, so swaps to RVT left 57 pins over the
limit. The run ended with SIGNOFF FAIL after 4,624 s: besides the two
checks above, ``mutants`` (25 of 30, which had no pending row for this
configuration) and ``record`` (no row for ``ame_leakage`` in
``runs/signoff.csv``). The other 26 checks passed.

The setup miss came from the port budgets' reference register. Sign-off
loads one corner a session and takes the register whose clock arrival at
SS lies nearest the mean. On E it took ``u_ctu_sequencer.list_build_cu[1]``
at 413.0 ps; on the ECO's database it took
``u_merge_list.g_line_high[0].high[21]`` at 414.3 ps, since 1,130 registers
had been swapped to RVT and their clock pins' load (0.448 fF at SS against
0.462 fF in LVT) had moved the arrivals at the leaves. The input delay of
``result_ready`` moved 1.3 ps later with it, and the path, whose cells no
swap had touched (1,197.1 ps of arrival in both runs), went from +0.7 ps
on E, the worst slack of that run, to -0.7 ps. The
ECO's own session loads both corners, where the reference is the register
nearest the mean at every corner, and gave +0.07 ps on both databases
(a probe that read each database, its parasitics and the constraints).

10. Leakage ECO, Second Version
===============================

Commit "Leakage ECO: registers keep their flavour" changed the ECO in two
ways, each from a cause found in section 9.

* Registers keep their flavour, so the clock pins' load, the clock arrivals
  and with them sign-off's reference register stay as on E. 26,660
  registers (with the cells on tight shift paths that are registers too)
  are left alone, and 1,130 fewer cells are swapped than in section 9.
* A swapped cell goes back when it drives a pin over a slew guard of
  300 ps at SS, 20 ps under the limit, or drives an input of that pin's
  driver. The guard is set in the ECO's session alone
  (``set_max_transition``), and the ECO stops with an error if a swapped
  cell still sets a pin over it.

``make signoff-leakage BUILD=build/r16 THREADS=8 SIGNOFF_JOBS=4`` at commit
8680b55 ran the ECO on E's final database (the same database as in section
9: ``make signoff`` at that commit made it again from the ECO stage, and it
came out equal byte for byte). Figures from its reports
(``build/r16/leakage/reports/6_leakage_before_after.txt``):

=========================== ========= =========
Figure                      Before    After
=========================== ========= =========
Cells swapped to RVT                  19,184 (7,660 from LVT, 11,524 from SLVT)
Swaps taken back                      7,168
Pins over the 300 ps guard  31        31
Setup WNS at SS, func       +0.1 ps   +0.1 ps
Hold WNS at FF, func        +5.0 ps   +5.0 ps
Setup WNS at SS, shift      +729.4 ps +729.4 ps
Hold WNS at FF, shift       +5.0 ps   +5.0 ps
Leakage at SS               4.71 mW   4.03 mW
Leakage at TT               1.54 mW   1.43 mW
=========================== ========= =========

Of the leakage at SS, the SRAMs' 1.03 mW (a typical view only, the same at
every corner) and the clock tree's 1.71 mW are not touched by the ECO; the
combinational cells fell from 1.21 to 0.53 mW. The leakage figures are
OpenROAD's ``report_power`` in the ECO's sessions, at SS and FF with the
slow and fast views, and at TT in a session of its own.

Its sign-off, in the same ``make signoff-leakage`` run (``signoff run
signoff/ame_leakage.toml -D build=build/r16 -j 4 --record``, excerpt in
``run16/signoff_leakage.txt``), gave SIGNOFF OPEN: 28 checks passed and
only ``mutants`` was open, under its ``tool:`` row. ``frozen`` found no
change of logic, pins, outline or placement against E's final database.
The figures below come from that run.

=================================== =============== ===============
Figure                              E (``ame``)     ECO (``ame_leakage``)
=================================== =============== ===============
Setup WNS at SS, func               +0.672 ps       +0.673 ps
Hold WNS at FF, func and shift      +4.97 ps        +4.97 ps
Setup WNS at SS, shift              +690.3 ps       +690.0 ps
Worst slew at SS (limit 320 ps)     313.8 ps        313.8 ps
IR drop on VDD                      2.39%           2.39%
Clock slew at TT (limit 60 ps)      46.5 ps         46.5 ps
Power on the workload at TT         58.98 mW        58.65 mW
=================================== =============== ===============

The worst setup path is again ``result_ready`` to
``u_result_stream.g_queue[2].data[74]``, now against the same reference
register as on E. ``make leakage-vt-share`` in the same run measured the
shares on the ECO's database: RVT 72.0% of cells (46.6% of area), SLVT
8.7% (8.7% of area), LVT 19.4%, and passed.

11. Release Runs
================

Three runs were made at commit 8680b55, each from a worktree of that commit
on the same build folder, with the tool versions of the stamps unchanged.

* ``make signoff BUILD=build/r16 THREADS=8 SIGNOFF_JOBS=6
  SIGNOFF_OUT=build/r16/signoff_rel``. Since commit d76cc52 the flow had
  changed only in ``flow/vt_swap.tcl`` (one proc for the faster swaps), so
  the ECO and final stages ran again. The ECO stage made the same swaps as
  E (143 and 28 setup, 85 endpoint, 626 hold, 6 slew and 3 clock swaps) and
  routed no net, and ``6_final.odb`` came out equal byte for byte to E's.
  The sign-off gave SIGNOFF OPEN with the same figures as E's run (27
  passed, only ``mutants`` open; excerpt in ``run16/signoff.txt``), and
  ``--record`` wrote figures equal to those already in
  ``runs/signoff.csv``. The project's checks printed the same lines as at
  d76cc52, and the clock skew check failed again (44.5 ps, 435.7 ps), so
  the target ended with ``make signoff: failed: clock-skew``.
* ``make signoff-leakage BUILD=build/r16 THREADS=8 SIGNOFF_JOBS=4``
  (section 10). The leakage stage ran again since the SPEF that the ECO
  stage wrote again differs in its date line, and made the same 19,184
  swaps.
* ``signoff run signoff/ame.toml --release -D build=build/r16 -j 3``
  (excerpt in ``run16/release.txt``). It gave SIGNOFF FAIL: 28 checks
  passed, ``record`` among them, and ``mutants`` failed, since a release
  allows no open row. The check's notes say that the survivors were not
  tried for differences that no output uses, because the design is too
  large.

``make views BUILD=build/r16 THREADS=4 VIEWS_SOURCE=leakage/6_leakage``
then wrote every view from the ECO's database: ``ame.gds``, ``ame.lef``,
``ame_ss.lib`` and ``ame_ff.lib`` (each in a session with its own corner
alone), ``ame.v``, ``ame.spef``, ``ame_func.sdc`` and ``ame_shift.sdc``.
``scripts/integration_figures.tcl`` ran on the same database at SS and at
FF, one session each; its clock arrivals equal those of E's final
database, since the ECO swaps no register or clock cell.

Before these runs, the mutants row was tried again: a copy of
``signoff/ame.toml`` with a patience of 10 in place of 3 ran ``signoff run
--only mutants``, and its proofs kept a CPU limit of 20 s each, so the
patience does not reach the proof. That run was stopped once this was seen.

12. After the Release
=====================

The leakage ECO's final slew check moved into a proc of
``eco/leakage_report.tcl``, which a session of its own can run on the ECO's
database against the list of swaps: ``make leakage-slew-guard`` at the
ECO's guard of 300 ps, and ``make leakage-slew-guard-bad`` at 250 ps, which
must fail. ``make signoff-leakage`` now runs the first after the Vt share
check. On run 16's ECO database:

.. code-block:: text

   make leakage-slew-guard BUILD=build/r16 THREADS=4
   leakage: 0 of 19184 swapped cells set the slew at a pin over the guard of 300 ps
   LEAKAGE SLEW PASS

   make leakage-slew-guard-bad BUILD=build/r16 THREADS=4
   leakage: 206 of 19184 swapped cells set the slew at a pin over the guard of 250 ps
   leakage-slew-guard-bad: the check failed, as it must

``make leakage BUILD=build/r16 THREADS=8`` with the moved check ran the ECO
again (its stamp follows both Tcl files) and wrote a ``6_leakage.odb`` equal
byte for byte to the one that release 1.0's sign-off judged (MD5
e29b5775...), so that sign-off stands for it. The sign-off run was not
repeated.
