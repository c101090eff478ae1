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
repair after the clock tree, and `mutants` at 25 of 30. Every failure is now
listed in `signoff/pending`.

![Routed layout of run 10](doc/figures/ame_final.png)

The picture shows run 10's final database, streamed to GDS with fill, on the
die of 311.04 x 207.36 um: the SRAM bank row on the south edge, the stream
pins on the west edge and the keep-out square a third of the width in from
the east edge, which holds the power grid and no cells. It was made by the
`layout_image` rule of `flow/backend.mk` (`make final`) from
`build/next/6_final.gds`.

## RTL Freeze and Outline

The RTL is frozen at commit "Port-driven enables as data enables; scan_en
buffered before the trees; route saves its global route; fill in every Vt".
Later commits change the testbench, the flow and the sign-off configuration
only.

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
before snapping to the row and track grid). The outline can go into the
specification's limits as a goal on `die_area_um2` of 64,497.

## Targets and Measured Results

Figures come from run 10 (`runs/run10.rst`): the netlist of commit
"Synthesis keeps state encodings; ports buffered at placement" from the
frozen RTL, placed and given its tree at commit "Balanced clock tree", routed
at commit "Detailed route stops after its sixth pass", and judged by the whole
sign-off run at commit "Routing and drc rows out", whose figures are in
`runs/signoff.csv` and its excerpt in `runs/run10/signoff.txt`. Other runs
are named where they give a figure.

| Target | Required | Measured | Source |
|---|---|---|---|
| CTU interval | at most 5,514 cycles | 3,847 cycles | sign-off `goals`, run 10 |
| Bench, coverage, gate-level simulation | pass | 12 runs, 90% lines and branches, 24 of 24 on the final netlist | sign-off, run 10 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 20 of 20 | sign-off `mutants`, run 10 |
| Cells | about 50,000 | 122,122 at synthesis, 142,041 routed | sign-off `size`, run 10 |
| Equivalence, RTL to netlist | pass | pass (418 of 80,974 compare points by 20,000 random cycles) | sign-off `equiv`, `rtl`, run 10 |
| Setup WNS at SS | met | -204.6 ps (func, 824 endpoints); -4.98 ns in shift, from `rst_n` | sign-off `slack`, run 10 |
| Hold WNS | met | -31.8 ps at FF (279 endpoints) | sign-off `slack`, run 10 |
| Clock skew, insertion on clk at SS | under 35 ps, under 400 ps | 85.1 ps, 412.1 to 497.2 ps | `make clock-skew` on the routed database, run 10 |
| Clock checks | pass | port register skew 51.2 ps (limit 44.5), clock slew 74.1 ps at TT (limit 60) | sign-off `clocks`, run 10 |
| Slew and capacitance | pass | 355 pins over the slew limit at SS, 1 over capacitance | sign-off `electrical`, run 10 |
| Global and detailed route | no overflow, no violation | 0 overflow; 0 violations after six passes (2 h 42 min, 8 threads, 44.0 GB) | run 10 |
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
unit tests, generated test cases, RTL of every unit at CAND_SLOTS = 4 (frozen),
self-checking testbench with twelve passing runs and 90% coverage, crossing
entries, constraints for the func and shift modes, the Tcl flow from
synthesis to the final database, GDS and layout picture, the outline, the
first routed pass with a whole sign-off run in both modes (run 10), and the
project's own checks (four-state simulation, Vt shares and utilization, clock
skew and insertion, scan shift through all sixteen chains, floorplan on any
stage), each seen to fail on a bad input and run on the routed database.

Open, each listed in `signoff/pending` with its figure:

- Setup, hold, slew and clock checks of run 10. The flow repairs nothing
  after the tree, and setup fell from -32.0 ps after the tree to -204.6 ps
  routed. A trial repair on run 10's global route took the estimate from
  -161.0 to -50.1 ps; it is for the next pass's global routing stage.
- The shift-mode miss from `rst_n` is a constraint fault: the function
  mode's bound of 889 ps on `rst_n` stands in `constraints/common.sdc` and
  also binds the scan reset bypass. It is to move into `func.sdc`; not done,
  since no run could judge it in time.
- The ECO stage on the routed database stopped in its repair with RSZ-0074
  (guides that do not reach every pin of a net), and has no result.
- Clock tree: routed skew 85.1 ps and insertion up to 497.2 ps against 35
  and 400 ps. The tree is balanced on a clock wire estimate of 51 ohm/um and
  routed on M4 to M7.
- Mutants: 25 of 30 caught against 26. The five survivors were traced as
  equivalent or as RAM-pin mutants that the proof did not finish.
- The design has about 2.4 times the cell count of the 50,000 estimate.
- Routed utilization is 51.2% against the outline's 54%, since the 5% of
  routed repair in the growth factor has not been made.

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
| `make checks` | four-state simulation, Vt shares, clock skew and scan shift |
| `make checks-bad` | each of those checks on its bad input, which must fail |

Runs outside `build/ame` take `BUILD=FOLDER`, and sign-off
`-D build=FOLDER`; run 10 is in `build/next`.

CI (`.ci/run`) runs `make test`, the mutant check, `make ci-place`, the
four-state simulation, the Vt share check, the bad inputs of those and of the
clock check, and `signoff run --early` on the placed database. Without the
mutant check (about 9 minutes) it took 37 and 40 minutes in two runs on clean
clones.
