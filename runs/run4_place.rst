.. ============================================================================
.. run4_place.rst  Placement of the pipelined RTL
.. ============================================================================

=========================================
Run 4: Pipelined RTL, Synthesis by Module
=========================================

1. Cause
========

Run 3 failed by 318 ps with 1,684 endpoints spread over ten units. Two causes
were found. The first is long logic in the RTL. The second is in synthesis:
ABC relaxes every path up to the longest one that it sees, so on the flat
design the units with short logic were mapped into ripple chains as slow as
the slowest unit. One ``subblock_vectors`` path met with 339 ps to spare when
that unit was mapped alone and missed by 267 ps in the flat run.

2. Fix
======

The units were pipelined where their worst paths showed long logic:

* ``merge_list``: neighbour positions and classes registered after the build
  start, the inherited-candidate pipeline lengthened from four to six steps
  with the multiplier's carry-save rows registered, split three-operand sums
  in the corner step, and registered line-read addresses.
* ``affine_fit``: accumulators kept in carry-save form and resolved at the
  snapshot, the multiplier's rows registered.
* ``mode_decision``: the addend registered already shifted.
* ``cost_store``, ``sad_tree``, ``tile_align``, ``ctu_sequencer`` and
  ``motion_ingest``: shorter compare and select logic and registered fanout
  copies.

Synthesis now maps each module in an ABC call of its own and flattens after
mapping. A constant at a module's port then stays as a tie cell, and the
stage check leaves out pins whose every arc a constant disables (97 pins in
this run).

3. Result
=========

=================== ========== ==========
Figure              Run 3      Run 4
=================== ========== ==========
Setup WNS (ps)      -318.1     -6.9
Setup TNS (ps)      -244,455   -9.8
Hold WNS (ps)       -8.1       -8.5
Cells               115,748    117,716
Cell area (um2)     17,697     18,338
Utilization         44.4%      45.4%
SLVT share (count)  8.6%       13.0%
bench_ctu_cycles    3,576      3,847
=================== ========== ==========

::

   Startpoint: u_merge_list.left_affine[0]$_DFF_P_
   Endpoint: u_merge_list.s1_point[160]$_DFF_P_
                                 -6.9   slack (VIOLATED)

The five worst paths are in stage 1 of the inherited-candidate pipeline of
``merge_list`` (left record select into the control points) and its
multiplier rows. Placed timing is within the 44 ps allowed at this stage.

4. Not Checked
==============

Hold is judged with ideal clocks at the slow corner only. The clock tree and
routing have not been run on this netlist.
