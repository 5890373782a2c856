# Noctule-WCP

Noctule-WCP is the spatial-covariance Wiener channel predictor of a
massive-MIMO baseband chip. It keeps the last five SRS occasions of four
users in 16 subcarrier groups, tracks each user's 20-dimension joint
beam-time covariance, solves a 16x4 Wiener predictor after every occasion by
Cholesky factorization, and on request streams four predicted beams per group
one SRS period ahead. It is one flat block, `noctule_wcp`, on ASAP7 at
1.0625 GHz (SS, 0.63 V, 100 C), with six memories built from ten SRAM macros
and about 80,000 placed cells.

![Routed block](runs/layout.png)

The base outline's final block of runs F12 (commit 80b0c82) and F13
(release commit 818de91, tag `v1.0`), whose databases are the same bytes:
routed, ECO-repaired and returned to its Vt mix, 442.7 x 73.7 um core: SRAM macros in black,
flip-flops coloured by unit (predictor red, history magenta, ingest
orange, update green, solver blue), other cells grey.

The compact outline's placement, run K3, is drawn the same way in
`runs/layout_compact.png`.

## Status

Release 1.0 (tag `v1.0`, commit 818de91) is the signed-off release, on
the base outline of requirement 13. Run F13, `make signoff` in a clean
clone of the release commit beside the locked limits, with an empty build
folder and an empty HOME at the pinned 8 threads, gave `SIGNOFF PASS
noctule_wcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with the lock compared and nothing pending, wrote every hand-off
view and passed every own check (`runs/route_seventh.rst` section 11).
`signoff run --release` on its database passed too.

Main holds release 1.1 in preparation, which is not released and not
signed off:

- The SRS ingest's write slots reset to 1, the slot after the newest
  (commit 80a5563). Before, a user's first occasion after a core reset
  waited at the head of the skid buffer behind an unfinished prediction
  of the same user and stalled the SRS input of every user. The bench run
  `commit_during_predict` now ends with that case. It fails on release
  1.0's RTL, and the bench passes 16 of 16 items on the head (coverage
  99.66% of lines and 99.27% of branches, 28 of 30 mutants and 18 of 20
  control mutants, on a73f521).
- The interface specification and the specification state register
  timing, stall and queueing rules, reset windows, the refresh start, the
  per-user reset values and the floorplan as built.
- The block is built again from the RTL, run F14 (`make signoff` in a
  clean clone, `runs/route_eighth.rst`). Its first try (F14a) stopped at
  global route: moving the solver's clock gate to its registers left the
  gate's enable driver 220 um away (-162.9 ps after the tree step), and
  the incremental router then failed (GRT-0229). With the enable drivers
  placed at the median of their gate and inputs (99d7387), F14 routed
  with no overflow and no DRC violation. Its ECO stage failed twice
  (F14, F14b): its clock step moved `srs_tready`'s clock 58.3 ps earlier,
  and its route of the changed nets stayed at 411 DRC markers.
- The ECO stage was reworked on F14's routed block (`runs/route_ninth.rst`):
  the clock step keeps every setup check below a delay buffer that it
  takes out, moves a late port register alone up its branch (with the hold
  buffers before its data pin that its gain pays for), and the ECO routes
  the whole block again along its global routes. Run F15 (2d107e6)
  converged to 0 DRC markers in both passes, with setup +7.7 ps, hold
  +7.7 ps and the port registers 32.2 ps from the mean. Its sign-off
  passed slack, DRC, LVS, equivalence, drop and power but failed three
  checks: 25 to 28 leaf-buffer inputs of the ingest's gated tree over the
  320 ps slew limit (up to 510 ps at FF, the tree step's 220 um branch),
  one register clock pin at 64.9 ps against 60 ps at TT, and the recorded
  wire length (3% over release 1.0's).
- 836f96c to 30d5052 split such clock nets behind buffers, with delay
  buffers meant to keep the registers' arrivals, and buffer a clock pin
  over 45 ps. Run F16 routed with 0 DRC markers and no pin over the slew
  limit, but its delay buffers rested on placement estimates that read
  16 to 50 ps early once routed, and the verdict rejected the result
  (setup -76.9 ps in the ingest).
- ee8540f to 3689132 carry a pass that splits to a second pass, which
  sets each split group's delay chain on the routed tree and keeps the
  root nets as routed, and give a thin second pass a third
  (`runs/route_tenth.rst`). Run F18's second pass was kept: 0 DRC
  markers, the slow nets split, port registers 45.1 ps from the mean,
  setup -7.1 ps (`scan_out[5]` from the ingest, and `srs_tready`) and
  hold +5.1 ps on the flow's extraction, where its repair's estimate had
  read +15.1 ps. Its third pass read +15.1 ps by estimate and -19.7 ps
  routed, and its verdict rejected it. Sign-off on F18's second-pass
  block (after its Vt recovery, RVT 70.4%) gave `SIGNOFF FAIL`: 25
  checks passed, among them DRC, LVS, equivalence, hold (+7.6 ps at FF),
  every slew (worst 275.6 ps at TT; the split took the ingest's
  leaf-buffer inputs under the limit), the clock pins (32.7 ps at TT)
  and the port window (45.1 ps of 47.05 ps); one setup endpoint missed,
  `srs_tready` at -6.4 ps, and the record failed on that slack and the
  wire length (546,136 um against 529,965 um). The loss lies in one wire on the
  ingest's worst paths (`net7970`, 138 um on M2), which each whole route
  moves by up to 23 ps. 1feabb8 gives such wires a repeater before the
  repair. Run F20, a third pass with it on F18's second pass, routed to
  0 markers with `srs_tready` at +9.1 ps, the port registers 24.9 ps from
  the mean and hold +9.6 ps; its worst endpoint is a covariance-update
  MAC path at -2.3 ps, on the flow's extraction, with no sign-off run.
  The head's `make signoff` has not given SIGNOFF PASS. Run F19, `make signoff` in a clean clone with an empty build
  folder (eb1b938), has its stages up to the global route; its detailed
  route was ended by the out-of-memory killer while F18's sign-off ran
  beside it, and is to run again on its own before the head's ECO
  stage.
- Hand-off SDC views that stand alone (`make handoff` with
  `make handoff_check`), in place of copies of the committed constraints.
  Tested on the database and extraction of run F11.
- The compact derivative, built with `OUTLINE=compact`, waits: three runs
  (K1 to K3) took it to global route with no overflow, and none met the
  timing there (`runs/compact_first.rst`). `signoff/pending` lists it.

Closed: everything of release 1.0, on its commit (specification, model,
RTL, bench with coverage and mutants, floorplan to GDS, DRC, LVS,
equivalence, timing in both modes at every corner, power and drop, the
goals, the hand-off views and the own checks). Open, each a row of
`signoff/pending` with its figure and cause: the block with the repaired
ingest misses setup on one endpoint (F18's sign-off: `srs_tready`
-6.4 ps, through one long wire whose route moves it by 20 ps and more;
the head's repeater for it has run in trials only), and the record
(that slack and the wire length) is to be renewed once the block
passes; its own checks, hand-off views, release run and the tag `v1.1`
wait for a sign-off that passes; and the compact derivative. Figures that rest on the SRAM views (typical-only timing,
abstract layout, the specification's power figures), the drop (assumed
bump map) and every margin (typical wire RC at every corner, specification
section 7) are estimates.

## Targets and results

Each figure names its run and commit. The base figures are sign-off's own
on the final database of run F13 (release commit 818de91). The compact
figures are the flow's, at the stage named, since no sign-off of the
derivative has run. Figures that rest on the typical-only SRAM views
(their timing, their abstract layout, their power by the specification's
estimates) are estimates.

| Target | Required | Base (release 1.0) | Run, commit | Compact | Run, commit |
|---|---|---|---|---|---|
| Die area | base <= 34,100 um2; compact <= 27,000 um2 | 33,723 um2 (444.8 x 75.8 um) | F13, 818de91 | 26,833 um2 (396.2 x 67.7 um), floorplan | K1 to K3, 0e2596d |
| Utilization and aspect | base 52%, about 6:1; compact its own (specification section 8.6) | 52.1%, 6.01:1 (443.0 x 73.7 um core) | P4, 4d38dc0 | 65.7%, 6.01:1 (394.2 x 65.61 um core, 243 rows) | K1 to K3, 0e2596d |
| Channel between the memory groups | compact >= 14.7 um | 14.64 um | B2, 0e2596d | 35.18 um | K1 to K3, 0e2596d |
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +12.8 ps in `func` (covariance update MAC); `shift` +4,979.7 ps at 10 ns (`scan_en` to SE) | F13, 818de91 | not met at global route: K1 -241.7 ps after its second global route; K2 +0.3 ps after setup repair (stage stopped, DPL-0036); K3 -62.5 ps after setup repair | K1 0e2596d, K2 f7b6a17, K3 1b32499 |
| Hold at SS, TT and FF | slack >= 0 | +10.1 ps at FF, +20.7 ps at TT, +35.3 ps at SS | F13, 818de91 | K1 +5.9 ps at global route after 4,988 hold buffers; K3 without the tree step's buffers -307.3 ps in `u_srs_ingest.fifo_data` when its repair was stopped | K1 0e2596d, K3 1b32499 |
| Static IR drop per rail | <= 3% (21 mV) | VDD 1.67% (11.7 mV), VSS 1.88% (13.1 mV) on the workload, assumed bump map; estimate | F13, 818de91 | VDD 1.57%, VSS 1.94% on the floorplan grid at the planned 86.5 mW; estimate | K1, 0e2596d |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, F13, 818de91 | same RTL and bench | |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, F13, 818de91 | same RTL and bench | |
| Prediction rate | <= 64 cycles a group (one lane) | 64 cycles a group | bench workload, F13, 818de91 | same RTL and bench | |
| Placed cells | corrected plan about 80,000 (specification section 2.1) | 80,420 after routing, ECO and recovery | F13, 818de91 | 80,819 at global route | K1, 0e2596d |
| Synthesized cells (size check ceiling) | <= 96,000 | 74,177 synthesized (69,799 logic cells) | F13, 818de91 | 74,177, the same netlist | K1, 0e2596d |
| SLVT share | <= 32% of cells | 10.6% after recovery (12.7% before) | F13, 818de91 | not recovered yet | |
| RVT share after recovery | >= 35% of cells | 75.0% (69.1% before) | F13, 818de91 | not recovered yet | |
| Leakage before and after recovery | none (record of the recovery) | 1.417 -> 1.400 mW at TT, 2.215 -> 2.108 mW at SS (cells 0.128 -> 0.111 and 0.926 -> 0.819 mW; SRAMs 1.289 mW, estimate) | F13, 818de91 | not run | |
| Port register skew | within 5% of the period of the mean | 39.3 ps of 47.05 ps at SS (clk), 1.7 ps of 94.1 ps (axil_clk) | F13, 818de91 | not run | |
| Clock-pin slew | <= 60 ps at TT | 33.5 ps, 0 of 8,834 pins over | F13, 818de91 | not run; widest leaf 44.7 um after the tree step (limit 45 um) | K3, 1b32499 |
| Signal slew | <= 320 ps | 0 pins over at every corner (worst 305.4 ps at SS) | F13, 818de91 | not run | |
| Power on the workload | per-macro limits of the specification | 59.97 mW at TT (clock 5.96, SRAMs 44.48, leakage 1.41), estimate | F13, 818de91 | not run | |
| Bench on RTL | every run passes | 16 of 16 items | F13, 818de91 | same RTL and bench | |
| Coverage | 90% lines and branches | 99.66%, 99.27% | F13, 818de91 | same RTL and bench | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (F12: 29 of 30; survivors in `runs/mutants.rst`) | F13, 818de91 | same RTL and bench | |
| Equivalence, gate-level bench | pass | pass | F13, 818de91 | not run | |
| Proof against the RTL | pass | passes; 132 of 28,264 compare points rest on 20,000 random cycles | F13, 818de91 | not run | |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, lock compared, nothing pending | F13, 818de91 | not run; open in `signoff/pending` | |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review record, integration notes (`integration.rst`, with the generated pin table `pins.rst`), release notes (`release.rst`) |
| `model/` | bit-exact reference model and its accuracy check |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/`, `tests/` | self-checking top-level bench; `tests/gen_cases.py` writes `tests/cases/` |
| `constraints/` | flow SDC and the sign-off modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, pins, power grid, bump map, scan, clock, repair, ECO, Vt and hand-off hooks |
| `scripts/` | floorplan, clock, scan shift, Vt share, leakage, scan_en path and pin table scripts, layout picture, file dating |
| `signoff/` | sign-off configuration, locked limits, feed points (generated), pending items |
| `runs/` | run table (`index.rst`), run records, report excerpts, layout picture, recorded figures (`signoff.csv`) |

