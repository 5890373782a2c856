# Noctule-WCP

Noctule-WCP is the spatial-covariance Wiener channel predictor of a
massive-MIMO baseband chip. It keeps the last five SRS occasions of four
users in 16 subcarrier groups, tracks each user's 20-dimension joint
beam-time covariance, solves a 16x4 Wiener predictor after every occasion by
Cholesky factorization, and on request streams four predicted beams per group
one SRS period ahead. It is one flat block, `noctule_wcp`, on ASAP7 at
1.0625 GHz (SS, 0.63 V, 100 C), with six memories built from ten SRAM macros.

![Placed block](runs/layout.png)

The routed and recovered block of run R2 (commit bdaea88), 443.0 x 73.7 um:
SRAM macros in black, flip-flops coloured by unit (predictor red, history
magenta, ingest orange, update green, solver blue), other cells grey.

The block is **not signed off**. Two full sign-off runs have been made on
routed and Vt-recovered databases: F1 (run R2) and F2 (run R3, after the
scan-reorder fault that F1 found was mended), both SIGNOFF FAIL. In F2 the
final netlist proves equal to the synthesized one and passes the gate-level
bench, and 16 checks pass; every miss stands in `signoff/pending` with its
figure. Closed: the specification, the bit-exact model, the RTL (frozen at
commit 65b594c, `runs/rtl_freeze.rst`), the bench with coverage and mutants
(also in CI), the size check, floorplan, grid, placement, routing, LVS,
equivalence, crossings, the scan shift simulation and the Vt shares. Open:
setup (-151.8 ps) and hold (-43.6 ps) of the routed block, whose ECO stage
has not yet run on it, clock-pin and signal slew, two DRC rules, the proof
against the RTL, the power and drop checks (stopped by a locked macro
entry), the placed cell count and the two-lane prediction goal.

## Targets and results

Each figure names the run and the commit that produced it. Figures that rest
on the typical-only SRAM views or on cell estimates are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | -151.8 ps routed and recovered, no ECO (33 endpoints, srs_tuser and srs_tdata into the ingest port registers); -81.3 ps in F1; +0.1 ps after the tree (C4b) | F2, R3, C4b; 9a05ca9, 770cff2 |
| Hold at SS and FF | slack >= 0 | -43.6 ps at SS, -35.1 ps at FF (shift paths out of the ingest port registers) | F2, 9a05ca9 |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, 18caa22 |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, 18caa22 |
| Prediction rate | <= 32 cycles a group (two-lane figure) | 64 cycles a group with one lane (open) | bench workload, 18caa22 |
| Placed cells | about 48,000 | 73,435 placed; 80,260 after routing and recovery (open) | P4, R3; 4d38dc0, 770cff2 |
| Synthesized logic cells (size check) | <= 96,000 | 70,150 | S2, 4d38dc0 |
| SLVT share | <= 32% of cells | 14.3% placed, 8.0% after recovery | P4, R3 |
| RVT share after recovery | >= 35% of cells | 78.5% (7,935 cells returned, timing unchanged) | R3, 770cff2 |
| Port register skew | within 5% of the period of the mean | passes in sign-off; 32.2 ps of 47 ps in the own clock check | F2, 9a05ca9 |
| Static IR drop per rail | <= 3% (21 mV) | not measured at sign-off: the check stops on the locked entry for fakeram_256x128, which the layout does not have; 0.80% VDD, 0.84% VSS on the floorplan grid with planned power (estimate) | F2; ir_floorplan, 7bc6c64 |
| Utilization and aspect | 52%, about 6:1 | 52.1%, 6.01:1 (443.0 x 73.7 um) | P4, 4d38dc0 |
| Bench on RTL | every run passes | 12 of 12 | F1, bdaea88 |
| Coverage | 90% lines and branches | 99.66%, 99.27% | RTL freeze, 18caa22 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | RTL freeze, 18caa22 |
| Equivalence, gate-level bench | pass | pass (failed in F1, scan-reorder fault mended in 770cff2) | F2, 9a05ca9 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 checks passed (`runs/route_third.rst`, `runs/signoff.csv`) | F2, 9a05ca9 |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review record, integration notes |
| `model/` | bit-exact reference model and its accuracy check |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/`, `tests/` | self-checking top-level bench; `tests/gen_cases.py` writes `tests/cases/` |
| `constraints/` | flow SDC and the sign-off modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, pins, power grid, scan, clock and repair hooks |
| `scripts/` | floorplan, clock, scan shift and Vt share checks, layout picture, file dating |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Tools

The sign-off command `signoff` (1.6d) is required; only its SIGNOFF PASS
counts as signed off. The flow needs OpenROAD, OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog and Python 3 with NumPy, all as installed on the chip machine image.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model, regenerates the bench vectors and compares them with the
committed ones, lints the RTL, runs the four-state check, runs `signoff run
signoff/noctule_wcp.toml --only lock,design,bench,mutants,coverage`, runs the
flow through global placement with `signoff run --early` on that database,
and holds the placed design to the floorplan, scan and Vt targets. It took
12 minutes 10 seconds, with an empty HOME, in a clean clone of commit
a778b24 on this machine.

Stage targets are `make synth`, `floorplan`, `ir_floorplan`, `place`, `cts`,
`route`, `eco`, `vt_recover` and `final`. `make own_checks` runs the
project's own checks on the final database (four-state simulation, floorplan
and scan, scan shift through every chain, clock skew and insertion, Vt
shares), `make handoff` writes the hand-off views (GDS, abstract LEF, a
Liberty view per corner, netlist, SPEF, SDC), and `make signoff` rebuilds
everything, runs the sign-off command and then the own checks. The flow
dates each tracked file by its last commit first (`scripts/restamp.sh`), so
a fresh checkout reuses a build folder whose inputs have not changed.
`build/` may be a link to a cache folder.

`make signoff` has not yet run to its end from a clean checkout. A clean
clone of commit fed8766 rebuilt synthesis, floorplan, placement and the
tree with the same database checksums as the working build and was stopped
in detailed routing to free the machine; the hand-off target has not run.
