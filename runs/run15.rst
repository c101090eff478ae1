.. ============================================================================
.. run15.rst  Grid pitch, gate copies without trees, constant bits
.. ============================================================================

====================================================
Run 15: Grid Pitch, Gated Clocks and Constant Bits
====================================================

1. Changes
==========

Run 14's sign-off run (``run14.rst``, section 9) left four causes that need
a new run, since each sits at or before the tree stage. Run 15 tried the
following answers.

* The M8 and M9 straps go from a 10.8 um to a 5.4 um pitch, for the static
  drop on VDD (section 2).
* Clock gate copies take at most 64 registers within 20 um and drive them
  without a buffer tree, for the clock insertion and skew (section 3).
* The tree's balancing chains for registers on a mixed net are placed among
  those registers, for the clock slew at TT (section 4).
* ``merge_list`` wrote the constant bit 0 of its positions as a constant,
  and the ``[[retimed]]`` table of the sign-off configuration was removed,
  for the ``rtl`` check's error (section 5).

Each change was first tried on run 14's databases, in folders of their own.
Run 15 then rebuilt every stage to global routing from an empty folder
(``build/r15``, 8 threads, commit "Run 15 inputs" on a branch). Its tree was
worse for setup than run 14's, so it was not routed (section 6). The grid,
the chain placement and a synthesis that keeps every register are taken
into the flow for the next run. The gate copies stay in the flow as
settings whose defaults give run 14's tree, and the ``merge_list`` change
was withdrawn.

2. Static IR Drop
=================

Run 14's sign-off run gave 3.18% (22.2 mV) on VDD at (19.7, 81.3) um,
against 3%. The drop is highest west of x = 150 um, over and above the bank
row, where the eight SRAMs draw about 5.2 mW each (3.2 mW from the power
check and the 2 mW that the specification adds), 41.6 of the 58.1 mW.

The share of each layer was found with ``scripts/ir_layers.tcl``, which runs
the same static analysis on run 14's final database with the power check's
instance table and scales the resistance of chosen layers. Its unscaled run
gives the sign-off figure exactly. The results are given in the following
table.

=============================================== ============
Layers scaled                                   VDD drop
=============================================== ============
None                                            3.18%
M9 by 0.5                                       2.41%
M8, M9 and V8 by 0.5                            2.31%
M7 to M9 and V6 to V8 by 0.5                    2.22%
M7, V6 and V7 by 0.5                            3.02%
=============================================== ============

A first set of runs, without the 2 mW per SRAM, scaled groups of layers to
almost nothing, to rank them. It is given in the following table.

=============================================== ============
Layers scaled by 0.01, SRAMs without 2 mW       VDD drop
=============================================== ============
None                                            2.50%
M8, M9 and V7 to V9                             1.08%
M5 to M7, V5 and V6                             1.19%
M1, M2 and V1                                   1.83%
M3, M4 and V2 to V4                             2.20%
=============================================== ============

The M9 straps carry most of the drop, since they are fed only at their ends
on the north and south edges and run 207 um between them. M8 and M9 carry
power only, so their pitch is halved (1.6 um straps, 1.1 um apart), which
the table puts at about 2.3%. M7 also carries signals and gains little, so
it stays as it was.

3. Clock Insertion
==================

Run 14 routed 47.3 ps of skew and 426.5 to 473.8 ps of insertion at SS,
against under 35 and 400 ps. The balancing delays every leaf net to the
latest leaf net's mean, and before it the registers arrived between 249 and
476 ps. The latest were all gated. The builder treats each gate as a sink of
the main tree and builds a tree of its own below it, two to four buffer
levels deep even for a few registers. The record gates of ``merge_list``
clock 233 registers each, and their registers arrived up to 193 ps after
the gate's clock pin.

Four changes were tried on run 14's placement, each through the builder and
the slow-net split, before balancing. The figures are given in the
following table (the latest register, the latest leaf net's mean, which
becomes the balancing target, and the number of gates).

=============================================== ========= ========= ======
Tree                                            Latest    Target    Gates
                                                (ps)      (ps)
