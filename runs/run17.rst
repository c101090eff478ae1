.. ============================================================================
.. run17.rst  Layout of the RTL with the rounding and crossing mends
.. ============================================================================

==============================================
Run 17: The RTL With Its Four Mends
==============================================

1. Schedule Over 8x8 CUs
========================

The specification's schedule (section 4) gave every pass n^2 S cycles a CU.
With four slots the list builder takes longer than an 8x8 CU, so a pass over
8x8 CUs waits for it. The figures below were measured at commit 52fdbee with
a copy of the bench that prints each CTU interval and the length of each stay
of ``u_ctu_sequencer`` in its pass state, on two cases written by the
generator's own functions: six CTUs of row 3 of the workload picture, of
which CTUs 1 to 3 hold sixty-four 8x8 CUs, all intra in one case and all
inter in the other. The copy and its cases were not committed, since the
bench may not look inside the design.

================================ ============== ==============
Figure                           Intra 8x8      Inter 8x8
================================ ============== ==============
Pass over sixty-four 8x8 CUs     1,435 - 1,485  1,302 - 1,354
Pass over the other trees        1,025 - 1,150  1,025 - 1,154
CTU interval, 8x8 CTUs           4,086 - 4,141  3,816 - 3,879
CTU interval, other trees        3,267, 3,471   3,265, 3,475
================================ ============== ==============

Every figure is within the 5,514 cycles of the specification's section 1.
The workload case, which the sign-off ``goals`` check reads, still gives
3,847 cycles, since its CTU of sixty-four 8x8 CUs mixes intra and inter CUs.
Eight slots were not measured.

2. Trials of the New RTL
========================

The mends of the rounding and of the left state's stored motion
(specification sections 3, 10.1 and 11) were placed at 8 threads before the
run (``build/t17``), to see what the new logic of ``mode_decision`` costs.
The figures are the flow's (SS, placement parasitics).

=============================== ============ ============ ============
Figure                          Run 16       52fdbee      9007480
=============================== ============ ============ ============
Cells after synthesis           124,111      128,794      126,013
Worst slack at repair start     -            -237 ps      -135.3 ps
Worst endpoint at repair start  -            spread_term  result_stream
Worst slack after repair        -0.1 ps      stopped      -47.8 ps
Worst endpoint after repair     -            -            accumulator
=============================== ============ ============ ============

* At 52fdbee the spread test of H.266 clause 8.5.5.9 ran in the engine's
  start phase, from the decision word through a subtraction, a shift, the
  2048 offset, a magnitude and a sum, and its products were four 11-bit
  multipliers. The products became a table of allowed counts (commit
  3ce8fe1), and the test moved onto the engine's registered slopes, with a
  centre phase before the rows (commit 9007480). The trial was stopped.
* At 9007480 the repair ended at -47.8 ps on
  ``u_mode_decision.accumulator[21]``. The centre phase loaded cp0 + cp1 + d2
  through the engine's shared subtraction and an add in line. The sum is now
  written from the points as one carry-save sum (commit 2ebe7d3).
* The legalizer of that trial then failed on one register
  (``u_merge_list.g_next_edge_cu[5].record[219]``, DPL-0036) and wrote no
  database, so its position was not found. ``place.tcl`` now writes the
  repaired placement (``3_2_repair.odb``) before it legalizes.

3. Run 17
=========

Run 17 rebuilds every stage from an empty folder (``build/r17``, 8 threads,
the detailed route and ECO stage at 14) from commit 2ebe7d3.

The stage figures of the flow's own timing (SS for setup, FF for hold) are
given in the following table, with run 16's beside them.

=================== ========= ========= ========= ========= ==========
Stage               WNS (ps)  Run 16    TNS (ns)  Hold (ps) Cells
=================== ========= ========= ========= ========= ==========
3_1_global_place    -55.4     -         -13.80    -9.0      125,942
3_2_repair          +1.7      -0.1      0.0       9.0       126,573
3_place             -10.4     -40.6     -0.016    8.7       126,573
4_1_tree            -67.9     -76.6     -17.98    -60.9     132,291
4_cts               -12.0     -32.3     -0.320    -17.6     147,802
5_0_global_route    -58.0     -79.1     -19.38    -26.0     147,802
5_1_grt, round 1    -22.4     -32.5     -0.478    5.6       148,711
5_1_global_route    -16.8     0.0       -0.198    10.0      148,745
=================== ========= ========= ========= ========= ==========

