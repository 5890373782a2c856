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

The base outline's final block of run F21 (release 1.1, tag `v1.1`):
routed, ECO-repaired and returned to its Vt mix, 442.8 x 73.71 um core:
SRAM macros in black, flip-flops coloured by unit (predictor red, history
magenta, ingest orange, update green, solver blue), other cells grey.

The compact outline's placement, run K3, is drawn the same way in
`runs/layout_compact.png`.

## Status

Release 1.1 (tag `v1.1`) is the signed-off release, on the base outline
of requirement 13. It repairs the reset state of the SRS ingest: every
user's write slot resets to 1, the slot after the newest, so that a
user's first occasion after a core reset is written while a prediction of
the same user waits at the port (interface specification, section 8).
The bench run `commit_during_predict` ends with that case, which fails on
release 1.0's RTL. The block is built again from the RTL, with the flow
steps that it needed (`doc/release.rst` section 2).

Run F21 signed it off (`runs/route_eleventh.rst` section 5): `make
signoff` in a clean clone with an empty build folder and an empty HOME,
at the pinned 8 threads, gave `SIGNOFF PASS noctule_wcp: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, with the lock
compared and no row of `signoff/pending` for the base block. It wrote
every hand-off view and read them back (`HANDOFF PASS`, the views' slacks
within 0.9 ps of sign-off's), and passed every own check on its final
database (four-state check, floorplan and scan, scan shift through all
eight chains, clock skew and insertion, Vt shares RVT 70.3% and SLVT
13.2%). `signoff run --release` on its database, with its own output
folder, gave the same verdict with the release bars applied. F21 started as
run F19 at eb1b938 and ran its stages from the detailed route on at
645917a and 4b31e5b, and its sign-off at 1d352d8; none of the commits
after eb1b938 changes an input of the stages that it had already built,
and the tagged commit differs from 1d352d8 only in files that no stage
or check reads (the README, `doc/`, and the run records and the picture
under `runs/`). `make signoff` run again in the same clone at the
tagged commit rebuilt the same final database and gave the same
verdict (`runs/route_eleventh.rst` section 8). Release 1.0 (tag `v1.0`, commit
818de91, run F13) stays buildable from its tag.

The margins are thin: setup +1.8 ps at SS (`srs_tready`, from the
ingest's read pointer) and hold +7.6 ps at FF. Each whole detailed route
of the ECO moves single paths by up to 23 ps, and the Vt stage's SLVT
step (4b31e5b) took the last pass's -6.8 ps to +1.7 ps with one cell.
The path to `srs_tready` is SLVT throughout.

Open: the compact derivative, built with `OUTLINE=compact`, is not signed
off. Three runs (K1 to K3) took it to global route with no overflow, and
none met the timing there (`runs/compact_first.rst`); `signoff/pending`
lists it. Figures that rest on the SRAM views (typical-only timing,
abstract layout, the specification's power figures), the drop (assumed
bump map) and every margin (typical wire RC at every corner,
specification section 7) are estimates.

## Targets and results

Each figure names its run and commit. The base figures are sign-off's own
on the final database of run F21 (release 1.1; its sign-off ran at
1d352d8), except the utilization at the floorplan, the Vt shares and the
leakage, which are the flow's and the own checks' on the same run, and
the channel between the memory groups, which is run B2's. The compact
figures are the flow's, at the stage named, since no sign-off of the
derivative has run. Figures that rest on the typical-only SRAM views
(their timing, their abstract layout, their power by the specification's
estimates) are estimates.

| Target | Required | Base (release 1.1) | Run, commit | Compact | Run, commit |
|---|---|---|---|---|---|
| Die area | base <= 34,100 um2; compact <= 27,000 um2 | 33,727 um2 (444.8 x 75.8 um) | F21, 1d352d8 | 26,833 um2 (396.2 x 67.7 um), floorplan | K1 to K3, 0e2596d |
| Utilization and aspect | base 52%, about 6:1; compact its own (specification section 8.6) | 52.1% at the floorplan, 6.01:1 (442.8 x 73.71 um core); 57.3% final | F21, 1d352d8 | 65.7%, 6.01:1 (394.2 x 65.61 um core, 243 rows) | K1 to K3, 0e2596d |
| Channel between the memory groups | compact >= 14.7 um | 14.64 um | B2, 0e2596d | 35.18 um | K1 to K3, 0e2596d |
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +1.8 ps in `func` (`srs_tready` from the ingest's read pointer); `shift` +5,259.0 ps at 10 ns (`scan_en` to SE) | F21, 1d352d8 | not met at global route: K1 -241.7 ps after its second global route; K2 +0.3 ps after setup repair (stage stopped, DPL-0036); K3 -62.5 ps after setup repair | K1 0e2596d, K2 f7b6a17, K3 1b32499 |
| Hold at SS, TT and FF | slack >= 0 | +7.6 ps at FF, +15.3 ps at TT, +11.7 ps at SS | F21, 1d352d8 | K1 +5.9 ps at global route after 4,988 hold buffers; K3 without the tree step's buffers -307.3 ps in `u_srs_ingest.fifo_data` when its repair was stopped | K1 0e2596d, K3 1b32499 |
| Static IR drop per rail | <= 3% (21 mV) | VDD 2.05% (14.4 mV), VSS 1.94% (13.6 mV) on the workload, assumed bump map; estimate | F21, 1d352d8 | VDD 1.57%, VSS 1.94% on the floorplan grid at the planned 86.5 mW; estimate | K1, 0e2596d |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, F21, 1d352d8 | same RTL and bench | |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, F21, 1d352d8 | same RTL and bench | |
| Prediction rate | <= 64 cycles a group (one lane) | 64 cycles a group | bench workload, F21, 1d352d8 | same RTL and bench | |
| Placed cells | corrected plan about 80,000 (specification section 2.1) | 81,859 after routing, ECO and recovery | F21, 1d352d8 | 80,819 at global route (release 1.0's RTL) | K1, 0e2596d |
| Synthesized cells (size check ceiling) | <= 96,000 | 74,080 synthesized (69,705 logic cells) | F21, 1d352d8 | 74,177 (release 1.0's RTL) | K1, 0e2596d |
| SLVT share | <= 32% of cells | 13.2% after recovery (13.2% before; 10,791 and 10,838 cells) | F21, 1d352d8 | not recovered yet | |
| RVT share after recovery | >= 35% of cells | 70.3% (68.8% before) | F21, 1d352d8 | not recovered yet | |
| Leakage before and after recovery | none (record of the recovery) | 1.424 -> 1.422 mW at TT, 2.259 -> 2.244 mW at SS (cells 0.135 -> 0.133 and 0.970 -> 0.955 mW; SRAMs 1.289 mW, estimate) | F21, 1d352d8 | not run | |
| Port register skew | within 5% of the period of the mean | 23.4 ps of 47.05 ps at SS (clk), 1.7 ps of 94.1 ps (axil_clk) | F21, 1d352d8 | not run | |
| Clock-pin slew | <= 60 ps at TT | 32.9 ps, 0 of 8,834 pins over | F21, 1d352d8 | not run; widest leaf 44.7 um after the tree step (limit 45 um) | K3, 1b32499 |
| Signal slew | <= 320 ps | 0 pins over at every corner (worst 296.7 ps at SS) | F21, 1d352d8 | not run | |
| Power on the workload | per-macro limits of the specification | 60.15 mW at TT (clock 6.02, SRAMs 44.49, leakage 1.44), estimate | F21, 1d352d8 | not run | |
| Bench on RTL | every run passes | 16 of 16 items | F21, 1d352d8 | same RTL and bench | |
| Coverage | 90% lines and branches | 99.66%, 99.27% | F21, 1d352d8 | same RTL and bench | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors in `runs/mutants.rst`) | F21, 1d352d8 | same RTL and bench | |
| Equivalence, gate-level bench | pass | pass | F21, 1d352d8 | not run | |
| Proof against the RTL | pass | passes; 137 of 28,264 compare points rest on 20,000 random cycles | F21, 1d352d8 | not run | |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, lock compared, no pending row for the base block | F21, 1d352d8 | not run; open in `signoff/pending` | |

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
