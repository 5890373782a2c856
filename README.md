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

The final block of runs F12 (commit 80b0c82) and F13 (release commit
818de91, tag `v1.0`), whose databases are the same bytes:
routed, ECO-repaired and returned to its Vt mix, 442.7 x 73.7 um core: SRAM macros in black,
flip-flops coloured by unit (predictor red, history magenta, ingest
orange, update green, solver blue), other cells grey.

## Status

The block is **signed off and released**. Run F13, `make signoff` in a
clean clone of the release commit 818de91 (tag `v1.0`) beside the locked
limits, with an empty build folder and an empty HOME at the pinned 8
threads, gave `SIGNOFF PASS noctule_wcp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, with the lock compared and
`signoff/pending` empty. The same run wrote every hand-off view (HANDOFF
PASS) and passed every own check on its final database, and `signoff run
--release` on that database gave SIGNOFF PASS (`runs/route_seventh.rst`
section 11).

- F13 repeats run F12 (commit 80b0c82, section 10), which first signed the
  block off: the placed, routed and final databases, the timing views, the
  LEF and the netlists are the same bytes, and 94 of the 96 figures of
  sign-off's report are equal. The other two are a simulation's run time
  and the mutants' share, because sign-off drew one different mutant on
  the same sources (28 of 30 caught in F13, 29 of 30 in F12 and in F13's
  release run; the survivor is examined in `runs/mutants.rst`). F11 and F12's records (Vt recovery
  before and after, leakage, worst paths of each mode, `scan_en` paths,
  sections 8 to 10) stand for F13.
- Closed: the specification, the bit-exact model, the RTL (frozen, with one
  later change for timing, `runs/rtl_freeze.rst`), the bench with coverage
  and mutants (also in CI), the size check, floorplan, grid, placement,
  routing, DRC, LVS, equivalence, the proof against the RTL, the gate-level
  bench, crossings, setup and hold in both modes at every corner (`scan_en`
  timed in the shift mode), port register skew, clock-pin and signal slew,
  power and drop on the workload, the goals, the record figures, the
  hand-off views, the scan shift simulation, the own clock check and the
  Vt shares.
- Estimates: every figure that rests on the SRAM views (their
  typical-only timing, abstract layout and the specification's power
  figures), the drop, which rests on an assumed bump map
  (`doc/integration.rst` section 7), and every margin, which is taken on
  the kit's typical wire RC at every corner (specification section 7).
- Open: nothing in `signoff/pending`.

## Targets and results

Each figure names the run and the commit that produced it. Figures that rest
on the typical-only SRAM views (their timing, their abstract layout, their
power by the specification's estimates) are estimates. The figures are
sign-off's own on the final database of run F13 (release commit 818de91),
which equal those of runs F12 and F11 but for the mutants' share.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +12.8 ps in `func` (covariance update MAC); `shift` +4,979.7 ps at 10 ns (`scan_en` to SE) | F13, 818de91 |
| Hold at SS, TT and FF | slack >= 0 | +10.1 ps at FF, +20.7 ps at TT, +35.3 ps at SS | F13, 818de91 |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, F13, 818de91 |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, F13, 818de91 |
| Prediction rate | <= 64 cycles a group (one lane) | 64 cycles a group | bench workload, F13, 818de91 |
| Placed cells | requirement's estimate about 48,000; corrected plan about 80,000 (specification section 2.1) | 80,420 after routing, ECO and recovery | F13, 818de91 |
| Synthesized cells (size check ceiling) | <= 96,000 | 74,177 synthesized (69,799 logic cells) | F13, 818de91 |
| Die area | <= 34,100 um2 | 33,723 um2 (444.8 x 75.8 um) | F13, 818de91 |
| SLVT share | <= 32% of cells | 10.6% after recovery (12.7% before) | F13, 818de91 |
| RVT share after recovery | >= 35% of cells | 75.0% (69.1% before) | F13, 818de91 |
| Leakage before and after recovery | none (record of the recovery) | 1.417 -> 1.400 mW at TT, 2.215 -> 2.108 mW at SS (cells 0.128 -> 0.111 and 0.926 -> 0.819 mW; SRAMs 1.289 mW, estimate) | F13, 818de91 |
| Port register skew | within 5% of the period of the mean | 39.3 ps of 47.05 ps at SS (clk), 1.7 ps of 94.1 ps (axil_clk) | F13, 818de91 |
| Clock-pin slew | <= 60 ps at TT | 33.5 ps, 0 of 8,834 pins over | F13, 818de91 |
| Signal slew | <= 320 ps | 0 pins over at every corner (worst 305.4 ps at SS) | F13, 818de91 |
| Power on the workload | per-macro limits of the specification | 59.97 mW at TT (clock 5.96, SRAMs 44.48, leakage 1.41), estimate | F13, 818de91 |
| Static IR drop per rail | <= 3% (21 mV) | VDD 1.67% (11.7 mV), VSS 1.88% (13.1 mV), on the assumed bump map; estimate | F13, 818de91 |
| Utilization and aspect | 52%, about 6:1 | 52.1%, 6.01:1 (443.0 x 73.7 um core) | P4, 4d38dc0 |
| Bench on RTL | every run passes | 16 of 16 items | F13, 818de91 |
| Coverage | 90% lines and branches | 99.66%, 99.27% | F13, 818de91 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (F12: 29 of 30; survivors in `runs/mutants.rst`) | F13, 818de91 |
| Equivalence, gate-level bench | pass | pass | F13, 818de91 |
| Proof against the RTL | pass | passes; 132 of 28,264 compare points rest on 20,000 random cycles | F13, 818de91 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, lock compared, nothing pending | F13, 818de91 |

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
(`power_sources_check`). `.ci/run` passed in a clean clone of the release commit 818de91 (tag
`v1.0`) with an empty build folder and an empty HOME in 1,181 s (run ci7,
alone on the machine).

`make signoff` builds the block from the RTL (synthesis, floorplan,
placement, clock tree, global and detailed routing, the ECO stage, Vt
recovery, final stage), checks the feed points, runs the sign-off command
into `build/signoff/full`, writes the hand-off views into `build/handoff`
from what sign-off judged (`make handoff`), and runs the own checks on the
final database (`make own_checks`: four-state simulation, floorplan and
scan, scan shift through every chain, clock skew and insertion, Vt shares).
It exits with an error if any of them fails. Stage targets are `make synth`,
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