## Tools

The sign-off command `signoff` (1.6d) is required; only its SIGNOFF PASS
counts as signed off. The flow needs OpenROAD, OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog and Python 3 with NumPy, all as installed on the chip
machine image.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model, regenerates the bench vectors and compares them with the
committed ones, lints the RTL, runs the four-state check, runs `signoff run
signoff/noctule_wcp.toml --only lock,design,bench,mutants,coverage`, runs the
flow through global placement with `signoff run --early` on that database,
holds the placed design to the floorplan, scan and Vt targets, and checks
that the committed feed points are those of the floorplan
(`power_sources_check`). CI covers the base outline. The derivative's
flow through global placement and its floorplan check add about ten
minutes, beyond CI's 20-minute aim, so they run in its own `make
signoff OUTLINE=compact` and by hand (`make floorplan_check
OUTLINE=compact`). `.ci/run` passed in a clean clone of e33028d with an
empty build folder and an empty HOME in 1,419 s, beside a place-and-route
run of 8 threads (run ci9); on the release commit 818de91 it took 1,181 s
alone (run ci7). Run ci8, on 1b32499, failed `power_sources_check` on one
space in the generated file's header, which e33028d mended.

`make signoff` builds the block from the RTL (synthesis, floorplan,
placement, clock tree, global and detailed routing, the ECO stage, Vt
recovery, final stage), checks the feed points, runs the sign-off command
into `build/signoff/full`, writes the hand-off views into `build/handoff`
from what sign-off judged (`make handoff`), and runs the own checks on the
final database (`make own_checks`: four-state simulation, floorplan and
scan, scan shift through every chain, clock skew and insertion, Vt shares).
It exits with an error if any of them fails. `make handoff` ends with
`make handoff_check`, which reads the hand-off folder alone in `sta` at
each mode and corner. Every target takes `OUTLINE=compact` for the
derivative, which has its own results folder
(`build/flow/results/asap7/noctule_wcp/compact`), sign-off output
(`build/signoff/compact/full`) and hand-off folder
(`build/handoff_compact`); `make signoff OUTLINE=compact` builds and signs
it off from the RTL. Stage targets are `make synth`,
`floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `vt_recover`
and `final`; `make ir_floorplan` estimates the drop on the floorplan grid,
`make vt_leakage` reports leakage before and after the Vt recovery,
`make scan_en_paths` the shift mode's `scan_en` paths, `make pin_table` the
pin table, `scripts/worst_paths.py build/signoff/full` the worst paths of
each mode from sign-off's reports, and `make picture PICTURE_ODB=...` the layout picture. The flow
dates each tracked file by its last commit first (`scripts/restamp.sh`), so
a fresh checkout reuses a build folder whose inputs have not changed, and a
stage result older than one of its hook scripts is rebuilt
(`scripts/sweep_hooks.sh`). `build/` may be a link to a cache folder. The
flow runs at 8 threads (pinned in `flow/flow.mk`); detailed routing needs
about 28 GB.

The records of earlier runs, with their figures and what each decided, are
in `runs/` (`runs/index.rst` is the run table).
