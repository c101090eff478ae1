# ame

ame is the affine merge reuse engine of an HEVC-to-VVC transcoder. For each
64x64 CTU it takes the decoded HEVC CU tree and motion, the source CTU and one
128x128 reference window per list, scores each CU's HEVC motion, a
least-squares affine fit and the normative VVC affine merge list, and sends one
decision per CU. It is built as a flat ASAP7 macro at 1.125 GHz with eight
SRAMs. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`.

The block is not signed off. It has been synthesized and placed at full size;
no clock tree, routing or GDS exists yet, so there is no layout picture.

## Targets and Measured Results

The figures below come from the working tree of commit "RTL, model, testbench
and placement flow at full size" (the commit that adds this README).

| Target | Required | Measured | Source |
|---|---|---|---|
| CTU interval | at most 5,514 cycles | 4,289 cycles | `signoff run --only lock,design,bench`, figure bench_ctu_cycles |
| Bench on RTL | BENCH PASS | pass, workload run | same run |
| Cells | about 50,000 | 119,528 (112,239 without buffers and ties), 29,486 flops | `make synth`, CAND_SLOTS = 6 |
| Placed setup WNS at SS | no worse than -44 ps | -318 ps (best run), -492 ps (last run) | `make place`, runs/runs.rst |
| Placed hold WNS | | -8.5 ps | `make place` |
| SLVT share | at most 32% | 6.6% | `make place` |
| RVT share at exit | at least 30% | 57.3% at placement | `make place` |
| Utilization | 54% routed | 48.0% placed, trial die | `make place` |
| Timing in every mode, DRC, LVS, IR | sign-off | not run | |

## Closed and Open

Closed: specification, interface, review table, bit-exact Python model with
unit tests, generated test cases, RTL of every unit, self-checking testbench
(its workload run passes through the sign-off command), constraints for the
func and shift modes, and the Tcl flow through placement on the designed
floorplan.

Open, each listed in `signoff/pending` or `tb/pending`:

- The cell count is 2.4 times the 50,000 estimate. `merge_list` alone is
  about 34,000 cells and the list-0 store about 8,000 flops. CAND_SLOTS has not
  yet been moved to 4.
- Placed timing misses by 318 ps. The worst path is a 35-cell carry chain in
  one stage of `merge_list` (1.33 ns against 0.889 ns), which needs pipelining
  in the RTL.
- Only the workload run is in `design.json`; the stalls, reset, edge, review
  and align cases are generated but their bench runs are not yet listed, so the
  review findings they cover are not yet shown by a passing run.
- Coverage, mutants, clock tree, routing, GDS, the whole sign-off run, the
  scan shift and four-state simulations, and the flow in CI.

## Test

    make test

runs the model's unit tests and `signoff run signoff/ame.toml --only
lock,design,bench`. The machine's `signoff` command is the project's sign-off
and is required, with Yosys, OpenROAD and Verilator. `make place` runs
synthesis, floorplan and placement into `build/ame/`.
