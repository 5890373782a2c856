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

The routed, ECO-repaired and recovered block of run F9 (commit 7b27da1),
443.0 x 73.7 um core: SRAM macros in black, flip-flops coloured by unit
(predictor red, history magenta, ingest orange, update green, solver
blue), other cells grey.

## Status

The block is **not signed off**: no run has given SIGNOFF PASS.

- The last full sign-off verdict is run F10's (commit 3a082de's ECO
  scripts on F8's routed block): SIGNOFF OPEN, 24 checks passed, none
  failed; open were clock-pin slew on one ingest leaf, and power, drop and
  the prediction goal, which rested on locked limits that have since been
  renewed. F10's build was lost with the machine that held it, so its other
  figures were never read (`runs/route_sixth.rst`).
- Run F11, `make signoff` in a clean clone of commit 4b848f8 with an empty
  build folder and an empty HOME, carries every fix of this closure step:
  feed points written from the floorplan, leaves split in the tree step
  (widest leaf 44.0 um, from 162.6), `scan_en` timed in the shift mode,
  hand-off views inside `make signoff`. When this was committed it had
  routed the block with no violation, its first ECO pass had been kept
  (setup +12.8 ps, hold +3.5 ps on a fresh extraction), and its second
  pass was routing (`runs/route_seventh.rst` sections 5 and 7); its
  sign-off verdict is not known here. The second pass's clock step left
  the free-clock port registers up to 60.7 ps from their mean (window
  47.05 ps), a fault of `flow/eco_clock.tcl` that is not yet mended, so
  F11's port skew is expected to fail.
- Closed: the specification, the bit-exact model, the RTL (frozen, with one
  later change for timing, `runs/rtl_freeze.rst`), the bench with coverage
  and mutants (also in CI), the size check, floorplan, grid, placement,
  routing, DRC, LVS, equivalence, the proof against the RTL, the gate-level
  bench, crossings, setup and hold at every mode and corner, port register
  skew and signal slew (F9 and F10), the scan shift simulation, the own
  clock check and the Vt shares (F9).
- Open: clock-pin slew at sign-off (F9: 112.5 ps at TT on the ingest leaf;
  the split is judged by F11), power and drop at sign-off (never run: the
  locked entry named a macro that the layout does not have; renewed),
  `scan_en` paths at sign-off (first timed by F11), the record figures
  that the shift mode moves (timed endpoints and exceptions, section 4 of
  `runs/route_seventh.rst`; the one row of `signoff/pending`), the hand-off views of a signed-off database,
  and release 1.0, which waits for SIGNOFF PASS.

## Targets and results

Each figure names the run and the commit that produced it. Figures that rest
on the typical-only SRAM views (their timing, their abstract layout, their
power by the specification's estimates) are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +6.5 ps (sign-off, every path group) | F9, 7b27da1 |
| Hold at SS, TT and FF | slack >= 0 | +8.8 ps at FF, +20.6 ps at TT, +25.3 ps at SS | F9, 7b27da1 |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, ci6, 6a9d0fb |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, ci6, 6a9d0fb |
| Prediction rate | <= 64 cycles a group (one lane) | 64 cycles a group | bench workload, ci6, 6a9d0fb |
| Placed cells | requirement's estimate about 48,000; corrected plan about 80,000 (specification section 2.1) | 80,200 after routing, ECO and recovery | F9, 7b27da1 |
| Synthesized cells (size check ceiling) | <= 96,000 | 74,187 synthesized (69,799 logic cells in F9's size check) | F11, 4b848f8; F9, 7b27da1 |
| Die area | <= 34,100 um2 | 33,723 um2 (444.8 x 75.8 um) | F11 floorplan, 4b848f8 |
| SLVT share | <= 32% of cells | 12.7% after recovery | F9, 7b27da1 |
| RVT share after recovery | >= 35% of cells | 71.0% | F9, 7b27da1 |
| Port register skew | within 5% of the period of the mean | 25.1 ps of 47.05 ps in sign-off and in the own clock check | F9, 7b27da1 |
| Clock-pin slew | <= 60 ps at TT | 112.5 ps on 14 pins of one ingest leaf of 158 um (open); that leaf is split in F11's tree step, widest leaf 44.0 um | F9, 7b27da1; F11, 4b848f8 |
| Signal slew | <= 320 ps | 0 pins over the limit | F10, 3a082de |
| Static IR drop per rail | <= 3% (21 mV) | not yet measured at sign-off; 0.80% VDD, 0.84% VSS on the floorplan grid with planned power (estimate) | ir_floorplan, 7bc6c64 |
| Utilization and aspect | 52%, about 6:1 | 52.1%, 6.01:1 (443.0 x 73.7 um core) | P4, 4d38dc0 |
| Bench on RTL | every run passes | 12 of 12 (16 of 16 items) | ci6, 6a9d0fb |
| Coverage | 90% lines and branches | 99.66%, 99.27% | ci6, 6a9d0fb |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors in `runs/mutants.rst`) | ci6, 6a9d0fb |
| Equivalence, gate-level bench | pass | pass | F9, 7b27da1 |
| Proof against the RTL | pass | passes; 132 of 28,264 compare points rest on 20,000 random cycles | F9, 7b27da1 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed, none failed (`runs/route_sixth.rst`); F11 not finished when committed | F10, 3a082de |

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
(`power_sources_check`). `.ci/run` passed in a clean clone of commit 6a9d0fb with an
empty HOME in 1,498 s (run ci6, beside run F11's synthesis and placement;
13 min 36 s alone on the earlier machine).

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
pin table, and `make picture PICTURE_ODB=...` the layout picture. The flow
dates each tracked file by its last commit first (`scripts/restamp.sh`), so
a fresh checkout reuses a build folder whose inputs have not changed, and a
stage result older than one of its hook scripts is rebuilt
(`scripts/sweep_hooks.sh`). `build/` may be a link to a cache folder. The
flow runs at 8 threads (pinned in `flow/flow.mk`); detailed routing needs
about 28 GB.

The records of earlier runs, with their figures and what each decided, are
in `runs/` (`runs/index.rst` is the run table).
