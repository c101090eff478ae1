.. ============================================================================
.. run18.rst  Second layout of the RTL with its four mends
.. ============================================================================

==============================================
Run 18: Main's RTL From an Empty Folder Again
==============================================

1. Purpose
==========

Run 17's build folder did not outlast its working period, so its route was
lost in the third pass. Run 18 makes every stage again from an empty folder
(``build/r18``) at commit aa5924b, whose RTL, flow scripts, settings and
constraints equal those of run 17's commit 2ebe7d3. The stages run at 8
threads and the detailed route at 14, as the settings pin them. After the
global route, a driver outside the repository makes, in turn, the detailed
route and the final stage, then both sign-off runs side by side
(``make signoff`` and ``make signoff-leakage``), the views from the leakage
ECO's database and the pictures.

2. Stages
=========

The stage figures of the flow's own timing (SS for setup, FF for hold) are
given in the following table, with run 17's beside them. Times are
wall-clock.

=================== ========= ========= ========= ========= ========== ========
Stage               WNS (ps)  Run 17    TNS (ns)  Hold (ps) Cells      Time
=================== ========= ========= ========= ========= ========== ========
1_synth             -         -         -         -         126,998    7 min
2_floorplan         +57.4     -         0.0       -7.9      126,998    5 min
3_place             -10.4     -10.4     -0.016    8.7       126,573    44 min
4_cts               -12.0     -12.0     -0.320    -17.6     147,802    42 min
5_0_global_route    -58.0     -58.0     -19.38    -26.0     147,802    6 min
5_1_global_route    -16.8     -16.8     -0.198    10.0      148,745    35 min
=================== ========= ========= ========= ========= ========== ========

* Every figure up to the global route equals run 17's, so the stages repeat
  exactly at their pinned thread counts. The tree's clk insertion is
  437.7 ps with 29.1 ps of skew, and on the guides 453.6 ps with 66.7 ps,
  as in run 17. The global route ended with no overflow at 52.9%
  utilization.
* A CI rehearsal of commit 8ab0200 ran beside the placement and the tree
  stage and passed in 66 min, which made both stages slower than alone.
* The guides' skew was not traced further. The stage's clock detour report
  (``5_0_clock_detours.txt``) adds up the length of every guide on every
  layer and sets it against the half-perimeter of the pins' box. A net with
  many sinks exceeds its half-perimeter by its branches, and each change of
  layer adds a guide of its own. The excess (up to 175 um) is therefore a
  bound on a detour, not a measure of one, although run 17's record reads
  it as detours.

3. Gate-Level Simulation of the Netlist
=======================================

The bench's ``fabric_then_core`` run grew to 144 core resets with the
crossing's reset flush, and had not been simulated on gates. ``signoff run
signoff/ame.toml --only gatesim -D build=build/r18 -j 2`` ran beside the
detailed route, at commit 223ce1c, on run 18's synthesized netlist. Every one of the
twelve runs passed from all four starts (three random and all ones), in
585 s for the check. ``fabric_then_core`` took 66.0 s of wall time a start
(60.5 s of CPU, 459 us simulated). The check stopped with an error on the
final netlist, which did not exist yet, so that half was not run.

4. Detailed Routing
===================

The driver started the detailed route 2 h 15 min after synthesis began
(``make build/r18/5_route.odb BUILD=build/r18 THREADS=8``, 14 router
threads). The passes are given in the following table (router's log), with
run 17's beside them.

===== ============ ========== ============ ============ ==========
Pass  Violations   Time       Run 17       Run 17 time  Peak (GB)
===== ============ ========== ============ ============ ==========
0     44,998       84.2 min   44,998       47.3 min     47.8
1     not ended    -          5,728        67.8 min   -
===== ============ ========== ============ ============ ==========

The first pass left the same count as run 17's, so the router repeats
too, and took 37 min longer. The host took 11.5% of the cores' time (steal, read by ``top`` during the pass), and the gate-level
simulation of section 3 ran beside it on two threads. The router's peak
of 47.8 GB nearly fills the machine's 48.3 GB of memory.

The second pass had reached 80% with 12,521 violations after 92 min when
this record was written, and it dies with the working period. The driver
goes on to the final stage only where the route ends at least 50 min
before the period does, since a stage stopped while it writes leaves a database that make
takes as made. So the route, the ECO stage, the final database, the
leakage ECO, the views and both sign-off runs are still to be made.
