.. ============================================================================
.. run20.rst  Fourth layout of the RTL with its four mends
.. ============================================================================

===========================================
Run 20: Main's RTL Routed to a Clean Finish
===========================================

1. Purpose
==========

Run 20 lays out main's RTL once more from an empty build folder
(``build/r20``), from main at commit 383352f. Its RTL, constraints and
every stage up to the global route equal run 19's. The detailed route may
now go on to its twentieth pass (``ROUTE_END_ITERATION``), since run 19's
route ended after its seventh with one marker, and the ECO stage's route
that the marker called for never ended. The router stops at the first
pass that ends clean. A driver outside the repository makes the stages in
turn at 8 threads (the detailed route at 14), then both sign-off runs side
by side (``make signoff`` and ``make signoff-leakage``, each with
``SIGNOFF_JOBS=6``), the views from the leakage ECO's database and the
pictures.

2. Stages to the Global Route
=============================

Every stage up to the global route gave run 19's figures exactly, so the
flow repeats itself on this machine at the pinned thread counts. The stage
figures of the flow's own timing (SS for setup, FF for hold) are given in
the following table. Times are wall-clock, from each stage's report.

=================== ========= ========= ========= ========== ============================
Stage               WNS (ps)  TNS (ns)  Hold (ps) Cells      Other
=================== ========= ========= ========= ========== ============================
3_place             -10.4     -0.016    +8.7      126,573    48.3% utilization, 31 min
4_cts               -12.0     -0.320    -17.6     147,802    clk skew 29.1 ps, 27 min
5_1_global_route    -16.8     -0.197    +9.7      148,712    no overflow, clk skew
                                                             72.4 ps on the guides, 26 min
=================== ========= ========= ========= ========== ============================

Synthesis began at 14:31 and the global route ended at 16:01 (1 h 30 min).

3. Detailed Route
=================