* Synthesis gave 126,998 cells, against run 16's 124,111: the spread test,
  the centre sums and the crossing's flushes.
* The placement is at 48.3% utilization with taps and macros, inside the
  placed band of 45.8 to 50.7% (specification section 15), with 19,506 um2
  of cells. The legalizer placed every cell.
* The repair started at -55.4 ps on ``u_result_stream.g_queue[2].data[117]``
  (the ``result_ready`` input path) and met setup at +1.7 ps, against trial
  t17's -47.8 ps on the engine's accumulator. Legalization then lost
  12.1 ps, against run 16's 40.5 ps.
* The tree stage balanced 26,265 clk sinks to a target of 444.1 ps. The
  flow's clk insertion was 439.3 ps at the tree and 437.7 ps after its
  repair, with 30.1 and 29.1 ps of skew, against run 16's 429.9 ps and
  28.1 ps, so the insertion limit of 400 ps is missed again on the stage's
  estimate. ``hclk`` took 202.3 ps and 27.1 ps.
* The tree stage's setup repair ended at -15.7 ps and its hold repair put in
  4,673 buffers (run 16: 3,276) and stopped at the area bound (+5.1%) at
  -21.2 ps. The stage ended at -12.0 ps of setup and -17.6 ps of hold, with
  22,259 um2 of cells, 52.7% utilization, in 27 min.
* Global routing ended with no overflow and 1,249,205 um of wire (run 16:
  1,210,428 um). Its two repair rounds left setup at -16.8 ps (TNS -0.198
  ns) and hold at the margin (+10.0 ps), with 22,361 um2 of cells, 52.9%
  utilization, RVT 58.7% and SLVT 16.3%, in 23 min.
* On the guides the clk skew is 66.7 ps and the insertion 453.6 ps,
  against run 16's 34.8 ps and 443.5 ps. The spread is there before the
  repair rounds (stage 5_0), so it comes from the routes of the clock nets.
  The stage's detour report lists clock nets whose guides run 80 to 175 um
  past their bounding box, the worst ``clknet_4_1_0_clk_regs`` (92.9 um box,
  267.9 um of guides) and tree nets of ``clk`` at the third level. A probe
  session on the stage's database (both corners, global route parasitics)
  puts the earliest sinks at 432.2 ps, on ``u_mode_decision``'s decision
  word, and the latest at 498.9 ps, on ``u_tile_align``'s tile and
  transfer registers in the bank channels and ``u_result_stream``'s slot
  registers. The spread is 45 ps between the 1% and 99% quantiles (440.3
  and 484.7 ps) and 28 ps between 5% and 95%, so a few leaves make the
  tails. The leaf nets into the bank channels are among the largest
  excesses of the report (``u_tile_align.transfer_clk_copy2``, 43.0 um
  box, 183.5 um of guides). Whether the global route took them round was
  not traced (the report's excess bounds a detour, run 18 record, section
  2), and the routed skew is left to the extracted route.
* Setup within 20 ps, hold met and no overflow is the bar for detailed
  routing that run 16 set, so the route was started (section 4).

The placement's log was lost after the stage: a ``make -p`` meant to read
the flow's settings ran the default goal on ``build/r17`` with THREADS=4,
which ran the floorplan again and started the placement before it was
stopped. The floorplan came out byte for byte equal to CI's of the same
RTL, and the placement database of 06:18 was kept, equal byte for byte to
CI's placement of commit 0859abc. Both stamps were written again with
THREADS=8 and dated before the placement, so make keeps every stage. The
placement's figures above were read from its log before it was lost, and
its stage summary is kept in ``reports``.

4. Detailed Routing
===================

Run 17's global route was given to the detailed router at 14 threads
(``make build/r17/5_route.odb BUILD=build/r17 THREADS=8``, commit
2ebe7d3). The passes are given in the following table (router's log), with
run 16's at 8 threads beside them.

===== ============ ========== ============ ==========
Pass  Violations   Time       Run 16       Peak (GB)
===== ============ ========== ============ ==========
0     44,998       47.3 min   44,158       46.0
1     5,728        67.8 min   5,683        46.7
===== ============ ========== ============ ==========

A CI rehearsal ran beside the first pass and the first 34 minutes of the
second. The passes follow run 16's, whose route ended with no violation
after its seventh pass. The third pass was running when this record was
written, and the route ends with the working period, so the stage has no
routed database. The
route, the ECO stage, the final database, the leakage ECO, the views and
both sign-off runs are still to be made, from the global route database
that is kept (``build/r17/5_1_global_route.odb``).