=============================================== ========= ========= ======
Run 14: copies of at most 400 registers, 25 um  466.8     466.6     361
Gates one level up the tree, where over 380 ps  500.4     500.3     361
Copies of at most 200 registers, 20 um          505.2     500.7     423
Copies of at most 120 registers, 15 um          419.1     418.8     486
Copies of at most 32 registers, 10 um, no tree  415.9     411.6     1,325
below (ICGx4)
Copies of at most 64 registers, 12 um, no tree  388.8     378.5     751
below (ICGx8DC)
=============================================== ========= ========= ======

Moving a gate up the tree put it on a long upper net and made it later.
Smaller copies helped, but the builder still put two or three levels below
each of them. Taking those levels out helped most: with copies of at most 64
registers, each copy is resized to ``ICGx8DC_ASAP7_75t_SL`` and drives its
registers itself, at 41 ps of clock slew at most at SS on the tree stage's
estimate. The builder's 3,919 buffers fell to 450, of which 3,469 were
below gates. With copies of 32, the main tree grew a level for the 1,325
gates, and the gates came later.

4. Clock Slew at TT
===================

All 12 pins over the 60 ps limit at TT in run 14 are ``tile_align`` capture
registers, and the worst, ``capture_bank[394]`` at 72.1 ps, sits on a net
driven by a ``BUFx2`` balancing cell 47 um away from its seven registers.
The balancing put the chain for the registers of a mixed net (one that
drives both tree cells and registers) at the tree cell, not at the
registers. The chain now sits at the registers' centroid, so the tree cell
drives the long wire and the ``BUFx2`` a short one.

5. The ``rtl`` Check
====================

The check stopped with this line on run 14:

::

   nothing behind [[retimed]] changed in the random cycles
   (u_motion_field.u_macro/addr_in[0], u_motion_field.u_macro/addr_in[1],
   u_above_line.u_macro/addr_in[1] and 165 more)

The ``[[retimed]]`` table named 16 registers with a constant next state and
no reset, which synthesis removes. What they feed (585 points, among them
the SRAM addresses) can move only once a CTU starts, and the sequencer
leaves its header state only when the sequence numbers of the two streams'
headers agree. Random inputs never bring that about. A random-stimulus
simulation of the RTL (six seeds of 20,000 cycles, outside the project)
started no CTU and moved none of the eight SRAMs' addresses after cycle 50,
at run 14's commit and at run 10's alike, so the RTL changes between them
are not the cause. With the stream data held at zero, five CTUs started.
Why run 10 passed is not known. It had 418 points resting on the random
cycles, against 168 now.

Bit 0 of every merge position is constant, because CU corners lie on even
units. Run 15 wrote that bit as a constant in ``merge_list`` and dropped
the table (``equiv_simple`` proved the new module equal to the old one, and
the bench and coverage passed, with ``bench_ctu_cycles`` 3,847). The check
then ran on run 15's placed netlist (``signoff run --only rtl,equiv``,
``-D final=3_place``). It failed, and no longer ended in an error:

::

   fail registers: 165 of 26891 registers' next states differ from the RTL
   note: 71 registers of the RTL have no partner: u_mode_decision.unit_last_row[0],
         u_tile_align.area[478], ...

The check's own reading of the RTL keeps registers with a constant next
state, whichever way the constant is written, and it keeps 56 tile
registers of ``tile_align`` that nothing reads (row 7 of the sample area,
since the row offset reaches at most 6), under the name ``area``. Synthesis
removed all 71. So the ``merge_list`` change was withdrawn, and synthesis
now keeps every register: ``flow/synth.tcl`` runs the steps of ``synth``
one by one, with a keep attribute on the registers, ``-keepdc`` on the
optimizations and ``wreduce`` kept off the registers. On a netlist made by
that synthesis from the original RTL, without floorplan or scan, the check
passed (7 of 7 items, 26,894 of 26,903 registers proved, no ``[[retimed]]``
table). It costs 1,878 cells (124,119 against 122,241) and 506 flip-flops,
of which 71 are the ones that the check asked for. Whether the kept
constant registers change the four-state simulation or gatesim was not yet
run.

