# ame

ame is the affine merge reuse engine of an HEVC-to-VVC transcoder. For each
64x64 CTU it takes the decoded HEVC CU tree and motion, the source CTU and one
128x128 reference window per list, scores each CU's HEVC motion, a
least-squares affine fit and the normative VVC affine merge list, and sends one
decision per CU. It is built as a flat ASAP7 macro at 1.125 GHz with eight
SRAMs. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## State of Main

Main has moved on from release 1.0 by the mends below, each with a test in
the project's own testbench that fails on the RTL before it (review rows
DR-24 to DR-29, `doc/design_review.rst`):

| Row | Mend | Test |
|---|---|---|
| DR-24 | Control points and subblock vectors round an exact half toward zero, as H.266 clause 8.5.2.14 does | bench `review`, CTU 13, and every generated case |
| DR-25 | The left state holds the centre vector for a list whose subblock vectors spread over the bandwidth limit of clause 8.5.5.9 | bench `review`, CTUs 14 to 17 |
| DR-26 | STATUS[31:16] and LAST_CTU clear after a core reset that meets the status crossing | bench `fabric_then_core`, `make crossing-sweep` |
| DR-27 | STATUS reads 0 in the first `hclk` cycle after `hresetn` | bench `fabric` |
| DR-28 | The floorplan check judges utilization | `make check-floorplan-bad` |
| DR-29 | The leakage sign-off has no table of removed registers | `make signoff-leakage` (not yet run on the new RTL) |

**Main's RTL is laid out but not signed off yet.** Release 1.0's
databases, views and sign-off figures below come from run 16, whose netlist
was made from the RTL before these mends, so they do not describe main.
Run 19 (`runs/run19.rst`) laid out main's RTL from an empty build folder in
a worktree of commit 9daeb66, whose RTL, flow and constraints equal main's,
through the detailed route and the ECO stage in one working period (runs
17 and 18 lost their folders before their routes ended). The flow's own
figures by stage:

| Stage | Setup WNS at SS | Hold WNS at FF | Other figures |
|---|---|---|---|
| Placement | -10.4 ps | +8.7 ps | 48.3% utilization, 32 min |
| Clock tree | -12.0 ps | -17.6 ps | clk insertion 437.7 ps, skew 29.1 ps (tree stage's estimate), 28 min |
| Global route | -16.8 ps | +9.7 ps | no overflow, 52.9% utilization, clk skew 72.4 ps on the guides, 30 min |
| Detailed route | -48.6 ps | -7.8 ps | 1 violation (M3 spacing) after seven passes in 2 h 11 min, no antenna net; clk mean insertion 421.1 ps, skew 90.4 ps |
| ECO stage, Vt swaps | +2.0 ps | +2.4 ps | 74 setup, 36 register, 653 hold and 1 slew swaps; no net changed |

The ECO stage's swaps met setup and hold on the flow's own timing, but the
route's one marker makes the stage route again. Its first try stopped with
DRT-1231 on three scan enable pins that the ECO had not touched, and it was
restarted with their nets freed (`runs/run19.rst`, section 4). The
restarted route stopped again with DRT-1231 on the scan enable pin of a
fourth untouched flop, 26 min in, and its driver's last try, which routes
every signal net again, could not end in the working period. So run 19
has no ECO database. A final database made from the route without the
ECO stage (`FINAL_SOURCE=5_route`, not a sign-off candidate) was read by
four of the project's checks: utilization 52.85% (fail, against 53.0 to
55.0%, every other floorplan item met), RVT 58.7% and SLVT 16.2% of cells
(pass), clk skew 90.4 ps and insertion 394.6 to 485.1 ps at SS (fail,
against under 35 and 400 ps), and all sixteen scan chains shift with no bit wrong (pass) (`runs/run19.rst`,
section 6).

<img src="doc/figures/ame_r19_route_final.png" width="560" alt="Run 19's final database of the route without the ECO stage, cells by unit">

