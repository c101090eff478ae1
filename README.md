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
on the designed floorplan with placed timing inside the allowance. Clock
trees, routing and GDS are being brought up; no layout picture is committed
yet.

## Targets and Measured Results

Figures come from the commit "Pipelined units and synthesis by module" (the
commit that adds this table) and the runs named in `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| CTU interval | at most 5,514 cycles | 3,847 cycles | `make test`, figure bench_ctu_cycles |
| Bench on RTL | BENCH PASS | 10 runs pass; `reset` and `align` fail (listed) | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 20 of 20 | `signoff run --only mutants` |
| Cells | about 50,000 | 119,470 (112,346 without buffers and ties), 26,415 flops, CAND_SLOTS = 4 | `make synth`, run 4 |
| Placed setup WNS at SS | no worse than -44 ps | -6.9 ps (TNS -9.8 ps) | `make place`, run 4 |
| Placed hold WNS | | -8.5 ps (ideal clocks) | `make place`, run 4 |
| SLVT share | at most 32% | 13.0% of cells | `make place`, run 4 |
| RVT share at exit | at least 30% | 57.5% of cells at placement | `make place`, run 4 |
| Utilization | 54% routed | 45.4% placed on the 66,000 um2 trial die | `make place`, run 4 |
| Constraints and taps | pass | pass (`--early`, run 3) | `signoff run --early` |
| Timing in every mode, DRC, LVS, IR | sign-off | not run | |

## Closed and Open

Closed: specification, interface, review table, bit-exact Python model with
unit tests, generated test cases, RTL of every unit at CAND_SLOTS = 4,
self-checking testbench with ten passing runs through the sign-off command,
constraints for the func and shift modes, the Tcl flow through placement on
the designed floorplan with placed timing within 44 ps, and the project's own
checks (four-state simulation, Vt shares and utilization, clock skew and
insertion, scan shift through all sixteen chains, floorplan), each seen to
fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- The bench runs `reset` and `align` fail: `motion_ready`, `pixel_ready` and
  `result_valid` fall on the third `clk` edge after `rst_n` falls, one edge
  later than the interface allows. The four-state simulation finds
  `result_last` unknown after reset.
- Mutants: 24 of 30 caught against 26. The six survivors were traced as
  equivalent or as RAM-pin mutants that the proof did not finish.
- The design has about 2.4 times the cell count of the 50,000 estimate with
  CAND_SLOTS at the bottom of its range.
- Clock trees, routing, GDS, the whole sign-off run in both modes, coverage,
  RTL freeze and the final outline.

## Test

    make test

runs the model's unit tests and `signoff run signoff/ame.toml --only
lock,design,bench`. The machine's `signoff` command is the project's sign-off
and is required, with Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout.

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, scan stitching and placement into `build/ame/` |
| `make ci-place` | the same, then the floorplan check and its failing bad input |
| `make checks` | four-state simulation, Vt shares, clock skew and scan shift |
| `make checks-bad` | each of those checks on its bad input, which must fail |

CI (`.ci/run`) runs `make test`, `make ci-place`, the Vt share check, the bad
inputs of the Vt and clock checks, and `signoff run --early` on the placed
database.
