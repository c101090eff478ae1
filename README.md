# ame

ame is the affine merge reuse engine of an HEVC-to-VVC transcoder. For each
64x64 CTU it takes the decoded HEVC CU tree and motion, the source CTU and one
128x128 reference window per list, scores each CU's HEVC motion, a
least-squares affine fit and the normative VVC affine merge list, and sends one
decision per CU. It is built as a flat ASAP7 macro at 1.125 GHz with eight
SRAMs. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

The block is not signed off. The full-size design has been taken to a routed
GDS on the declared outline (run 10) and through the whole sign-off run in
both modes: SIGNOFF FAIL, with 24 checks passed, `slack`, `clocks` and
`electrical` failed on timing, clock and slew figures of a route with no
repair after the clock tree, and `mutants` at 25 of 30. Every failure is
listed in `signoff/pending`. Run 13 routed the later flow (422 violations
left, -101.0 ps of setup and 166.1 ps of clk skew extracted), but its ECO
route stopped on DRT-1231 in its third pass and it has no final database
(`runs/run13.rst`). Its violations, its overflow and its clock detours all
lay in the band between `u_control_points` and the keep-out. With cells
capped at 30% there, run 13's netlist ended global routing at -1.6 ps of
setup, +10.0 ps of hold and 43.0 ps of clk skew on the guides, against
-51.8 ps, -0.3 ps and 117.1 ps without the cap (run 13b). Run 14 rebuilds
every stage with the cap and with the duplicate compare of `merge_list`
moved a cycle ahead. It met setup after the tree (+0.8 ps, 31.8 ps of clk
skew). Its global routing stage first stopped on an internal error of the
incremental router (GRT-0228) in the setup repair's buffer removal, which
is now left out, and then ended at -7.8 ps of setup, +3.5 ps of hold and
41.3 ps of clk skew on the guides with no overflow (`runs/run14.rst`). Run
14 is not yet routed. Run 13b's first detailed routing pass left 44,747
violations against run 13's 52,733, on 5% less wire; the route was ended
there with the working period. No figure in this file comes from a `make
signoff` run yet.

![Final layout of run 10, cells by unit](doc/figures/ame_final.png)

The picture shows run 10's final database (`build/next/6_final.odb`) on the
die of 311.04 x 207.36 um, without wires or fill: standard cells coloured by
top-level unit, tree, repair and tap cells in grey, the eight SRAMs and the
keep-out square outlined. The bank row lies on the south edge and the
keep-out a third of the width in from the east edge. The placement of the
same run is `doc/figures/ame_place.png`. Both were drawn by `make pictures`
(`scripts/dump_layout.tcl`, `scripts/layout_picture.py`). The cells that
synthesis named without a unit (88,162 of 142,041) are given the unit of
their neighbours, which restored 98.9% of a sample whose names were hidden,
so the unit borders are close but not exact. In run 10 `clk` still entered
on the west edge.

## RTL Freeze and Outline

The RTL is frozen at commit "Port-driven enables as data enables; scan_en
buffered before the trees; route saves its global route; fill in every Vt".
Later commits change the testbench, the flow and the sign-off configuration,
with one exception that run 10's route path report called for: commit "Clock
gate enables from flops" gives every deep clock gate enable a register or a
shallow cone (the `merge_list` slot writes are registered one cycle, with
the pending entry in the duplicate compare, and the `subblock_vectors`
select is decoded a cycle ahead). Bench, coverage, equivalence and the rtl
check passed on it, and mutants stayed at 25 of 30. It placed at -1.8 ps
(run 12) against -8.4 ps (run 10). The placed slack at the slot gate enables
rose from 68 to 72 ps to 446 to 682 ps, with ideal clocks
(`scripts/gate_enables.tcl`, excerpts in `runs/rtl11/`).

