.. ============================================================================
.. run10.rst  First routed full-size pass at the declared outline
.. ============================================================================

=============================================
Run 10: Routed Pass at the Declared Outline
=============================================

1. Changes
==========

Run 10 takes the netlist of commit "Synthesis keeps state encodings; ports
buffered at placement" (the frozen RTL) to GDS on the declared outline,
311.04 x 207.36 um. Against run 9 it changes:

* Synthesis keeps the state encodings (``-nofsm``), and every port is
  buffered at placement.
* The outline of commit "Outline for 54% routed utilization".
* The tree stage of commit "Balanced clock tree": clock gates copied at 400
  registers or a 25 um gap, SLVT gates and tree buffers, the builder's delay
  chains taken out and the tree balanced on the stage's own timing. The
  database was made by a ``cts.tcl`` whose two comments were reworded before
  the commit; the commands are the same.
* Detailed routing at 8 threads, stopped after the sixth pass at the latest
  (commit "Detailed route stops after its sixth pass, at 8 threads with
  swap").

Synthesis, floorplan, placement and the tree were run at 4 threads, global
routing at 4 and detailed routing at 8, all with ``BUILD=build/next``. The
final stage took its database from the route (``FINAL_SOURCE=5_route``),
without the ECO stage.

2. Stages
=========

Figures are those of the stage summaries in ``build/next/reports``. Setup and
hold are at SS and FF with the flow's SDC; the routed figures come from the
router's own extraction.

================== ========== ========== ============ ==========
Figure             3_place    4_cts      5_1 global   5_route
================== ========== ========== ============ ==========
Setup WNS (ps)     -8.4       -32.0      -161.0       -204.6
Setup TNS (ns)     -0.01      -5.7       -28.7        -25.7
Hold WNS (ps)      8.7        5.8        -31.5        -31.8
Cells              121,462    142,041    142,041      142,041
Cell area (um2)    18,686     21,348     21,348       21,348
Utilization        47.0%      51.2%      51.2%        51.2%
SLVT share         11.7%      14.1%      14.1%        14.1%
RVT share          58.8%      60.7%      60.7%        60.7%
clk skew (ps)                 26.9                    85.1
clk insertion (ps)            478.2                   434.3
hclk skew (ps)                39.3                    38.5
================== ========== ========== ============ ==========

Global routing ended with no overflow on 20.0% of the derated resources and
1,214,476 um of wire, in 4 minutes at 3.6 GB.

3. Detailed Routing
===================

The router ran at 8 threads with swap space beside the 47 GB of memory. It
reached no violation in its sixth pass, after 2 h 42 min, at a peak of
44.0 GB (43.8 GB at 4 threads in run 9), so the peak does not follow the
thread count:

===== ============ ==========
Pass  Violations   Time
===== ============ ==========
1     45,069       41.8 min
2     6,334        55.0 min
3     not kept     about 33 min
4     207          20.8 min
5     5            1.8 min
6     0            3.4 min
===== ============ ==========

The log of the stage was overwritten by a later ``make eco`` that started the
routing stage again (``ROUTE_THREADS`` is one of its settings) and was stopped
at once. The figures above were read from the log while the stage ran; the
count after the third pass was not. The routed database and its extraction
were not touched. No antenna violation was found (ASAP7 has no antenna
rules).

4. Timing
=========

The worst setup paths end on the slot clock gates of ``merge_list``
(-204.6 ps), whose enables are formed from ``entry_cp`` through 12 levels of
logic. The launching register sits below two gates (``u_entry_gate`` and its
own tree) and is clocked at 514 ps, while the slot gate is clocked at 333 ps,
before its own tree: the check loses 180 ps to the tree before any logic.
The next group ends on ``subblock_vectors.select_cp*`` from
``ctu_sequencer.token_slot`` (-182.5 ps).

Between the tree and the route, setup fell from -32.0 to -204.6 ps. The
flow repairs nothing after the tree. A trial repair on run 10's global route
(``repair_design``, ``repair_timing`` for setup and hold, detailed placement
and an incremental global route, 2 threads) took the estimate from -161.0 to
-50.1 ps, TNS from -28.7 to -3.0 ns, with hold at -9.0 ps. That repair is
the next pass's global routing stage.

5. Clock Tree
=============

On the routed database at SS, with the router's extraction, the project's
check gives:

::

   clock   sinks  srams  insertion_min  insertion_max       skew  early_min
   clk     25420      8       412.1 ps       497.2 ps    85.1 ps   357.4 ps
   FAIL clk: skew 85.1 ps, limit under 35 ps
   FAIL clk: insertion 497.2 ps, limit under 400 ps
   hclk      989      0       180.6 ps       219.1 ps    38.5 ps   156.7 ps

The tree was balanced on the stage's wire estimate, which takes clock wires
at 51 ohm/um; the router put them on M4 to M7 (12 to 20 ohm/um). The branches
came out of balance by 58 ps more than the estimate showed. The trunk from
the ``clk`` pin on the west edge (y = 164.7 um) to the root takes about
150 ps at the estimate.

6. Project Checks on the Routed Database
========================================

=========================== ======================================== ========
Check                       Figure                                   Result
=========================== ======================================== ========
``make vt-share-exit``      SLVT 14.1% of cells (13.0% of area),      pass
                            RVT 60.7% (37.9% of area); utilization
                            51.2% with taps and macros
``make clock-skew``         clk 85.1 ps, 412.1 to 497.2 ps            fail
``make check-floorplan``    keep-out, pin sides, macro orientation,   pass
                            layers; 16 chains of 1,694 to 1,695 and
                            989 flops
``make scan-shift``         16 chains, 0 of 512 pattern bits wrong    pass
``make xcheck``             3,712 clk samples, no unknown output      pass
=========================== ======================================== ========

Each was run with ``BUILD=build/next`` and ``FLOORPLAN_STAGE=6_final``,
``CELLS_DB``, ``SKEW_DB`` (with ``SKEW_SPEF`` of the route) or ``SCAN_DB``
naming ``6_final.odb``. The floorplan check first stopped on the routed
wires, and was mended in commit "Floorplan check reads a routed database".

7. Sign-off
===========

The whole run (``signoff run signoff/ame.toml -D build=build/next -j 6
--record``, both modes, SS, TT and FF, with the sign-off command's own
extraction) was made at commit "Routing and drc rows out" and took 71
minutes. Its verdict was SIGNOFF FAIL: 24 checks passed, ``clocks`` and
``electrical`` failed without a pending row, ``mutants`` and ``slack`` failed
under theirs. Rows for all four now stand in ``signoff/pending``. The
excerpt is ``run10/signoff.txt``.

=============== ======== ==================================================
Check           Result   Figure
=============== ======== ==================================================
lock            pass     limits equal to the specification's
design, bench,  pass     12 runs, 3,847 cycles a CTU, 90% lines and
coverage                 branches
mutants         open     25 of 30 (bar 26)
size, structure pass     122,122 cells at synthesis
equiv, rtl      pass     418 of 80,974 compare points of rtl rest on
                         20,000 random cycles (the SRAM address pins)
crossings       pass     mode shift not searched
gatesim         pass     24 of 24 runs on the final netlist
placement,      pass
macros, grid
drc             pass     135 of 672 windows; 77,063 markers in 18 rules
                         that stock blocks break too, not judged
lvs             pass     SRAMs as black boxes by their LEF pins
routing         pass     the router's checker afresh, opens and shorts
antenna         n/a      the kit has no antenna rules
power           pass     57.0 mW
ir              pass     2.98% on VDD, 2.58% on VSS, fed on the M9 pins
parasitics,     pass
corners
slack           open     func setup -204.6 ps at SS (824 endpoints), hold
                         -31.8 ps at FF (279); shift -4.98 ns, rst_n to
                         result_valid
clocks          fail     port register skew 51.2 ps (limit 44.5), clock
                         slew 74.1 ps at TT (limit 60) on 28 pins
electrical      fail     355 pins over 320 ps slew at SS (worst 527.6 ps),
                         one pin 0.1 fF over its capacitance limit
sdc,            pass
constrained,
exceptions
goals           pass     bench_ctu_cycles 3,847 (at most 5,514)
record          n/a      14 figures written to ``runs/signoff.csv``
=============== ======== ==================================================

The shift-mode miss is a constraint fault: ``common.sdc`` bounds every path
from ``rst_n`` by 889 ps, which in test mode, where the reset bypass takes
``rst_n`` to the reset flops and the reset-gated outputs, leaves no room for
the 5 ns output delay of the 10 ns shift clock. The bound and its hold cut
belong in ``func.sdc``. The change was not made in this pass, since no run
could judge it before the session ended.

The ECO stage (``make eco``, 4 threads) stopped two minutes in, in its setup
repair, with RSZ-0074 ("Failed to build tree from global routes ... found
route to 1 pins, expected 2") on a net of ``merge_list``: the routed
database's guides do not reach every pin of some nets. It has no result.

8. Next Pass
============

* Repair on the global route, as tried above.
* The tree balanced against wire figures of the layers it is routed on, and
  a trunk from the ``clk`` pin on the upper layers.
* The ECO stage on the routed database, with guides made again before the
  repair.
* The ``rst_n`` bound moved from ``common.sdc`` to ``func.sdc``.
* Slew and capacitance repair after the route.
