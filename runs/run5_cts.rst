.. ============================================================================
.. run5_cts.rst  Clock trees of the pipelined netlist
.. ============================================================================

=========================================
Run 5: Clock Trees of the Run 4 Placement
=========================================

1. Result
=========

``make cts`` built the trees for ``clk`` and ``hclk`` on run 4's placement,
with the SRAM clock pins taken off the tree and hung on buffers twinned from
the nearest register leaf, clock wires estimated on M5, and setup and hold
repaired with the SS and FF libraries loaded. The stage took 14 minutes.

::

   stage              4_cts
   wns_ps             -177.4
   tns_ps             -5804.2
   hold_wns_ps        -33.7
   cells              137376
   clk_insertion_ps   553.9
   clk_skew_ps        179.0
   hclk_insertion_ps  250.7
   hclk_skew_ps       38.9

Hold repair inserted 15,859 buffers. Utilization rose from 45.4% to 49.3%.

2. Diagnosis
============

The ``clk`` tree misses both of its targets, 35 ps of skew and 400 ps of
insertion. OpenSTA's latency report with OCV gives 393 ps to 630 ps at the
register clock pins (237 ps of skew, rise to rise). The earliest sinks sit
behind the tree's first levels, the latest behind clock gates and the SRAM
twins. The builder balances the 315 gated branches against the free ones only
coarsely.

The worst setup paths all end on clock gate enables:

===================================================== ==========
Path                                                  Slack (ps)
===================================================== ==========
``result_ready`` to a result queue gate               -177.4
``motion_valid`` to the motion beat gate              -119.0
``merge_list`` next slot to its slot gate             -67.4
===================================================== ==========

A clock gate takes its clock from an early level of the tree, so its enable
must arrive one gate latency earlier than a register's data. Enables formed
from input ports, which already spend their port budget, cannot meet that.

3. Next
=======

Enables from ports are to be registered before they reach a gate, or the
gates moved down the tree; the tree is to be built with the gates' branches
balanced, or an own trunk.

Global routing of this database was started from ``make route`` and was
still removing overflow after 20 minutes. Its log shows ``scan_en`` as one
unbuffered net of 26,731 terminals (GRT-0281): the repair steps leave an input
under case analysis alone, so ``scan_en`` needs a buffer tree of its own
(``insert_buffer``) before the clock tree.