The detailed route started at 16:01 with 14 router threads. Its passes are
given in the following table (router's log), with run 19's counts beside
them.

===== ============ ========== ============
Pass  Violations   Time       Run 19
===== ============ ========== ============
0     44,553       35.7 min   45,126
1     5,439        50.1 min   5,771
2     3,654        34.3 min   3,775
3     103          15.1 min   119
4     4            1.9 min    3
5     0            0.1 min    1
===== ============ ========== ============

The route ended clean after its sixth pass, in 2 h 17 min at a peak of
45.9 GB. From its first pass on, its counts differ from run 19's, though
its global route database is the same, so the router does not repeat
itself exactly at 14 threads. The second pass took 50 min, against 42 min
on run 19, while the global route trials of section N ran beside it. The
wire is 1,012,894 um, most of it on M3 (290,592 um) and M4 (277,104 um).


4. ECO Stage and Final Stage
============================

The ECO stage started at 18:28. The routed database read with its
parasitics gave -57.3 ps of setup (TNS -0.536 ns) and -6.5 ps of hold. The
project's Vt swaps made 70 setup swaps, 58 faster capture registers, 720
hold swaps and 3 slew swaps, and took one setup swap back, which ended at
+0.4 ps of setup (TNS 0) and +3.0 ps of hold. Sizing found no setup
violation and hold needed no buffer, so no net changed. The route had left
no marker, so the stage's detailed route was skipped, as its log says:

.. code-block:: text

   eco_route: 0 pins freed from earlier tries; 0 nets lose their wires:
   eco_route: no net to route again and no marker left, the detailed route is skipped

The stage ended at 18:48, after 20 min, at +1.0 ps of setup and +1.4 ps of
hold on its extracted database, with no DRC marker and no antenna net.
Four ``scan_en`` pins of ``u_cost_store`` row clock gates stay at 326.7 ps
against the 320 ps slew limit on the stage's own timing with ``scan_en``
free. The slew swap found no faster driver to keep, and both sign-off
modes hold ``scan_en`` by case analysis.

The final stage (2 min) placed 832,180 fill cells, and its figures are
+0.4 ps of setup and +3.0 ps of hold, 148,712 cells and 52.9% utilization,
LVT 24.6%, RVT 59.2% and SLVT 16.2% of cells. The clk tree on the route
has a mean insertion of 420.8 ps and 91.8 ps of skew (hclk 195.5 ps and
27.1 ps).


5. Sign-off
===========

``make signoff BUILD=build/r20 THREADS=8 SIGNOFF_JOBS=6`` started at 18:56
on the final database, and ``make signoff-leakage BUILD=build/r20 THREADS=8
SIGNOFF_JOBS=6`` beside it, which made the leakage ECO (28 min) and then its
own sign-off run. The verdict and the failures are quoted below, and the
excerpts are ``run20/signoff.txt``, ``run20/checks.txt`` and
``run20/signoff_leakage.txt``.

.. code-block:: text

   SIGNOFF FAIL ame (not signed off): 24 passed; failed: rtl, clocks, electrical;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clk: skew 91.8 ps, limit under 35 ps
   FAIL clk: insertion 485.8 ps, limit under 400 ps
   FAIL utilization: 52.85% at 6_final, expected 53.0 to 55.0%
   make signoff: failed: signoff check-floorplan clock-skew

``make signoff`` ended at 20:31, after 1 h 35 min, with the workload's
power at 59.22 mW at TT. ``make signoff-leakage`` had passed 19 checks,
failed ``rtl`` and ``electrical`` on the same registers and pins, and left
``mutants`` open, when the work had to land. Its last six checks
(``macros`` to ``routing``) and the leakage ECO's Vt share and slew guard
checks had not run, so that run has no verdict and was stopped.

The ``rtl`` failure is traced in section 7. The ``clocks`` failure is the
clock slew at TT at 49 of 27,253 register clock pins, up to 108.2 ps
against 60 ps, the worst at ``u_tile_align.capture_bank[505]``, below the
clk nets that section 6 finds detoured. The ``electrical`` failure is
four ``scan_en`` pins of ``u_cost_store`` row clock gates at the far end of
``net16097``, which a ``BUFx24`` drives with 83 loads and 105.7 fF. The
flow's ECO stage saw the same four pins over the limit (326.7 ps), and its
slew swap found no faster driver. It is review row DR-32 and is not
mended.

Sign-off's worst setup is +0.4 ps at SS in func mode, on the
``result_ready`` input to ``u_result_stream.g_queue[0].data[31]``, and
+694.8 ps in shift. Its worst hold is +3.0 ps at FF in both modes. The
static drop is 1.88% on VDD and 1.99% on VSS. Of the project's checks, scan
shift (16 chains, 0 of 512 pattern bits wrong in each), the four-state
simulation and the Vt shares passed, and the clock skew (91.8 ps, insertion
394.0 to 485.8 ps at SS) and the utilization (52.85%) failed.

The leakage ECO swapped 17,907 of 28,601 candidates to RVT and took back
8,596. It took leakage at SS from 4.71 to 4.11 mW and at TT from 1.54 to
1.44 mW, and left setup at +0.1 ps and hold at +3.0 ps on its own timing.
The views were written from its database into ``build/r20/views``.


6. The clk Tree on the Guides
=============================

The clk tree's spread was traced on run 20's tree stage and global route
databases, read only, with the dumps of ``eco/clock_trial/tree_dump.tcl``
and sessions of the router on ``4_cts.odb``. Each figure below is at SS.

The spread is complete after the stage's first route. The first route,
both repair rounds and the stage's end all give 453.7 ps of mean insertion
and 72.4 ps of skew, the two clock detour reports are identical, and no pin
of the 38,377 on clock nets moves between ``4_cts.odb`` and
``5_1_global_route.odb``. The repair rounds leave the clock nets alone.

Six clock nets take 10 to 22 ps more wire delay on the guides than on the
tree stage's estimate, three of them on the latest sink's path. Each joins
pins in the macro row's channels with pins on the far side of a macro,
mostly east of ``u_motion_field``. Their guides detour over the macro and
back. The nets of the latest path are given in the following table.

================================================ ===== ========= ======= ==================
Net                                              Loads Steiner   Guides  Wire delay, tree /
                                                       (um)      (um)    guides / alone (ps)
================================================ ===== ========= ======= ==================
``clknet_3_1_0_clk``                             9     267       258     33.7 / 50.7 / 34.4
``clknet_leaf_74_clk``                           4     91        147     6.7 / 16.9 / 6.6
``clknet_1_1__leaf_u_tile_align.``               11    63        121     5.2 / 21.3 / 4.6
``transfer_clk_copy2``
================================================ ===== ========= ======= ==================

``clknet_3_1_0_clk`` keeps its length but reaches the load on the latest
path through 2,352 ohm against 1,464 ohm on the Steiner tree. Routed with
the clock nets alone, the same nets keep their Steiner length and their
tree stage delay within 1.8 ps, and the skew is 37.4 ps. About 35 ps of
the 43 ps that the guides add to the skew therefore comes from the
congestion of the full route.

The rest comes from the layers. ``set_routing_layers -clock M4-M7`` holds
only for clock nets without register clock pins, so the leaf nets are
routed as signal nets, 29% on M2, 47% on M3 and 22% on M4, at an average
of 35.3 ohm/um where the tree stage's estimate takes 32.3 ohm/um. This is
why run 19's trial with clock layers M5 to M7 changed little. Pin access
stubs and vias carry about a fifth of the wire delay in both estimates and
are not a separate cause.

Three trials were made on ``4_cts.odb``, and are given in the following
table.

=============================================== =============== ========= ==================
Trial                                           Sinks (ps)      Skew (ps) Note
=============================================== =============== ========= ==================
Stage's first route, as in the flow             430.1 to 502.5  72.4      1,249,731 um
Clock nets routed alone                         432.9 to 470.4  37.4      a bound only
``global_route -resistance_aware``              401.5 to 449.1  47.6      no overflow,
                                                                          1,246,322 um
The same, then one balance pass on the guides   419.7 to 476.6  56.9      514 delay cells
=============================================== =============== ========= ==================

With ``-resistance_aware`` the router puts 88% of the non-leaf clock wire
and 52% of the leaf clock wire on M6 and M7, and the six detours go. Its
first route took 6.2 to 6.6 min at 4 threads against 2.6 min. The clock
wire is then faster than the tree stage's M5 estimate, and unevenly so,
which leaves 47.6 ps. A balance pass on the guides made it worse, since
the cells it adds are slower on the guides than the pass assumes. Routing
the clock nets first and the signal nets incrementally stopped the router
with a segmentation fault, so it was not judged.

The sessions behind these figures (the stage's first route made again,
the clock nets routed alone, guide lengths by layer, path resistances) ran
from scripts outside the repository, which were not committed.

The option was then tried in the whole global route stage, from run 20's
``4_cts.odb`` in a folder of its own (``build/t23``), with the flow's
``global_route.tcl`` as commit eab3d89 has it (``-resistance_aware`` on the
first route and on both incremental routes). Trial t24 (``build/t24``)
made the tree stage again from run 20's placement with the balance timed
on the router's layers, and then the same global route. Its change to
``flow/cts.tcl``, which is not in the repository, was the following:

.. code-block:: tcl

   set_wire_rc -clock -layers {M6 M7}
   set_wire_rc -signal -layer M5
   balance_clock_tree clk 4 {BUFx4_ASAP7_75t_R 45 BUFx2_ASAP7_75t_R 37 BUFx2_ASAP7_75t_SL 22}
   set_parasitics
   set_wire_rc -clock -layer M5

Both ran beside run 20's detailed route at the lowest priority. The second was stopped during its
first repair round, since it left the skew where the first had, and its
memory slowed the route's second pass. The figures are given in the
following table.

=============================== ============ ============ ============
Figure                          Run 20       Trial t23    Trial t24
=============================== ============ ============ ============
Setup WNS, first route          -58.0 ps     -54.0 ps     -56.4 ps
Setup TNS, first route          -19.59 ns    -4.60 ns     -6.54 ns
Hold WNS, first route           -35.3 ps     -22.8 ps     -9.3 ps
clk insertion (mean)            453.7 ps     424.1 ps     406.5 ps
clk skew on the guides          72.4 ps      47.6 ps      47.7 ps
Setup WNS, stage end            -16.8 ps     +0.1 ps      not reached
Setup TNS, stage end            -0.197 ns    0            not reached
Hold WNS, stage end             +9.7 ps      +5.0 ps      not reached
Cells, stage end                148,712      148,850      not reached
Overflow                        0            0            0
Wire length                     1,249,731 um 1,246,322 um not read
Vias                            1,232,196    1,307,334    not read
=============================== ============ ============ ============

With the option, M2 to M5 carry less (M2 41.4% of its capacity against
43.9%, M3 31.9% against 34.2%) and M6 and M7 more (20.8% and 3.8% against
16.4% and 0.8%). The stage ends with setup and hold met on its own timing,
against -16.8 ps of setup on run 20. The guides' skew of 47.6 ps is still
over release 1.0's routed 44.5 ps, and whether the detailed route keeps it
is known only once t23 is routed. The balance on the router's layers ended its fourth pass at 374.4 to
418.8 ps on its own estimate, and did not lower the skew on the guides, so the spread that is left does not come from the estimate's
average resistance. Main takes the option (global route and ECO stage)
after run 20, and no layout of it has been routed yet.


7. The rtl Check and Synthesis
==============================

Sign-off's ``rtl`` check failed on run 20's final database (section 5),
with every other register of 27,262 matched:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 884 s
         fail registers: 2 of 27262 registers' next states differ from the RTL:
         u_mode_decision.fallback[0], u_mode_decision.fallback[1]
         note: every difference comes through those registers: rebuild if the RTL
         changed; if synthesis moved or recoded them, keep their names or list
         them in [[retimed]] (signoff help logic)

Of the 151 registers of the netlist without an RTL partner, eight had no
name (``_191863_`` to ``_191870_``), all in ``mode_decision`` on
``engine_clk``, and the fallback registers read them. The other 143 are
bits of struct-typed registers such as ``sum_token``. A session of the synthesis script up to ``memory_map`` showed the
cause. ``proc`` turns the case tables ``one_list_allowed`` and
``bi_allowed`` into six ROMs, and ``memory_dff`` merged the address
registers of two of them into their read ports:

.. code-block:: text

   Checking read port address `$auto$proc_rom.cc:155:do_switch$18'[0] in module
   `\mode_decision$ame.u_mode_decision': merged address FF to cell.

``memory_map`` then built each synchronous read port with data registers
of its own, so synthesis had moved those registers from the tables' inputs
to their outputs under new names. The RTL and the netlist do the same, as
``gatesim`` (24 of 24 runs on the final netlist) and the bench's fallback
cases show, but the check cannot pair the registers.

Synthesis now runs ``memory -nomap -nordff`` (commit a3ab22a), so no
register is merged into a read port. Synthesized again, the netlist has no
unnamed register, 27,245 flops against 27,253 and 126,664 cells against
126,998. Sign-off's ``rtl`` check alone on that netlist after the floorplan stage
(``signoff run signoff/ame.toml --only rtl -D build=build/t25 -D
final=2_floorplan``, 352 s) passed 7 of 7 items, with 11 of 82,264 compare
points resting on random cycles. That netlist has no scan, tree or repair
yet, so the check on a final database of it is still to be run. The change is in synthesis, so it needs a new layout,
and run 20's databases keep the moved registers.
