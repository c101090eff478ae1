.. ============================================================================
.. run11.rst  North clock pin and repair at global route
.. ============================================================================

====================================================
Run 11: North Clock Pin and Repair at Global Route
====================================================

1. Changes
==========

Run 11 takes the frozen netlist of run 10 through the flow of commit "Tree
stage: a top buffer below the north clk pin drives the trunk", with the
global routing stage of commit "Repair at global route". Against run 10 it
changes:

* The ``rst_n`` bound of 889 ps and its hold cut stand in ``func.sdc`` only,
  so the scan reset bypass is timed by the 10 ns shift clock.
* ``clk`` enters on M5 of the north edge at x = 161.388 um, and a BUFx12
  below the pin drives the trunk to the tree's root.
* The global routing stage repairs design rules (with ``scan_en`` and
  ``scan_mode`` freed of their case analysis), setup, and hold at SS and FF
  with ``scan_en`` freed, then routes the changed nets incrementally.
* Global routing takes 0.5 of M2 and 0.35 of M3 (0.4 and 0.3 before), since
  run 9's first detailed pass left 25,308 of its 43,583 violations on M2 and
  9,836 on M3.

Synthesis was reused from run 10. Floorplan, placement, the tree and global
routing ran at 4 threads in ``build/r11``. Detailed routing was not started,
for the reason in section 3.

2. Stages
=========

The figures below come from the stage summaries in ``build/r11/reports``, at
SS and FF with the flow's SDC. The column "5_0 global" is the global route
before repair.

================== ========== ========== ============ ============
Figure             3_place    4_cts      5_0 global   5_1 global
================== ========== ========== ============ ============
Setup WNS (ps)     -5.1       -33.4      -157.4       -83.6
Setup TNS (ns)     -0.04      -7.1       -24.9        -5.5
Hold WNS (ps)      8.9        4.1        -70.0        -39.4
Cells              121,668    142,844    142,844      145,251
Cell area (um2)    18,709     21,421                  21,710
Utilization        47.0%      51.3%      51.3%        51.8%
clk insertion (ps)            424.1      445.5        445.4
clk skew (ps)                 31.2       125.8        115.4
================== ========== ========== ============ ============

Insertion is the mean arrival at the registers and skew their spread, both
by the stage's own estimate. The north pin took the mean insertion after the
tree from 478.2 ps (run 10) to 424.1 ps. Global routing ended with no
overflow on 21.4% of the derated resources and 1,253,843 um of wire.

The repair at global route fixed 376 slew and 4 capacitance violations
(593 buffers), took setup from -157.4 to -83.6 ps and TNS from -24.9 to
-5.5 ns, and inserted 792 hold buffers, which left hold at -39.4 ps
(RSZ-0062 for setup).

3. Clock Tree on the Guides
===========================

The tree stage gave a skew of 31.2 ps on its estimate, and the guides gave
125.8 ps. A trial global route of the same tree with run 10's layer
adjustments gave 115.9 ps, so the adjustments are not the cause. Its
registers' arrivals fall into two groups (count per 10 ps bin at SS):

::

   bin 430  9762      bin 490   201
   bin 440 10416      bin 500   344
   bin 450  2542      bin 510   682
   bin 460    94      bin 520   705

The late group is the ``u_merge_list.entry_cp`` registers behind
``u_entry_gate``. On their clock path, the balancing cell
``clktrim_buf15505`` (HB1xp67) takes 105 to 121 ps on the guides:

::

    41.1  182.1 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_SL)
   105.4  287.5 ^ clktrim_buf15505/Y (HB1xp67_ASAP7_75t_R)
    27.8  315.3 ^ clkbuf_leaf_62_clk/Y (BUFx12_ASAP7_75t_SL)

The balancing took the same cell at 45 ps on the tree stage's estimate. The
weak delay cell's delay follows its input slew and load, which the guides
raise. The tree is now balanced with buffers only (commit "Tree balanced with
buffers only"), and run 12 measures it.

A detailed route of this tree would not have met the clock targets, and
hold repair against a 115 ps skew left -39.4 ps. Detailed routing was
therefore not started on run 11.

A second trial balanced the tree again on the guides of run 10, with the
same procedure and the guides' parasitics. It raised skew from 65.9 to 78.6 ps
and insertion from 500.1 to 545.3 ps, because each inserted cell changes the
guides it was timed on. That stage was taken out again.

Run 10's latest clk sinks on its guides were
``u_merge_list.g_next_edge_cu[3].record[224]`` (548.1 ps), the
``u_result_stream.g_queue`` index registers, ``u_subblock_vectors.vector``
and ``token`` registers, ``u_fetch_address`` read addresses and
``u_tile_align.read_token[13]`` (546.6 to 547.5 ps). Their clock passes the
west trunk (154 ps to the root's output), three tree levels, up to three
balancing buffers, a leaf, a clock gate copy and its own two levels. The
north pin shortens the trunk of every branch alike: the tree's top buffer
and root took 86.1 ps in run 12 against 154.4 ps in run 10, both on the
guides. The branches below the root are not shortened yet. The project's
check after run 12's tree stage gives 404.6 to 434.7 ps and 30.1 ps of skew
at SS (``make clock-skew SKEW_DB=build/r12/4_cts.odb``), against the budget
of about 70 ps of trunk and at most 320 ps below the root.

4. ECO Stage on Run 10's Route
==============================

The ECO stage was tried on a copy of run 10's routed database
(``build/ecot``), at 4 threads.

* With the guides kept, ``repair_timing`` stopped with RSZ-0074 on net
  ``_039778_`` (its guides reach one of its two pins). Clearing every net's
  guides and calling ``global_route`` routed nothing (total wire length
  0 um), since every net has wires. Setup is now repaired without
  rebuffering, by sizing, Vt swaps and pin swaps.
* ``repair_design`` on the extracted nets, and the first timing update after
  setup repair in the same session, crashed with signal 11 in
  ``LibertyPort::capacitance``. Setup repair now writes its database
  (``eco_setup.tcl``), and hold is repaired in a second session
  (``eco.tcl``). That session crashed the same way in one try at 4 threads
  and passed in three others (one at 4 threads, two at 1), so hold repair
  runs at one thread.
* Legalization after hold repair moved enough cells to touch 98,426 nets.
  With the cells that kept their footprint and place locked, 3,339 nets were
  left to route again.

================== ========== ============ ============
Figure             Route      After setup  After hold
================== ========== ============ ============
Setup WNS (ps)     -204.6     -14.7        -28.7
Setup TNS (ns)     -25.7      -0.01
Hold WNS (ps)      -31.8      -31.8        -4.8
Cells changed                 755 resized  1,544 added
================== ========== ============ ============

The setup figures come from the repair's own report in its session; read
again in the hold session on the same extraction, setup was -28.7 ps. Hold
repair left RSZ-0064 (not every hold check within its margin). The detailed
route then recomputed pin access (12.5 minutes, 8.8 GB), reported DRT-1231
on ``u_merge_list.g_next_edge_unit[2].record[21]`` and
``u_cost_store.g_row[62].row_value[0]``, whose nets it had not touched, and
stopped on it about 25 minutes into its first pass (``Error: eco.tcl, 98
DRT-1231``), at 22 GB. The stage has no routed result. The nets named by
DRT-1231 are to have their wires destroyed and the route run again.

5. Not Run
==========

Detailed routing, the ECO, the final stage, the project's checks on a routed
database and the sign-off run were not made on run 11. Run 11's repair at
global route was judged on the stage's estimate only.
