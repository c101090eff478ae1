.. ============================================================================
.. run9.rst  First routed pass of the full-size netlist
.. ============================================================================

===============================
Run 9: First Routed Pass
===============================

1. Changes
==========

Run 9 was made from commit "Final stage takes its source database from
FINAL_SOURCE", whose RTL is that of commit "Port-driven enables as data
enables". Against run 5 it changes three things, each taken from run 5's
reports:

* The registers whose clock gates were enabled from ``motion_valid``,
  ``pixel_valid`` and ``result_ready`` take the enable as data. A gate is
  clocked one gate latency before its registers, so an enable formed from a
  port missed setup by up to 177 ps.
* ``scan_en`` is buffered at the tree stage with its case analysis lifted.
  It had reached 26,731 pins as one net, because repair leaves an input under
  case analysis alone.
* Fill cells come in all three Vt flavours.

Synthesis, floorplan, placement and the tree were run by ``make route`` at 8
threads, and global routing at 8 threads.

2. Stages
=========

The stage summaries are compared below.

================== ========== ========== ============
Figure             3_place    4_cts      5_1 global
================== ========== ========== ============
Setup WNS (ps)     -19.3      -41.6      -206.4
Setup TNS (ns)     -0.03      -4.0       -56.5
Hold WNS (ps)      -8.0       -17.4      -60.3
Cells              118,975    138,924    138,924
Cell area (um2)    18,473     21,257     21,257
Utilization        45.6%      50.0%      50.0%
SLVT share         13.1%      11.7%      11.7%
RVT share          58.0%      61.0%      61.0%
clk skew (ps)                 134.4
clk insertion (ps)            551.1
================== ========== ========== ============

Synthesis gave 121,131 cells (113,781 without buffers and ties) and 306
clock gates. The tree stage inserted 4,424 hold buffers, against 15,859 in
run 5, and left 1,200 setup endpoints. Global routing ended with no overflow
on 19.8% of the derated resources and 1,229,679 um of wire. Its setup figure
comes from wire estimates on the guides and is not comparable with the
extracted one.

3. Detailed Routing
===================

The first detailed route ran at 8 threads and was killed by the kernel at
47 GB, near the end of its first pass, after 35 minutes. The router's memory
rose and fell between 10 and 38 GB in steps of each tenth of the pass, so the
workers' regions, not the thread count, set the peak. The stage was split in
two, so that detailed routing starts from the saved global route, and was run
again at 4 threads. Its first pass took 73 minutes and ended with 43,583
violations, at a peak of 43.8 GB, which the machine held only with swap
space added for the run. The second pass took 94 minutes and left 6,517
violations. The third pass had reached 5,605 violations at 40% when the
run was stopped with the machine's session, so run 9 has no routed database;
its global route was routed again as run 10's netlist instead. Most of
what is left lies on M2 and M3, end-of-line keep-out and spacing first:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       18    111      0    816      0    163      0     38
   Recheck             13    815      0    643      0     77      0      0
   Short                0    185      1    149      1    153      3     22
   eolKeepOut           0   1788      0    258      0    406      0     57

::

   [INFO DRT-0199]   Number of violations = 43583.
   [INFO DRT-0267] cpu time = 04:48:19, elapsed time = 01:12:57, memory = 5367.66 (MB), peak = 43837.08 (MB)

4. Timing
=========

After the tree the worst setup paths end on the slot clock gates of
``merge_list`` (-41.6 ps), whose enables come from the slot registers, and
on the result queue, where ``result_ready`` selects the next entry for 136
flops (-35.1 ps).

::

   Startpoint: result_ready (input port clocked by clk)
   Endpoint: u_result_stream.g_queue[1].data[97]$_DFFE_PP_
                      355.0  904.1 v input external delay
                            1371.4   data arrival time
                            1337.0   data required time
                             -34.4   slack (VIOLATED)

5. Clock Tree
=============

On ``clk`` the arrivals at SS range from 472 to 607 ps over 25,434 sinks. The
builder balances the 245 gated branches against the free registers by delay
buffers: the free registers and the SRAM buffers sit behind a chain of eight
(``delaybuf_108_clk`` to ``delaybuf_115_clk`` in the path report), and the
deepest gate, ``u_merge_list.u_left_gate``, clocks 3,192 registers through six
levels. About 100 ps is spent between the ``clk`` pin and the root buffer.
Within each branch the sinks lie within 15 ps of each other, so the skew is
the builder's balancing error between branches.

A trial of the tree stage on this placement, with gates split at 400
registers, clock gates and tree buffers in SLVT, the builder's delay chains
removed and the branches balanced by inserted buffers afterwards, gave 35.0 ps
of skew and 499 ps of insertion before repair. It is not in the flow yet,
because its 2,277 delay buffers raise clock power and the cloned gates have
not been through the equivalence check.

6. Not Done
===========

The detailed route was stopped in its third pass, so run 9 has no ECO, fill,
GDS, project checks on a routed database or whole sign-off run. Run 10 made
them from the next netlist on the declared outline. Setup and hold after the tree are not met, and the tree misses
its skew and insertion targets by 99 and 151 ps.
