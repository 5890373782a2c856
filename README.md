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

The block is **not signed off**. The first full sign-off run (F1, on the
routed and Vt-recovered database of run R2) ended SIGNOFF FAIL, and every
miss stands in `signoff/pending` with its figure. Closed: the specification,
the bit-exact model, the RTL (frozen at commit 65b594c, `runs/rtl_freeze.rst`),
the bench with coverage and mutants (also in CI), the size check, the
floorplan, grid, placement and routing checks, LVS, the scan shift
simulation and the Vt shares. Open: the logic change that the scan reorder
of the tree stage made (found and mended, not yet routed again), setup
(-81.3 ps) and hold (-8.5 ps) of the routed block, port-register skew and
clock slew, signal slew, two DRC rules, the placed cell count and the
two-lane prediction goal.

## Targets and results

Each figure names the run and the commit that produced it. Figures that rest
on the typical-only SRAM views or on cell estimates are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | -81.3 ps routed, recovered and extracted (56 endpoints, srs_tdata into the ingest port registers); -4.5 ps after the tree; +24.7 ps after placement | F1, R2, C4, P4; bdaea88 |
| Hold at FF | slack >= 0 | -8.5 ps routed (9 endpoints, scan_in[2] to the head of chain 2) | F1, bdaea88 |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, 18caa22 |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, 18caa22 |
| Prediction rate | <= 32 cycles a group (two-lane figure) | 64 cycles a group with one lane (open) | bench workload, 18caa22 |
| Placed cells | about 48,000 | 73,435 placed; 80,807 after routing and recovery (open) | P4, R2; 4d38dc0, bdaea88 |
| Synthesized logic cells (size check) | <= 96,000 | 70,150 | S2, 4d38dc0 |
| SLVT share | <= 32% of cells | 14.3% placed, 6.5% after recovery | P4, F1 |
| RVT share after recovery | >= 35% of cells | 80.5% (9,425 cells returned, timing unchanged) | F1, bdaea88 |
| Port register skew | within 5% of the period of the mean | 39.9 ps of 47 ps after the tree (own check); 119.7 ps in sign-off after the reorder put late flops at the chain ends (open) | C4, F1 |
| Static IR drop per rail | <= 3% (21 mV) | not measured at sign-off (the workload stalls on the final netlist); 0.80% VDD, 0.84% VSS on the floorplan grid with planned power (estimate) | F1; ir_floorplan, 7bc6c64 |
| Utilization and aspect | 52%, about 6:1 | 52.1%, 6.01:1 (443.0 x 73.7 um) | P4, 4d38dc0 |
| Bench on RTL | every run passes | 12 of 12 | F1, bdaea88 |
| Coverage | 90% lines and branches | 99.66%, 99.27% | RTL freeze, 18caa22 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | RTL freeze, 18caa22 |
| Equivalence, gate-level bench | pass | fail after the tree stage (scan reorder), mended in 770cff2 and proved on the tree database; not yet routed again | F1; 770cff2 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 checks passed (`runs/signoff_first.rst`) | F1, bdaea88 |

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
