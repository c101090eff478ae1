# ame

ame is the affine merge reuse engine of an HEVC-to-VVC transcoder. For each
64x64 CTU it takes the decoded HEVC CU tree and motion, the source CTU and one
128x128 reference window per list, scores each CU's HEVC motion, a
least-squares affine fit and the normative VVC affine merge list, and sends one
decision per CU. It is built as a flat ASAP7 macro at 1.125 GHz with eight
SRAMs. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

The block is not signed off. The full-size design is synthesized and placed
on the designed floorplan with placed timing inside the 44 ps allowance, and
its clock trees are built. Routing and GDS are not done.

![Placement of run 4](doc/figures/ame_place.png)

The picture shows run 4's placement on the trial die of 66,000 um2 (about 315 x 210 um) with its
power grid: the SRAM bank row on the south edge, the stream pins on the west
edge, and the keep-out square a third of the width in from the east edge. It
was made by `scripts/layout_picture.py` from a DEF that OpenROAD wrote from
`build/ame/3_place.odb`.

## Targets and Measured Results

Figures come from commit "Crossing entries for the reset, the two handshakes
and the held commit and status words" unless a run of `runs/runs.rst` is
named. Run 6 is the placement that `.ci/run` made from a clean clone of that
commit. Run 5 is the clock tree of run 4, whose RTL differs only in the reset
gating of three outputs.

| Target | Required | Measured | Source |
|---|---|---|---|
| CTU interval | at most 5,514 cycles | 3,847 cycles | `make test`, figure bench_ctu_cycles |
| Bench on RTL | BENCH PASS | all 12 runs pass | `make test` |
| Coverage | 90% of lines and branches | pass | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 20 of 20 | `signoff run --only mutants` |
| Crossings | every crossing listed | pass on the placed database | `signoff run --only crossings -D final=3_place` |
| Cells | about 50,000 | 119,470 (112,346 without buffers and ties), 26,415 flops, CAND_SLOTS = 4 | `make synth`, run 4 |
| Placed setup WNS at SS | no worse than -44 ps | -34.0 ps (TNS -60.6 ps) | run 6 |
| Placed hold WNS | | -8.2 ps (ideal clocks) | run 6 |
| SLVT share | at most 32% | 12.8% of cells | run 6 |
| RVT share at exit | at least 30% | 58.0% of cells at placement | run 6 |
| Utilization | 54% routed | 45.4% placed on the 66,000 um2 trial die | run 6 |
| Constraints and taps | pass | pass | `signoff run --early`, run 6 |
| Four-state simulation | no unknown control output | pass | `make xcheck` |
| Scan shift | all 16 chains | pass on run 3's placement | `make scan-shift` |
| Clock skew, insertion on clk | under 35 ps, under 400 ps | 179 ps, 554 ps | `make cts`, run 5 |
| Setup WNS after the tree | | -177.4 ps | run 5 |
| Timing in every mode, DRC, LVS, IR | sign-off | not run | |

## Closed and Open

Closed: specification, interface, review table, bit-exact Python model with
unit tests, generated test cases, RTL of every unit at CAND_SLOTS = 4,
self-checking testbench with twelve passing runs and 90% coverage through the
sign-off command, crossing entries, constraints for the func and shift modes,
the Tcl flow through placement on the designed floorplan with placed timing
within 44 ps, and the project's own checks (four-state simulation, Vt shares
and utilization, clock skew and insertion, scan shift through all sixteen
chains, floorplan), each seen to fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- Mutants: 24 of 30 caught against 26. The six survivors were traced as
  equivalent or as RAM-pin mutants that the proof did not finish.
- The design has about 2.4 times the cell count of the 50,000 estimate with
  CAND_SLOTS at the bottom of its range.
- The clock tree misses its skew and insertion targets, and clock gate
  enables from input ports miss setup after the tree (run 5).
- `scan_en` reaches 26,731 pins as one net, since the repair steps leave an
  input under case analysis alone; it needs its own buffer tree.
- Routing, GDS, the whole sign-off run in both modes, the gate-level runs,
  RTL freeze and the final outline.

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
| `make cts`, `make route`, `make final` | clock trees, routing and the final database, GDS and picture |
| `make checks` | four-state simulation, Vt shares, clock skew and scan shift |
| `make checks-bad` | each of those checks on its bad input, which must fail |

CI (`.ci/run`) runs `make test`, the mutant check, `make ci-place`, the
four-state simulation, the Vt share check, the bad inputs of those and of the
clock check, and `signoff run --early` on the placed database. Without the
mutant check (about 9 minutes) it took 37 and 40 minutes in two runs on clean
clones.