The picture shows that database of main's RTL, drawn by `make pictures
BUILD=build/r19 FINAL_SOURCE=5_route` (`scripts/dump_layout.tcl`,
`scripts/layout_picture.py`) in the same way as release 1.0's picture
below. The ECO stage changes no placement, so it stands for main's
placement too.

The final database from the ECO stage, the leakage ECO, the views and both
sign-off runs have not been made on main's RTL, so DR-24 to DR-29 are not
yet signed off. Run 18's synthesized
netlist, with run 19's cell, flop and clock gate counts, passes the sign-off command's gate-level
simulation in all twelve runs from four starts (`runs/run18.rst`, section
3).

On main's RTL, `make test` passes (12 bench runs, 99.4% of lines and 98.9%
of branches covered, in a CI rehearsal at commit 8ab0200) and the sign-off
mutant draw catches 24 of 30 (survivor 19 is new and changes no port
trace, `tb/README.rst` section 4).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its flow, constraints and sign-off
configuration are those of commit 8680b55 ("make signoff-leakage runs the
leakage ECO"), where both sign-off runs below were made; the commits after
it up to the tag change only this README, `runs/`, `doc/` and the review
table. Main has since moved the leakage ECO's slew check into a target of
its own, which remade the same database (see Closed and Open). It hands off run 16's leakage ECO database
(`build/r16/leakage/6_leakage.odb`) and the views written from it.

**Release 1.0 is not signed off.** Both sign-off runs end in SIGNOFF OPEN,
not SIGNOFF PASS, and `signoff run --release`, which allows nothing open,
gives SIGNOFF FAIL:

- `make signoff BUILD=build/r16 THREADS=8` on the final database: SIGNOFF
  OPEN, 27 checks passed, only `mutants` open under its `tool:` row. Of the
  project's checks, the clock skew check fails.
- `make signoff-leakage BUILD=build/r16 THREADS=8` on the leakage ECO's
  database: SIGNOFF OPEN, 28 checks passed, `frozen` among
  them, only `mutants` open under its `tool:` row. The Vt share check
  passes.
- `signoff run signoff/ame.toml --release -D build=build/r16`: SIGNOFF
  FAIL, 28 checks passed and `mutants` failed, since a release allows no
  open row.

Three targets are missed, and stay in `signoff/pending` with their best
figure and cause:

- Mutants: 25 of 30 caught, against 26. The five survivors change no port
  trace in any of the twelve runs; two are proved equivalent on their own
  modules by `make mutant-proofs`, one is equivalent at the ports by its
  logic, and two are RAM-pin mutants of the kind the sign-off command sets
  aside. Its proof stops after 20 s of CPU a mutant on this design, and
  decides none of them, so the row is a `tool:` row.
- Clock tree: 44.5 ps of clk skew and 391.2 to 435.7 ps of insertion at
  SS, against under 35 and 400 ps, after three attempts (larger sink
  clusters, gates moved up the tree, gates without trees). The gated
  registers lie two to four buffer levels below their gates
  (`runs/run14.rst`, section 8).
- Utilization: 52.5% routed, against 54% within one point. The outline was
  fixed from an estimate of the routed cells that the routed design came in
  under, and the die area is locked. The floorplan check has judged
  utilization only since review row DR-28, after the release, so its runs
  at 8680b55 passed it.

<img src="doc/figures/ame_final.png" width="560" alt="Final layout of run 16, cells by unit">

The picture shows run 16's final database on the die of 311.04 x 207.36 um,
without wires or fill: standard cells coloured by top-level unit, tree,
repair and tap cells in grey, the eight SRAMs and the keep-out square
outlined. The bank row lies on the south edge and the keep-out a third of
the width in from the east edge. The leakage ECO changes no placement, so
the picture stands for the handed-off database too. The placement of the
same run is `doc/figures/ame_place.png`. Both were drawn by `make pictures
BUILD=build/r16` (`scripts/dump_layout.tcl`, `scripts/layout_picture.py`).
Cells that synthesis named without a unit are given the unit of their
neighbours, so the unit borders are close but not exact.

Integration notes, as a datasheet of the handed-off block, are in
`doc/integration.rst`.

## Targets and Measured Results of Release 1.0

The table is release 1.0's, whose RTL is older than main's. Where main's RTL
has been measured, its figure is given beside the release's and named. Every
other figure comes from run 16 at commit 8680b55, from one of three runs
(`runs/run16.rst`, sections 10 and 11): `make signoff BUILD=build/r16
THREADS=8` on the final database (`final`), `make signoff-leakage
BUILD=build/r16 THREADS=8` on the leakage ECO's database, which is handed
off (`ECO`), or the project check named. Sign-off's figures of both are in
`runs/signoff.csv`, written by each run's `--record`, and the excerpts are
`runs/run16/signoff.txt`, `runs/run16/signoff_leakage.txt`,
`runs/run16/checks.txt` and `runs/run16/release.txt`. Run 16's netlist was
synthesized from the RTL of commit "merge_list: duplicate compare split at
the control points".

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN on both (only `mutants` open); `--release` SIGNOFF FAIL | sign-off, final and ECO |
| CTU interval | at most 5,514 cycles | 3,847 cycles in the workload case; up to 4,141 for a CTU of sixty-four intra 8x8 CUs | sign-off `goals`, final and ECO; the worst case from a bench copy with a pass monitor (run 17 record, section 1) |
| Bench, coverage, gate-level simulation | pass | 12 runs pass, 99.3% of lines and 98.8% of branches, 24 of 24 runs on the final netlist; main's RTL: 12 runs pass, 99.4% of lines and 98.9% of branches, 12 of 12 runs from four starts on run 18's synthesized netlist, final netlist not simulated | sign-off, final and ECO; main: `make test` in CI at 8ab0200, `signoff run --only gatesim` on run 18 |
| Mutants | 26 of 30, 14 of 20 in control | **25 of 30 (miss)**, 20 of 20 (0 and 14 proved equivalent by `make mutant-proofs`); main's RTL: **24 of 30 (miss)**, 20 of 20 | sign-off `mutants`, final and ECO; main: `signoff run --only mutants` at c6f7798 and aa5924b, and in CI at 8ab0200 |
| Cells | about 50,000 | 124,111 at synthesis, 146,667 routed; main's RTL: 126,998 at synthesis, 148,712 routed and after the ECO stage's swaps (run 19) | sign-off `size`, final; run 19's stage reports |
| Equivalence, RTL against the final netlist | pass | pass, pass (7 of 7 items) | sign-off `equiv` and `rtl`, final and ECO |
| Setup WNS at SS | met | +0.67 ps in func, +690.0 ps in shift | sign-off `slack`, ECO (final: +0.67, +690.3) |
| Hold WNS at FF | met | +4.97 ps in both modes | sign-off `slack`, final and ECO |
| Clock skew, insertion on clk at SS | under 35 ps, under 400 ps | **44.5 ps, 391.2 to 435.7 ps (miss)**; main's RTL: **90.4 ps, 394.6 to 485.1 ps (miss)** on a final database of the route without the ECO stage (run 19) | `make clock-skew` in `make signoff`, final; equal arrivals on ECO; main: `make clock-skew` on run 19's `FINAL_SOURCE=5_route` database |
| Clock checks | pass | port register skew 18.7 ps; clock slew 46.5 ps at TT (limit 60) | sign-off `clocks`, final and ECO |
| Slew and capacitance | pass | no pin over; worst slew 313.8 ps at SS (limit 320) | sign-off `electrical`, final and ECO |
| Global and detailed route | no overflow, no violation | 0 overflow; 0 violations after seven passes; no net routed again by the ECO stage or the leakage ECO; main's RTL: 0 overflow, 1 violation after seven passes, ECO route stopped twice with DRT-1231 (run 19) | flow and sign-off `routing`, final and ECO |
| Frozen against the final database | logic, pins, outline, placement kept | 0 changes in each | sign-off `frozen`, ECO |
| DRC, LVS | pass | pass | sign-off, final and ECO |
| Static IR drop | under 3% per rail | 2.39% on VDD, 2.28% on VSS | sign-off `ir`, final and ECO |
| Power | reported | 58.98 mW on the workload at TT, 58.65 mW after the leakage ECO | sign-off `power`, final and ECO |
| Leakage | reported | 4.71 to 4.03 mW at SS, 1.54 to 1.43 mW at TT | leakage ECO reports, ECO |
| RVT share at exit | at least 30% | 72.0% of cells (46.6% of area); 58.9% before the leakage ECO | `make leakage-vt-share`, ECO; `make vt-share-exit`, final |
| SLVT share | at most 32% | 8.7% of cells (8.7% of area); 16.5% before the leakage ECO | `make leakage-vt-share`, ECO; `make vt-share-exit`, final |
| Utilization | 54% within one point routed (53.0 to 55.0%), 45.8 to 50.7% placed in CI | **52.5% with taps and macros (miss)**; main's RTL: 48.3% placed, **52.85% (miss)** on a final database of the route without the ECO stage (run 19) | `make check-floorplan FLOORPLAN_STAGE=6_final` in `make signoff`, final; main: `make check-floorplan` in CI |
| Floorplan on the routed database | keep-out, pin sides, macro orientation, layers | pass; main's RTL: pass on a final database of the route without the ECO stage (run 19) | `make check-floorplan FLOORPLAN_STAGE=6_final`, final |
| Four-state simulation | no unknown control output | pass | `make xcheck` in `make signoff`, final |
| Scan shift | all 16 chains | pass on the routed database; main's RTL: pass on a final database of the route without the ECO stage (run 19) | `make scan-shift` in `make signoff`, final |

The SRAMs' power is only what their Liberty states, so the power, leakage
and IR drop figures are estimates, as are the slacks of paths through the
SRAMs, which are timed on typical-only models.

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
cells and 32 flops at synthesis. Equivalence passed on run 14's final
netlist, and the rtl check ended in an error there (see below).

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

## Closed and Open

Closed: specification, interface, review table, bit-exact Python model with
unit tests, generated test cases, RTL of every unit at CAND_SLOTS = 4,
self-checking testbench with twelve passing runs, crossing entries,
constraints for the func and shift modes, the Tcl flow from synthesis to the
final database and GDS, the outline, and the project's own checks
(four-state simulation, Vt shares, clock skew and insertion, scan shift
through all sixteen chains, floorplan on any stage with utilization on the
placed and routed databases, the DRT-1231
log reader, the ECO route driver and the module proofs of two mutants), each
seen to fail on a bad input. Since run 10:

- The shift-mode miss of run 10 (-4.98 ns from `rst_n`) is gone. Shift mode
  holds `rst_n` high by case analysis, and run 14 meets setup in shift by
  730 ps.
- Port register skew passes (18.8 ps in run 14, 51.2 ps in run 10).
- Placement caps cells at 30% in the band between the stores and the
  keep-out (review row DR-17). Run 14's router left 4 markers after seven
  passes, against run 13's 422, all but 6 of which lay in that band.
- `merge_list` compares each source with the slots a cycle ahead (review
  row DR-16). Run 13's worst paths ran through that compare at -101.0 ps.
- Global routing repairs design rules, setup and hold in two rounds, with
  buffer removal left out after it stopped run 14 with GRT-0228.
- The ECO stage's detailed route runs under `scripts/eco_route.py`, which
  stops a try that hangs after DRT-1231 and frees the named pins' nets in
  the next.
- Mutants 0 and 14 are proved equivalent on their own modules (`make
  mutant-proofs`, in CI). The sign-off command's proof decides none of the
  five survivors on a design of this size, so the mutants row is a `tool:`
  row.
- The `rtl` check's cause is found (`runs/run15.rst`, section 5): synthesis
  removed 71 registers that the check's reading of the RTL keeps (15 with a
  constant next state, 56 never read), and its random cycles never start a
  CTU, so nothing behind them could be judged. Synthesis now keeps every
  register under its name, for 1,878 more cells, and the check passed on
  such a netlist (7 of 7 items) without a `[[retimed]]` table.
- The static drop was analysed layer by layer (`scripts/ir_layers.tcl`,
  which reproduces the sign-off figure on run 14). The M9 straps, fed only
  at their ends, carry most of it, and the flow now lays M8 and M9 at a
  5.4 um pitch (2.31% on run 14's currents).
- The TT clock slew on the `tile_align` capture registers came from a
  balancing `BUFx2` placed at its tree cell, 47 um from its registers. The
  balancing now places such chains among their registers.
- The ECO route's log reader takes the script's own DRT-1231 stop line,
  which names no pin and had stopped run 14's ECO route after its first try.
  The ECO route now has two tries, the second of which routes every net
  from its guides (`make eco-route-watch-all` covers it in CI).
- The integration notes carry run 14's pins, clock insertion at SS and FF,
  IR drop and Vt mix (`scripts/integration_figures.tcl`).
- The ECO stage repairs by Vt swaps, which keep every wire
  (`flow/vt_swap.tcl`, review row DR-22): setup by faster flavours on the
  violating paths, then faster capture registers, hold by slower flavours
  where setup allows, slew by faster drivers, and a later capture clock by a
  slower clock leaf buffer. Sizing and hold buffers repair what is left, and
  with nothing changed the routed wires stay. On run 16 the swaps alone met
  setup and hold, and no net was routed again.
- `repair_timing`'s own Vt swap takes up the wires of the nets on each
  swapped cell (741 nets for 322 swaps on run 16), so the stage uses its own
  swaps. The detailed route's check that every net is routed caught it.
- Routed sessions read the parasitics before the constraints, since the
  port budgets take the register nearest the mean clock arrival as the
  constraints are read. Read first, the choice was 5.8 ps early, and
  sign-off found -4.6 ps where the ECO stage had found +1.2 ps.
- Sign-off read run 16's first ECO database (commit "ECO stage: setup by
  the project's own Vt swaps") and passed `rtl`, `routing` (no violation,
  no open), `ir` (2.39% on VDD, 2.28% on VSS), `clocks` (clock slew 46.5 ps
  at TT) and `electrical` (no pin over its slew or capacitance limit), so
  their pending rows are gone (`runs/run16.rst`, section 7).

- The leakage ECO keeps registers and clock cells in their flavour, so the
  clock arrivals and sign-off's port budget reference stay as on the final
  database, and takes back a swap that sets a pin's slew over a 300 ps
  guard (review row DR-23). Its first version had swapped 1,130 registers,
  which moved the reference 1.3 ps late at SS, and two `result_ready`
  paths missed by 0.7 ps; and it had left 57 pins over 320 ps. The second
  version's sign-off passed `slack`, `electrical` and `frozen`
  (`runs/run16.rst`, sections 9 and 10).
- `make signoff-leakage` runs the ECO, its sign-off with `--record` and its
  Vt share check, and both sign-off targets print the command's verdict.
- The hand-off views are written from the leakage ECO's database (`make
  views BUILD=build/r16 VIEWS_SOURCE=leakage/6_leakage`), and the
  integration notes carry the release's figures.
- Release 1.0 is tagged `v1.0`, from run 16's leakage ECO database, with
  the misses below.
- After the release, the leakage ECO's slew guard check became a target of
  its own (`make leakage-slew-guard`), run by `make signoff-leakage`, with
  a bad input (`make leakage-slew-guard-bad`, a guard of 250 ps) on which
  it fails: 0 of 19,184 swapped cells set a pin over 300 ps, and 206 over
  250 ps. `make leakage` with the check moved into a proc made a database
  equal byte for byte to the released one (`runs/run16.rst`, section 12).

Closed since release 1.0, on main (see State of Main above): the four
mends of review rows DR-24 to DR-27 with their bench tests, the utilization
judgement of the floorplan check (DR-28), the leakage sign-off without its
table of removed registers (DR-29), `make crossing-sweep` with its bad input
in CI, a bench check of a COMMIT during the fabric reset flush, and the
documents' statements on the configuration switch point, the schedule over
8x8 CUs, the reset bypass, the clock gates in scan and the register rules.
`make signoff` now runs the project's checks beside the sign-off command
rather than after it.

Open, each listed in `signoff/pending` with its figure where it fails a
check:

- Sign-off of main's RTL. Run 19 made every stage up to the ECO stage's
  swaps in one working period (synthesis to global route 1 h 37 min,
  detailed route 2 h 20 min with its extraction, swaps 20 min). Its ECO
  route stopped twice with DRT-1231 on scan enable pins that the ECO had
  not touched and could not end in the working period (`runs/run19.rst`).
  The final database, both sign-off runs (`make signoff`, `make
  signoff-leakage`), the leakage ECO's checks and the views of main's RTL
  have not been made, and the README's sign-off figures below are release
  1.0's until they are. A whole pass with both sign-off runs takes at least
  5 h 10 min on this machine, and about 6 h 40 min where the ECO stage must
  route, which is more than a working period allows before its work must
  land; it finishes only where the build folder outlasts the working
  period or the ECO stage has nothing to route.
- Sign-off of release 1.0. Neither database is signed off: both runs give
  SIGNOFF OPEN, and `signoff run --release` gives SIGNOFF FAIL, on
  `mutants` alone.
- Mutants: 24 of 30 on main's RTL against 26 (`tool:` rows for `ame` and
  `ame_leakage`), 25 of 30 on release 1.0's. Survivor 19, new with the
  crossing's reset flush, can only end a flush up to two cycles sooner.
  All six survivors give port traces equal to the design's in all twelve
  runs (survivor 19 on main's RTL, the others on the RTL before the
  flush). Two are proved equivalent by the project's own proof, one is
  equivalent at the ports by its logic, and two are RAM-pin mutants of the
  set-aside kind (`tb/README.rst`, section 4). The sign-off command notes
  that it did not try the survivors for differences that no output uses,
  since the design is too large, and its proofs stop after 20 s of CPU
  each; a patience of 10 did not lengthen them. Drawn again with signoff
  1.6d at commit aa5924b, it gave the same six survivors.
- Clock tree. Run 16's final database has 44.5 ps of clk skew and
  insertion from 391.2 to 435.7 ps at SS (`make clock-skew` in `make
  signoff`), against under 35 and 400 ps. Run 14
  had 47.3 ps and 426.5 to 473.8 ps; its gated registers lie two to four
  buffer levels below their gates. Run 15 had small gate copies drive their
  registers directly, which cut the insertion to 402.9 ps at the tree
  stage, but setup fell to -92.9 ps, from a placement that had already
  missed by -79.8 ps, so run 15 was not routed (`runs/run15.rst`, section
  6). The gate copies stay as settings that are off by default. Three
  attempts have not met both limits.
- The bench cannot notice a slot-3 duplicate compare stuck off, since
  with four slots it never decides a write. The miss is listed in
  `tb/README.rst`.
- Routed utilization is 52.5% on run 16 against 53.0 to 55.0% (pending
  key `utilization`). Main's RTL placed at 48.3%, inside the placed band
  of 45.8 to 50.7%, and a final database of its route (run 19, without the
  ECO stage, whose swaps add no area) reads 52.85%, also a miss.

Weaknesses noticed and left:

- Run 19's global route differs from runs 17 and 18's (hold +9.7 against
  +10.0 ps, 148,712 cells against 148,745, clk skew on the guides 72.4
  against 66.7 ps), though every earlier stage is equal. The cause was not
  traced, so a rebuild repeats the stages to the tree exactly, but not
  always the routes.
- The ECO route driver's second and last try routes every signal net again
  from its guides, which on this design takes about as long as the
  detailed route. A DRT-1231 stop in the first try therefore costs hours
  unless the route is restarted with the stop's pins as its seed
  (`ECO_SEED_PINS`), as run 19's was. Run 19's first try stopped on scan
  enable pins of flops that the ECO had not touched.
- After `hresetn`, a COMMIT can load the commit register during the fabric
  reset flush, no sooner than 4 ns after the reset edge, and only the clock
  ratio keeps that after the core side's last possible load for an aborted
  request (2.7 ns). The crossing entry's reason says so.
- The bench's bound for "a few `hclk` cycles" after a core reset is its own
  reading, 20 cycles; the interface document gives no number. The COMMIT
  during the fabric flush is checked for one reset length only.
- The schedule figures over 8x8 CUs come from a copy of the bench that looks
  inside the design and was not committed (`runs/run17.rst`, section 1).

- Setup at SS is met by 0.7 ps on the `result_ready` input path, in both
  databases.
- The flow's own sessions load both corners, where the port budgets'
  reference register is the one nearest the mean arrival at every corner,
  while sign-off loads one corner a session. On run 16's final database
  the two choices lie 0.6 ps apart at SS.
- `route.tcl` and `eco_route.tcl` read the constraints before they
  extract, so their stage figures keep the early reference.
- The leakage ECO leaves the clock tree (1.71 mW of leakage at SS) and the
  registers in their flavour.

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
| `make checks` | four-state simulation, Vt shares, clock skew, scan shift, the DRT-1231 log reader, the ECO route driver, the mutant proofs and the status crossing sweep |
| `make crossing-sweep`, `make crossing-sweep-bad` | `config_crossing` alone with `hclk` moved against `clk` in 1 ps steps around a core reset (48,000 trials), and the same on the crossing before its reset flush, where it must fail |
| `make checks-bad` | each of those checks on its bad input, which must fail |
| `make signoff` | every stage to GDS, then `signoff run --record` on it with the project's checks on the final database beside it (their output in `signoff_checks.log` of the build folder, shown at the end); prints the command's verdict, and fails on any failure |
| `make pictures` | the placement and final pictures coloured by unit |
| `make views` | GDS, LEF, SS and FF Liberty (one session each), netlist, SPEF and SDC into `$(BUILD)/views` |
| `make leakage` | the leakage recovery ECO on a copy of the final database, into `$(BUILD)/leakage` |
| `make signoff-leakage` | the leakage ECO, `signoff run signoff/ame_leakage.toml --record` on its database, and its Vt share and slew guard checks; fails on any failure |
| `make leakage-slew-guard`, `make leakage-slew-guard-bad` | the ECO's slew guard check on its database at 300 ps, and at 250 ps, where it must fail |
| `make band-cells`, `make hold-slack-counts` | cell area under the keep-out (`BAND_DB`), hold endpoints by slack on the guides (`HOLD_DB`) |

Runs outside `build/ame` take `BUILD=FOLDER`, and sign-off
`-D build=FOLDER`; run 10 is in `build/next`, run 13 in `build/r13`, run
13b in `build/t_band`, run 14 in `build/r14`, run 15 in `build/r15`, run
16 in `build/r16`, run 17 in `build/r17`, run 18 in `build/r18` and run 19
in `build/r19`. Main's RTL differs from run 16's, so release 1.0's sign-off
runs must be made from a worktree of commit 8680b55, and `make signoff
BUILD=build/r19 THREADS=8` on main continues run 19 from its last finished
stage, where its folder is kept. Run
14's ECO stage ran from commit "ECO route retry reads the script's own
DRT-1231 stop line", and `make signoff BUILD=build/r14` must run from such a
worktree, or it would rebuild every stage. `make mutant-proofs` and
`make mutant-proofs-bad` run the module proofs of mutants 0 and 14 and the
same proof on a bad patch.

CI (`.ci/run`) starts `make ci-place` in the background and runs `make test`
and the mutant check beside it, then the four-state simulation, the Vt share
check, the bad inputs of those and of the clock check, the DRT-1231 log
reader and the ECO route driver on their cases and bad inputs, the module
proofs of mutants 0 and 14 with their bad patch, the status crossing sweep
and its bad input, and `signoff run --early` on the placed database. On a
clean
clone of commit "Shift mode holds rst_n high by case analysis", with an empty
HOME and other runs on the machine, it passed in 33 minutes, and in 35
minutes at commit "ECO trial on run 10's route recorded", against 37 to 40
minutes plus about 9 for the mutants when each step ran in turn. Rehearsals
on clean clones with an empty HOME passed in 27 minutes at commit "vt_swap:
the faster swap under a hold guard is one proc", in 27 minutes at the
release's commit "Release 1.0 records" (76bfcee, tag `v1.0`), and in 26
minutes at commit "Leakage ECO: the slew guard check is a proc" (d02a7c8).
On main's RTL the placement's repair takes longer, and a rehearsal at commit
0859abc ("CI runs the status crossing sweep") passed in 44 minutes with run
17's tree and global route beside it, and one at 9df97f1 ("README,
integration notes and run records: main's RTL against release 1.0") in 55
minutes beside run 17's detailed route. One at 8ab0200 ("Pending: the
mutant draw was made again at aa5924b") passed in 66 minutes beside run
18's placement and tree stage; the commits after it change only documents,
run records and the text of a pending row.