6. Run 15
=========

Run 15 placed the new netlist (122,241 synthesized cells) at -79.8 ps of
setup, against run 14's -34.6 ps. The worst paths run from
``u_merge_list.left_avail`` through a select buffered over a long wire
(148 ps in one BUFx10) to ``s1_point``. Placement repair stopped at 20% of
the violating endpoints, as in run 14, which repaired all of them.

The tree stage ran twice on this placement. In the first (15a) the copies
had no span limit, so a copy could drive up to 64 registers over a wide
area. Clock slew reached 96 ps at SS on the estimate at a ``merge_list``
slot register, 24 ps of wire after its gate, and the skew ended at 58.8 ps.
The second (15b) added the 20 um span. The
figures are given in the following table.

======================= ============ ============ ============ ============
Figure                  Run 14       Run 15a      Run 15b      Run 15b
                        4_cts        4_cts        4_cts        5_0 guides
======================= ============ ============ ============ ============
Setup WNS (ps)          0.8          -96.8        -92.9        -122.9
Setup TNS (ns)          0.0          -49.1        -53.8        -64.7
Hold WNS (ps)           -17.9        -0.8         0.2          -11.2
clk skew (ps)           31.8         58.8         41.6         61.2
clk insertion (ps)      460.5        410.7        402.9        417.4
Gates driving their     0            706          1,626        1,626
registers
Cells                   143,340      139,104      141,462      141,462
======================= ============ ============ ============ ============

The insertion fell by 58 ps, as the trial on run 14's placement foresaw,
but setup did not hold. The worst paths of 15b end on the result queue
(``result_ready`` to ``u_result_stream.g_queue[1].data[50]``, -92.9 ps). The
input budget counts from a reference register that the late clock reaches
at 403.6 ps, and the early, derated clock reaches the queue register at
352 ps. The builder gives the ungated registers a tree of their own from
the root (``clk_regs``, in run 14 too), so the two clock paths share only
the top buffer and the 5% OCV derate is not given back. The same path also
took 464 ps inside the block. Run 15's placement had already missed by
-79.8 ps (TNS -25.3 ns) against run 14's -34.6 ps (TNS -0.64 ns), before any
tree, so the tree's own share of the loss cannot be told apart from the
placement's: from placement to tree, 15b went from -79.8 to -92.9 ps and
from -25.3 to -53.8 ns, where run 14 went from -34.6 to +0.8 ps. Timed
with the tree stage's wire model on the final tree database, the late
arrivals of 15b lie between 380 and 430 ps for the gated registers of clk
and between 390 and 410 ps for the ungated ones.

Global routing began at -122.9 ps with no overflow and was stopped in its
first repair round, since the tree, not the repair, was the cause. Run 15
was not routed.

The skew also grew from 41.6 ps at the tree to 61.2 ps on the guides. A
gate that drives its registers itself has one long unbuffered net, whose
delay moves with the wire model. Timed again with the kit's clock wire
estimate instead of the tree stage's M5 values, run 15b's gated registers
spread from 420 to 530 ps and the ungated ones from 440 to 490 ps.

The next trial of these gates should run on a placement that meets run
14's figure. CI's placement of the current flow, with the synthesis that
keeps every register and the original ``merge_list``, gave -40.6 ps
(commit "Pending and README: the ECO stage's state on run 14"). Until then
the defaults
(``CLOCK_GATE_REGISTERS`` 400, ``CLOCK_GATE_GAP_UM`` 25, no span, no gate
driving its registers) give run 14's tree.

7. Not Done
===========

* No run has routed the 5.4 um grid. Its drop is the analysis's estimate
  (about 2.3%), and its DRC has not been run.
* The synthesis that keeps every register has been through the ``rtl`` and
  ``equiv`` checks only, on an unplaced netlist.
* The chain placement of section 4 ran in both trees of run 15, but no run
  with it has been routed, so the TT slew is not yet measured.
