.. ============================================================================
.. run3_place.rst  Placement at CAND_SLOTS = 4
.. ============================================================================

============================
Run 3: Placement at 4 Slots
============================

1. Result
=========

The netlist of CAND_SLOTS = 4 (106,249 cells) was placed with ``make place``
at 8 threads on the 66,000 um2 trial die. Repair took the worst slack from
-420 ps after global placement to -318 ps, with 1,684 endpoints still failing.

::

   stage              3_place
   wns_ps             -318.1
   tns_ps             -244454.5
   hold_wns_ps        -8.1
   cells              115748
   utilization_pct    44.4

2. Diagnosis
============

Failing endpoints were counted by unit from ``report_checks -format end`` on
the placed database with placement parasitics. The table below gives the
count and worst slack of each.

===================== ========= ===========
Unit                  Endpoints Worst (ps)
===================== ========= ===========
merge_list            889       -318
affine_fit            350       -289
mode_decision         123       -286
subblock_vectors      128       -267
above_line SRAM pins  8         -253
cost_store            44        -175
motion_ready port     1         -111
motion_field SRAM     5         -107
sad_tree              13        -95
ctu_sequencer         7         -92
result_stream         135       -72
tile_align            22        -60
===================== ========= ===========

The worst path runs from the list-build entry register of ``merge_list``
through the neighbour selection, a 5-bit compare and a chain of MAJ cells
into the first stage of the candidate derivation (1,157 ps against 839 ps
required). The SRAM address paths also start in ``merge_list``. The failures
are spread over ten units, so the flow cannot close them and each unit gets
pipelined where its worst paths show long logic.

3. Not Checked
==============

Hold was judged only with ideal clocks at the slow corner. The floorplan
check was not run on this database.
