# Noctule-WCP

Noctule-WCP is the spatial-covariance Wiener channel predictor of a
massive-MIMO baseband chip. It keeps the last five SRS occasions of four
users in 16 subcarrier groups, tracks each user's 20-dimension joint
beam-time covariance, solves a 16x4 Wiener predictor after every occasion by
Cholesky factorization, and on request streams four predicted beams per group
one SRS period ahead. It is one flat block, `noctule_wcp`, on ASAP7 at
1.0625 GHz (SS, 0.63 V, 100 C), with six memories built from ten SRAM macros.

![Placed block](runs/layout.png)

The routed, ECO-repaired and recovered block of run F9 (commit 7b27da1),
443.0 x 73.7 um: SRAM macros in black, flip-flops coloured by unit
(predictor red, history magenta, ingest orange, update green, solver
blue), other cells grey.

The block is **not signed off**. Run F10 (commit 3a082de scripts on F8's routed block, `runs/route_sixth.rst` section 8) gave SIGNOFF OPEN with 24 checks passed and none failed; signal slew passes there. The F9 figures below stand until the table is renewed. The latest full sign-off run, F9, judged
the routed block of run F8 (`make signoff` in a clean clone of 086781f)
after the ECO stage (two passes), Vt recovery and final stage of commit
7b27da1 (`runs/route_sixth.rst`): SIGNOFF FAIL, 22 checks passed. Closed:
the specification, the bit-exact model, the RTL (frozen at commit 65b594c,
with one later change for timing, `runs/rtl_freeze.rst`), the bench with
coverage and mutants (also in CI), the size check, floorplan, grid,
placement, routing, DRC on the drawn windows, LVS, equivalence, the proof
against the RTL (registers mapped word by word in synthesis), the
gate-level bench, crossings, setup and hold at every mode and corner
(+6.5 ps setup, +8.8 ps hold at worst), port register skew (25.1 ps of
47.05), the AXI4-Lite clock offset, the scan shift simulation, the own
clock check and the Vt shares. Failed in F9: the `rtl` check on the
pending row of the run's commit, which the proof made stale (the row is
now removed), and signal slew on 17 pins of two nets far from their
drivers (337.7 ps at SS against 320), now listed in `signoff/pending`; the
ECO's split of commit 8bf5cc4 takes such nets on and was not yet judged by
a sign-off run. Open, each in `signoff/pending` with its figure: signal
slew as above; clock-pin slew on one ingest leaf of 19
registers over 158 um (112.5 ps at TT against 60); power and drop,
stopped by a locked macro entry; the placed cell count; the two-lane
prediction goal.

## Targets and results

Each figure names the run and the commit that produced it. Figures that rest
on the typical-only SRAM views or on cell estimates are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 941 ps, setup slack >= 0 | +6.5 ps (sign-off, every path group) | F9, 7b27da1 |
| Hold at SS, TT and FF | slack >= 0 | +8.8 ps at FF, +20.6 ps at TT, +25.3 ps at SS | F9, 7b27da1 |
| Refresh of one user | <= 7,000 cycles | 5,795 cycles | bench workload, F9, 7b27da1 |
| Four users back to back | <= 28,000 cycles | 22,943 cycles | bench workload, F9, 7b27da1 |
| Prediction rate | <= 32 cycles a group (two-lane figure) | 64 cycles a group with one lane (open) | bench workload, F9, 7b27da1 |
| Placed cells | about 48,000 | 80,200 after routing, ECO and recovery (open) | F9, 7b27da1 |
| Synthesized logic cells (size check) | <= 96,000 | 69,799 | F9, 7b27da1 |
| SLVT share | <= 32% of cells | 12.7% after recovery | F9, 7b27da1 |
| RVT share after recovery | >= 35% of cells | 71.0% | F9, 7b27da1 |
| Port register skew | within 5% of the period of the mean | 25.1 ps of 47.05 ps in sign-off and in the own clock check | F9, 7b27da1 |
| Clock-pin slew | <= 60 ps | 112.5 ps at TT on 14 pins of one ingest leaf (open) | F9, 7b27da1 |
| Signal slew | <= 320 ps | 337.7 ps at SS, 350.0 ps at FF on 17 pins of two nets (failed) | F9, 7b27da1 |
| Static IR drop per rail | <= 3% (21 mV) | not measured at sign-off: the check stops on the locked entry for fakeram_256x128, which the layout does not have; 0.80% VDD, 0.84% VSS on the floorplan grid with planned power (estimate) | F9; ir_floorplan, 7bc6c64 |
| Utilization and aspect | 52%, about 6:1 | 52.1%, 6.01:1 (443.0 x 73.7 um) | P4, 4d38dc0 |
| Bench on RTL | every run passes | 12 of 12 (16 of 16 items) | F9, 7b27da1 |
| Coverage | 90% lines and branches | 99.66%, 99.27% | F9, 7b27da1 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | F9, 7b27da1 |
| Equivalence, gate-level bench | pass | pass | F9, 7b27da1 |
| Proof against the RTL | pass | passes; 132 of 28,264 compare points rest on 20,000 random cycles | F9, 7b27da1 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed (`runs/route_sixth.rst`) | F9, 7b27da1 |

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
13 minutes 36 seconds, with an empty HOME, in a clean clone of commit
30d4b28 on this machine (the later commits change only the ECO stage,
pending rows and records).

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

`make signoff` ran to its end in a clean clone of 086781f with an empty
build folder and an empty HOME (run F8): about 12 minutes to the placed
block, 4 for the clock tree, 13 for global routing and its repair (which
routes only the nets that it changed), 50 for detailed routing, 32 for
the ECO (one pass; F9's two passes took 60) and 12 for the sign-off
command; its Vt recovery was held for 55 minutes while another run
routed. It exits with an error while sign-off or an own
check fails. The ECO stage keeps its result only when a fresh extraction
reads setup and hold no worse than its input (`eco_verdict.txt`), and
sends a kept result through a second pass on its own extraction. A stage
result older than one of its hook scripts is rebuilt
(`scripts/sweep_hooks.sh`). The hand-off target ran on the final database
of F4 (one session per corner), not on F9's. Detailed routing needs about
28 GB, so two routes do not fit in 47 GB beside each other; an ECO route
beside a sign-off run left 2.2 GB free at worst.

Run F9 was not made from a clean clone: it reran the ECO stage and every
later stage of commit 7b27da1 in a copy of F8's build folder, whose inputs
up to routing are those of 086781f. The head of the branch adds the
smaller-net split of 8bf5cc4 to the ECO stage, which no sign-off run has
judged yet.