A second exception, which run 13's routed path report called for, moves the
duplicate compare of `merge_list` a cycle ahead (commits "merge_list:
duplicate compare a cycle ahead" and "merge_list: duplicate compare split at
the control points", review row DR-16). The point equalities of the source
against what each slot and the pending register will hold are registered on
the entry clock and joined into `write_merge` in the next cycle. Bench,
coverage and the model tests pass on it with the same 3,847 cycles a CTU,
mutants stay at 25 of 30 with the same five survivors, and it costs 261
cells and 32 flops at synthesis. Equivalence and the rtl check read a final
netlist and have not yet run on it.

The outline is chosen from run 9, which placed and built its tree with
21,257 um2 of standard cells beside 10,344 um2 of macros on the trial die, at
50.0% utilization (detailed routing adds no cells). A growth factor of 1.08 is
applied to the cell area: 1.2% for port buffers and kept state encodings (a
placement of the next netlist against run 9's), 1.9% for the delay buffers of
a balanced clock tree (a trial of the tree stage), and 5% for repair on the
routed database. The die is then 311.04 x 207.36 um, 64,497 um2 at 1.5:1,
whose core of 62,276 um2 is filled to 53.8% by 22,957 um2 of cells, 213 um2
of taps and the macros. The keep-out square follows the die and is about
72 um on a side. `DIE_AREA` in `flow/config.mk` holds this outline (64,400
before snapping to the row and track grid). The specification's limits hold
the outline as a goal on `die_area_um2` (64,496 to 64,498).

## Targets and Measured Results

Figures come from run 10 (`runs/run10.rst`): the netlist of commit
"Synthesis keeps state encodings; ports buffered at placement" from the
frozen RTL, placed and given its tree at commit "Balanced clock tree", routed
at commit "Detailed route stops after its sixth pass", and judged by the whole
sign-off run at commit "Routing and drc rows out", whose figures are in
`runs/signoff.csv` and its excerpt in `runs/run10/signoff.txt`. Run 10 is
still the last whole sign-off run, since runs 11 and 12 stopped at global
route and run 13 has a routed database (commit "README: where run 13's
build lies") but no final one yet (`runs/run11.rst`, `runs/run12.rst`,
`runs/run13.rst`). Rows marked
"flow's figure" are the flow's own reports on run 13's routed database
(`build/r13/reports`, extracted, OpenSTA in the stage's session at SS and
FF), not sign-off's; they stand beside run 10's sign-off rows until a
sign-off run reads run 13. No figure here comes from a `make signoff` run
yet.

| Target | Required | Measured | Source |
|---|---|---|---|
| CTU interval | at most 5,514 cycles | 3,847 cycles | sign-off `goals`, run 10 |
| Bench, coverage, gate-level simulation | pass | 12 runs, 90% lines and branches, 24 of 24 on the final netlist | sign-off, run 10 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 20 of 20 | sign-off `mutants`, run 10 |
| Cells | about 50,000 | 122,122 at synthesis, 142,041 routed | sign-off `size`, run 10 |
| Equivalence, RTL to netlist | pass | pass (418 of 80,974 compare points by 20,000 random cycles) | sign-off `equiv`, `rtl`, run 10 |
| Setup WNS at SS | met | -204.6 ps (func, 824 endpoints); -4.98 ns in shift, from `rst_n` | sign-off `slack`, run 10 |
| Setup WNS at SS, flow's figure | met | -101.0 ps routed, -30.6 ps after the ECO's setup repair | `5_route_summary.txt`, `5_2_eco_setup_summary.txt`, run 13 |
| Hold WNS | met | -31.8 ps at FF (279 endpoints) | sign-off `slack`, run 10 |
| Hold WNS, flow's figure | met | -25.7 ps routed, before the ECO's hold repair | `5_route_summary.txt`, run 13 |
| Clock skew, insertion on clk at SS | under 35 ps, under 400 ps | 85.1 ps, 412.1 to 497.2 ps | `make clock-skew` on the routed database, run 10 |
| Clock skew, insertion on clk at SS, flow's figure | under 35 ps, under 400 ps | 166.1 ps, 321.2 to 534.1 ps (mean 416.3 ps) | `5_route_summary.txt`, `5_route_clocks.txt`, run 13 routed |
| Clock checks | pass | port register skew 51.2 ps (limit 44.5), clock slew 74.1 ps at TT (limit 60) | sign-off `clocks`, run 10 |
| Slew and capacitance | pass | 355 pins over the slew limit at SS, 1 over capacitance | sign-off `electrical`, run 10 |
| Global and detailed route | no overflow, no violation | 0 overflow; 0 violations after six passes (2 h 42 min, 8 threads, 44.0 GB) | run 10 |
| Global and detailed route | no overflow, no violation | 0 overflow; 422 violations after seven passes (3 h 37 min, 8 threads, 44.6 GB) | run 13 |
| DRC, LVS, routing check | pass | pass | sign-off, run 10 |
| Static IR drop | under 3% per rail | 2.98% on VDD, 2.58% on VSS | sign-off `ir`, run 10 |
| Power | reported | 57.0 mW | sign-off `power`, run 10 |
| SLVT share | at most 32% | 14.1% of cells (13.0% of area) | `make vt-share-exit`, run 10 routed |
| RVT share at exit | at least 30% | 60.7% of cells (37.9% of area) | `make vt-share-exit`, run 10 routed |
| Utilization | 54% routed | 51.2% with taps and macros | `make vt-share-exit`, run 10 routed |
| Floorplan on the routed database | keep-out, pin sides, macro orientation, layers | pass | `make check-floorplan FLOORPLAN_STAGE=6_final`, run 10 |
| Four-state simulation | no unknown control output | pass | `make xcheck` |
| Scan shift | all 16 chains | pass on the routed database | `make scan-shift`, run 10 |

## Closed and Open

Closed: specification, interface, review table, bit-exact Python model with
unit tests, generated test cases, RTL of every unit at CAND_SLOTS = 4,
self-checking testbench with twelve passing runs and 90% coverage, crossing
entries, constraints for the func and shift modes, the Tcl flow from
synthesis to the final database and GDS, the outline, the first routed pass
with a whole sign-off run in both modes (run 10), and the project's own
checks (four-state simulation, Vt shares and utilization, clock skew and
insertion, scan shift through all sixteen chains, floorplan on any stage,
with `clk` held to its coordinate), each seen to fail on a bad input. Since
run 10:

- The `rst_n` bound and hold cut stand in `func.sdc`, and shift mode holds
  `rst_n` high by case analysis (sign-off `sdc` passes in both modes on run
  12's placement). The shift-mode miss of run 10 is to be judged on the
  next routed run.
- `clk` enters on M5 of the north edge at x = 161.388 um, with the tree's
  top buffer below it. The mean insertion after the tree fell from 478.2 ps
  (run 10) to 424.1 ps (run 11) and 420.6 ps (run 12).
- Clock gate enables come from flops (commit "Clock gate enables from
  flops"): placed WNS -1.8 ps and -3.2 ps after the tree (run 12), against
  -8.4 and -32.0 ps in run 10.
- The global routing stage repairs design rules (scan ports freed), setup
  and hold at SS and FF. On run 11 it took setup from -157.4 to -83.6 ps at
  global route, and fixed 376 slew and 4 capacitance violations.
- `make signoff`, `make pictures`, `make views`, the leakage recovery ECO
  script (`make leakage`), its sign-off configuration and the integration
  notes (`doc/integration.rst`) are written. CI places beside the
  simulations.
- Global routing keeps M4 to M7 whole, locks the tree and its sinks for
  legalization, and repairs in two rounds, each ended by the incremental
  route (run 13: setup -248.1 ps on the first guides, -51.8 ps after the
  second round; hold -0.3 ps; clk skew on the guides 117.1 ps against 543.9
  ps in run 12). Trial global routes found the cause of the clock detours:
  the router's overflow passes over `u_control_points` (`runs/run13.rst`).
- The ECO stage's detailed route runs under `scripts/eco_route.py`, which
  stops a try whose log stands still for 20 minutes after a DRT-1231 line
  (run 13's ECO route hung there for 90 minutes) and frees the named pins'
  nets in the next try, at most three. Its log reader is held to a case of
  both of the router's message forms (`make route-retry`) and seen to fail
  on a line in neither (`make route-retry-bad`); the driver is held to a
  stand-in router that hangs until its pin is freed (`make
  eco-route-watch`) and seen to fail when freeing changes nothing (`make
  eco-route-watch-bad`), all in CI. On run 13 the freed pin let the route
  through two passes, and it stopped on another pin in the third.
- Placement caps cells at 30% in the band between the stores and the
  keep-out (review row DR-17, `runs/run14.rst`). On run 13's netlist the
  band fell from 57.8% to 17.1% of its area, global routing needed 3
  overflow passes instead of 12, and the clk skew on the guides fell from
  117.1 to 43.0 ps.

Open, each listed in `signoff/pending` with its figure where it fails a
check:

- Clock tree. With the band capped, run 13b's guides give 43.0 ps of clk
  skew and 427.9 ps of mean insertion, against 38.7 ps after the tree stage;
  no route has yet been read with the cap. Run 13's route, without it, went
  from 117.1 ps on the guides to 166.1 ps (latencies 321.2 to 534.1 ps at
  SS). The tree is not yet balanced on the resistance and capacitance of
  its routed layers.
- Setup and hold. Run 13 routed at -101.0 ps of setup (TNS -3.83 ns) and
  -25.7 ps of hold, with the worst paths through the duplicate compare of
  `merge_list`, which now runs a cycle ahead. No routed timing of the new
  RTL exists yet. The last sign-off figures for slew and clock checks are
  still run 10's (355 slew pins, clock slew 74.1 ps at TT, port register
  skew 51.2 ps).
- Run 14 is routed only as far as its global route (-7.8 ps of setup, +3.5
  ps of hold). Its first try stopped on GRT-0228 (an edge usage of 65,535
  against a limit of 3,300) in the setup repair's buffer removal; the
  repair now skips that move, which may cost some slack (run 13b, with it,
  reached -1.6 ps). Which net the move broke has not been traced.
- The tree's mean insertion on clk is 460.5 ps after run 14's tree stage
  and 473.4 ps on its first guides, against 400 ps.
- Detailed routing: run 13 took 3 h 37 min at 8 threads (peak 44.6 GB, no
  swap) and left 422 violations after its seventh pass, all but 6 of them
  between x = 160 and 240 um and y = 40 and 80 um, the band between the
  store's pin edge and the keep-out where global routing overflowed. The
  routed clk skew is 166.1 ps (latencies 321.2 to 534.1 ps at SS), against
  117.1 ps on the guides and 30.1 ps at the tree.
- The ECO stage has no finished routed result. On run 13's route its hold
  repair put in 665 buffers and gave 1,459 nets to route again, and its
  detailed route runs full passes over the whole die (42 and 45 minutes for
  the first two, peak 44.9 GB) however few nets change, and stopped in its
  third on DRT-1231 at a pin that it had not touched.
- Mutants: 25 of 30 against 26. All five survivors give port traces equal to
  the design's in all twelve runs, and the bench cannot tell them apart.
- Detailed routing took 2 h 42 min and 44.0 GB in run 10. Run 13's first
  pass took 50 min at 8 threads with a peak of 44.6 GB and no swap, and left
  52,733 violations, 26,690 of them on M2 (end-of-line keep-outs and
  rechecks), as many as run 9 left with less capacity taken off M2 in
  global routing: M2's violations come from pin access, not from the global
  route's demand. Its second pass took 80 min and left 11,474 (run 9: 6,517).
- The leakage recovery ECO stopped its dry run on run 10 on one endpoint
  that failed after the swaps; it has no result. A violator that stays now
  takes back the swaps in its endpoint's and clock pins' cones, not yet run.
  The views were written from run 10 once, with a LEF that blocked the
  whole die (since changed, not run again).
- The bench cannot notice a slot-3 duplicate compare stuck off: with four
  slots, slot 3 is written last, so its compare never decides a write, and
  the fault is equivalent at the ports. The review case makes that compare
  fire (CTU 12), and the miss is listed in `tb/README.rst`. A pending
  compare forced off now fails the review run (CTUs 10 and 11).
- Routed utilization is 51.2% against the outline's 54% (run 10).

## Test

    make test

runs the model's unit tests and `signoff run signoff/ame.toml --only
lock,design,bench,coverage`. The machine's `signoff` command is the project's
sign-off and is required, with Yosys, OpenROAD, Verilator, Icarus Verilog and
KLayout.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, scan stitching and placement into `build/ame/` |
| `make ci-place` | the same, then the floorplan check and its failing bad input |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, repair on the routed database, and the final database, GDS and picture |
| `make checks` | four-state simulation, Vt shares, clock skew, scan shift, the DRT-1231 log reader and the ECO route driver |
| `make checks-bad` | each of those checks on its bad input, which must fail |
| `make signoff` | every stage to GDS, `signoff run --record` on it and the project's checks on the final database; fails on any failure |
| `make pictures` | the placement and final pictures coloured by unit |
| `make views` | GDS, LEF, SS and FF Liberty (one session each), netlist, SPEF and SDC into `$(BUILD)/views` |
| `make leakage` | the leakage recovery ECO on a copy of the final database, into `$(BUILD)/leakage` |
| `make band-cells`, `make hold-slack-counts` | cell area under the keep-out (`BAND_DB`), hold endpoints by slack on the guides (`HOLD_DB`) |

Runs outside `build/ame` take `BUILD=FOLDER`, and sign-off
`-D build=FOLDER`; run 10 is in `build/next`, run 13 in `build/r13`, run
13b in `build/t_band` and run 14 in `build/r14`.

CI (`.ci/run`) starts `make ci-place` in the background and runs `make test`
and the mutant check beside it, then the four-state simulation, the Vt share
check, the bad inputs of those and of the clock check, the DRT-1231 log
reader and the ECO route driver on their cases and bad inputs, and
`signoff run --early` on the
placed database. On a clean
clone of commit "Shift mode holds rst_n high by case analysis", with an empty
HOME and other runs on the machine, it passed in 33 minutes, and in 35
minutes at commit "ECO trial on run 10's route recorded", against 37 to 40
minutes plus about 9 for the mutants when each step ran in turn. The last
rehearsal, on a clean clone of commit "README and review row DR-16: the
review run now fails on a forced-off pending compare", passed in 27 minutes
beside a clock tree run.
