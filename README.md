# Noctule-WCP

Noctule-WCP is the spatial-covariance Wiener channel predictor of a
massive-MIMO baseband chip. It keeps the last five SRS occasions of four
users in 16 subcarrier groups, tracks each user's 20-dimension joint
beam-time covariance, solves a 16x4 Wiener predictor after every occasion by
Cholesky factorization, and on request streams four predicted beams per group
one SRS period ahead. It is one flat block, `noctule_wcp`, on ASAP7 at
1.0625 GHz (SS, 0.63 V, 100 C), with six memories built from ten SRAM macros.

![Placed block](runs/layout.png)

The routed, ECO-repaired and recovered block of run F7 (commit f0dba29),
443.0 x 73.7 um: SRAM macros in black, flip-flops coloured by unit
(predictor red, history magenta, ingest orange, update green, solver
blue), other cells grey.

The block is **not signed off**. The latest full sign-off run, F7, judged
R4's routed block (from `make signoff` in a clean clone of 8bdaf4d) after
the ECO stage, Vt recovery and final stage of commit f0dba29
(`runs/route_fifth.rst`): SIGNOFF OPEN with 24 checks passed and none
failed. Closed: the specification, the bit-exact model, the RTL (frozen
at commit 65b594c, `runs/rtl_freeze.rst`), the bench with coverage and
mutants (also in CI), the size check, floorplan, grid, placement, routing,
DRC on the drawn windows, LVS, equivalence, the gate-level bench,
crossings, setup and hold at every mode and corner (+6.9 ps each at
worst), signal slew at every corner, port register skew (34.9 ps of
47.05), the AXI4-Lite clock offset, the scan shift simulation, the own
clock check and the Vt shares. Open, each in `signoff/pending` with its
figure: clock-pin slew on one history leaf that carries two SRAM clock
pins (238.6 ps at TT against 60); the proof against the RTL (register
arrays renamed by synthesis; the fix of run R5 moves the ingest clock
gate's enable path out of reach, runs R6 and R7); power and drop, stopped
by a locked macro entry; the placed cell count; the two-lane prediction
goal. Run F6, which moved the SRAM clock pins in the ECO, missed hold by
1.0 ps in its recovery and was not kept.

## Targets and results

Each figure names the run and the commit that produced it. Figures that rest
on the typical-only SRAM views or on cell estimates are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +6.9 ps (registers), +32.4 ps (outputs) | F7, f0dba29 |
| Hold at SS, TT and FF | slack >= 0 | +6.9 ps at FF, +20.6 ps at TT, +37.6 ps at SS | F7, f0dba29 |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, 18caa22 |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, 18caa22 |
| Prediction rate | <= 32 cycles a group (two-lane figure) | 64 cycles a group with one lane (open) | bench workload, 18caa22 |
| Placed cells | about 48,000 | 82,035 after routing, ECO and recovery (open) | F7, f0dba29 |
| Synthesized logic cells (size check) | <= 96,000 | 70,150 | S2, 4d38dc0 |
| SLVT share | <= 32% of cells | 7.9% after recovery | F7, f0dba29 |
| RVT share after recovery | >= 35% of cells | 79.0% (8,172 cells returned, no slew pin over at SS) | F7, f0dba29 |
| Port register skew | within 5% of the period of the mean | 34.9 ps of 47.05 ps in sign-off and in the own clock check | F7, f0dba29 |
| Static IR drop per rail | <= 3% (21 mV) | not measured at sign-off: the check stops on the locked entry for fakeram_256x128, which the layout does not have; 0.80% VDD, 0.84% VSS on the floorplan grid with planned power (estimate) | F7; ir_floorplan, 7bc6c64 |
| Utilization and aspect | 52%, about 6:1 | 52.1%, 6.01:1 (443.0 x 73.7 um) | P4, 4d38dc0 |
| Bench on RTL | every run passes | 12 of 12 (16 of 16 items) | F7, f0dba29 |
| Coverage | 90% lines and branches | 99.66%, 99.27% | RTL freeze, 18caa22 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | RTL freeze, 18caa22 |
| Equivalence, gate-level bench | pass | pass | F7, f0dba29 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed, none failed (`runs/route_fifth.rst`) | F7, f0dba29 |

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
11 minutes 7 seconds, with an empty HOME, in a clean clone of commit
679ed79 on this machine.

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

`make signoff` ran to its end in a clean clone with an empty build
folder and an empty HOME (run R4, commit 8bdaf4d to the routed block,
then 12e97a7 and 1a42af5 pulled in for the ECO stage, runs F3 and F4),
in about 80 minutes to the routed block, 36 for the ECO, 20 for the
recovery and 10 for the sign-off command; it exits with an error while
sign-off or an own check fails. The ECO stage keeps its result only when
a fresh extraction reads setup and hold no worse than the routed block's
(`eco_verdict.txt`). A stage result older than one of its hook scripts is
rebuilt (`scripts/sweep_hooks.sh`). The hand-off target ran on the final
database of F4 (one session per corner). Detailed routing needs about
28 GB, so two routes or a route beside a sign-off run do not fit in
47 GB.

Runs F5, F6 and F7 were not made from a clean clone: they reran the ECO stage
and every later stage in a build folder that held R4's routed block, whose
inputs are unchanged since 8bdaf4d. The ECO stage now sets the free-clock
and AXI4-Lite arrivals on the extracted parasitics before it repairs
(`flow/eco_clock.tcl`), splits nets whose slew is the wire's, and keeps
15 ps of setup and 12 ps of hold; the Vt recovery reads the SDC after its
extraction, as sign-off does.
