============================================================================
Runs R8 to R10 and F8: gate_open, SRAM clock buffers, word-by-word synthesis
============================================================================

Run F7 left three items open that the flow can reach: the clock slew of a
history leaf that carried two SRAM clock pins, the proof against the RTL
(register arrays renamed by synthesis), and the ingest clock gate's enable
path, which stood in the way of the synthesis fix (``synth_map.rst``). The
runs below took them in turn. Every run used the flow's 8 threads but R9
and R9b, which used 6; R10 repeated R9 at 8 threads to the digit.

1 Run R8: SRAM clock buffers on the stock synthesis
===================================================

Branch ``sramclk``, commit c3253cb: commit f1d0b1a with the SRAM clock
buffers of the tree step (7d062bb) and the SDC read after the wires are
estimated in the tree step (c3253cb), ``make signoff`` in a clean clone.
Each SRAM clock pin gets a ``BUFx12f`` beside the pin, driven from the net
that feeds the leaf buffer of the nearest register below the same gate::

   [INFO FLW-0953] u_history.hist0.u_hi         on a buffer of its own from clknet_1_1_0_u_history.gclk (nearest register 11.2 um away)

The ingest gate's enable stayed the worst path and grew worse:

.. table:: Run R8 against run R4, to global routing

   ==============================  ============  ============
   Figure                          R4            R8
   ==============================  ============  ============
   Setup after the tree            -35.9 ps      -55.6 ps
   GRT repair, setup end           n/a           -53.4 ps
   After the second route, setup   -50.4 ps      -150.7 ps
   After the second route, hold    -22.7 ps      -47.9 ps
   TNS after the second route      -0.65 ns      -4.50 ns
   Overflow                        0             0
   ==============================  ============  ============

R8 was stopped in detailed routing, since an ECO stage that closed 50 ps in
F7 had no prospect of 150 ps.

2 The ingest gate's enable
==========================

The tree report of R4's database (``4_cts.odb``, placement parasitics)
shows where the time went::

   u_ctrl.rst_core_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)        819.4
   u_ctrl.rst_core_n$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)   74.4  893.8
   place10267/Y (BUFx3_ASAP7_75t_SL)        fanout 10   46.5  940.4
   ...                                     (reset tree: two buffers, an inverter, two buffers)
   _136880_/Y (NAND2x1_ASAP7_75t_SL)                    97.3 1237.7
   _136992_/Y (OR5x2_ASAP7_75t_SL)                      79.7 1330.3
   u_srs_ingest.u_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)    54.3 1384.5
   u_srs_ingest.u_gate.u_icg/CLK                             1434.9 (next edge)
   library setup time                                  -91.1
   slack                                               -15.3

The gates were forced open by ``core_rst``, which reaches every
synchronous reset of the block through its buffer tree, and the gate's
clock arrives 325 ps before the registers'. From QN to ENA the path spent
490 ps. Commit 19a4cee (RTL, ``rtl_freeze.rst``) gives the gates
``gate_open``, a register of ``u_ctrl`` loaded from ``rst_meta_n`` like
``rst_core_n``, so that it equals ``core_rst`` on every edge but drives the
eight gate enables only.

3 Run R9: gate_open and the word-by-word synthesis
==================================================

Branch ``gateopen``, commit e40ae70: R8's flow, the word-by-word synthesis
of ``synth_map.rst`` (``SYNTH_CANONICALIZE_TCL``, with ``seed_q[16]`` listed
as retimed) and ``gate_open``; ``make global_route`` at 6 threads. The
enable path left the top of the list after the tree (worst ``scan_out[6]``,
-17.5 ps at the end of the tree's repair, -18.5 ps after the delay chains) and the repair after global routing ended
at -8.2 ps. The second global route, which routed the whole block again,
moved clock wires, and the figures after it no longer matched those that
the repair had worked on (setup -59.0 ps, hold -32.9 ps, TNS -1.90 ns).

4 Run R9b: incremental second route
===================================

``flow/grt_repair.tcl`` routed the whole block again after its repair
because run R1 had added 3,700 buffers there and its incremental route
had overflowed. The tree step now adds the hold buffers (3,755 in R9) and
this repair adds about 650. Commit 086781f opens an incremental route
before the repair and closes it after the detailed placement, so that only
the nets that the repair changed are routed again; should that fail, the
whole block is routed again as before (``FLW-0980``). From R9's tree:

.. table:: Runs R9 and R9b, global route

   ==============================  ============  ============
   Figure                          R9 (whole)    R9b (incr.)
   ==============================  ============  ============
   Setup after the tree            -18.5 ps      -18.5 ps
   GRT start (GRT parasitics)      -314.5 ps     -314.5 ps
   GRT repair, setup end           -8.2 ps       -8.2 ps
   Hold buffers at global route    650           650
   After the second route, setup   -59.0 ps      -15.0 ps
   After the second route, hold    -32.9 ps      -0.2 ps
   TNS after the second route      -1.90 ns      -0.12 ns
   Overflow                        0             0 (no FLW-0980)
   ==============================  ============  ============

The commit message of 086781f calls R9 and R9b "probe G1"; the run table
names them R9 and R9b, since G1 is the first grid run.

5 Run R10
=========

``make signoff`` in a clean clone of e40ae70 at 8 threads gave R9's
figures to the digit through global routing, and was stopped in detailed
routing once R9b had shown the incremental route.

6 Run F8: make signoff in a clean clone
=======================================

``make signoff`` in a clean clone of 086781f, with an empty build folder
and an empty HOME, at 8 threads. Synthesis to global routing gave R9b's
figures to the digit. Detailed routing took 49 min 45 s and 26.9 GB, with
no violation left. The ECO stage's extraction of the routed block:

.. table:: Run F8, routed block and ECO

   ==============================  ============  ============
   Figure                          routed        after ECO
   ==============================  ============  ============
   Setup (flow extraction)         -26.1 ps      -20.9 ps
   Hold                            -30.0 ps      +9.1 ps
   Port registers from the mean    66.5 ps       66.5 ps
   ==============================  ============  ============

Two faults remained after the ECO.

* Port registers late. The own clock check on the routed block read the
  free-clock port registers of two leaves up to 66.5 ps after the mean
  (``in_valid`` on ``clk_free_leaf_3``, ``srs_tready``, ``req_ready`` and
  the request registers on ``clk_free_leaf_2``), behind the tree builder's
  delay buffers ``delaybuf_11_clk`` and ``delaybuf_13_clk``. The ECO's
  clock step could only add delay, so it left them.
* Setup. The ECO's repair read +15.1 ps on its estimates, and the routed
  and extracted result -20.9 ps on two endpoints (TNS -30.8 ps), both in
  the solver's block-exponent OR, from ``u_cov_store.cov0.rdata[1]``
  through 21 stages of SLVT logic to ``u_solver.magnitude_or[27]``.

F8's sign-off (``signoff run`` inside ``make signoff``, in the clean clone,
so that the lock folder was out of reach and ``lock`` read not applicable):
SIGNOFF FAIL, 20 passed.

.. table:: Run F8, sign-off

   ============  ==========================================================
   Check         Result
   ============  ==========================================================
   rtl           the proof against the RTL passes; the check failed only
                 because the pending row of the earlier runs stood
                 ("nothing fails under the pending row"); 133 of 28,264
                 compare points rest on 20,000 random cycles (the
                 solver's multiplier partial products)
   slack         setup -20.9 ps at SS (the two endpoints above), hold
                 +7.5 ps at FF
   electrical    signal slew over 320 ps on 17 pins at SS (worst
                 337.6 ps), 13 at TT and 18 at FF (349.9 ps)
   clocks        port skew 65.8 ps at SS (6 of 295) and 48.4 ps at TT;
                 clock-pin slew 112.5 ps at TT on 14 of 8,834 pins
                 (``clknet_leaf_26_u_srs_ingest.gclk``, 19 registers over
                 158 um); the history leaf of F7 is gone
   record        setup against the recorded +7.1 ps
   power, ir     stop on the locked macro entry, as before
   goals         the one-lane prediction figure, as before
   ============  ==========================================================

Placed cells 80,168 (10,549 um2). Own checks: four-state check, floorplan
and scan, scan shift (8 chains, 8,834 stages) and Vt shares (RVT 71.0%,
SLVT 12.7%) pass; the clock check fails on the port registers (65.8 ps).
``make signoff`` thus ran from a clean checkout to its end in about 3 h
35 min; for 55 min of that its Vt recovery was held (SIGSTOP) while the
ECO of run F9 routed beside it, since two routes do not fit in memory.

Commit 9fb88e7 takes the nearest delay buffer out above a port register
that lies past the guard (39.05 ps) after the mean, provided that no port
register below it then lies past the guard before the mean. A dry run of
the clock step on F8's routed block took ``delaybuf_11_clk`` (27.4 ps) and
``delaybuf_13_clk`` (28.8 ps) out and read the port registers at most
35.9 ps from the mean. Commit 7b27da1 sends a kept ECO result through the
ECO a second time, on the first pass's own extraction.

7 Run F9: late leaves and a second ECO pass
===========================================

F9 reran the ECO stage and every later stage on F8's routed block (its
build folder copied, ``5_route_pre_eco.odb`` removed), with the scripts of
commit 7b27da1, ``make signoff`` at 8 threads. Lines from the two passes::

   [INFO FLW-0987] Delay buffer delaybuf_11_clk (27.4 ps) taken out above u_srs_ingest.in_valid$_SDFF_PN0_, 66.5 ps after the mean.
   [INFO FLW-0987] Delay buffer delaybuf_13_clk (28.8 ps) taken out above u_srs_ingest.srs_tready$_SDFF_PN0_, 57.6 ps after the mean.
   [INFO FLW-0972] After the late leaves (2 buffers out): clk mean 695.0 ps, port registers up to 35.9 ps from it.
   [INFO FLW-0985] ECO kept: setup -21.3 ps (from -26.1), hold 9.2 ps (from -30.0).
   (second pass, on the first pass's extraction)
   [INFO FLW-0987] Delay buffer delaybuf_15_clk (28.3 ps) taken out above u_ctrl.rst_meta_n$_DFF_P_, 39.8 ps after the mean.
   [INFO FLW-0981] 151 nets touched by the repair, 124 wires taken off.
   [INFO FLW-0985] ECO kept: setup 6.5 ps (from -21.3), hold 10.1 ps (from 2.2).

The Vt recovery kept its floor at the ECO's +6.5 ps, so only its first
round stood (1,452 cells swapped; RVT 71.0%, LVT 16.3%, SLVT 12.7%).

.. table:: Run F9, sign-off: SIGNOFF FAIL, 22 passed

   ============  ==========================================================
   Check         Result
   ============  ==========================================================
   slack         passes: setup +6.5 ps at SS, hold +8.8 ps at FF; output
                 paths included
   clocks        port skew passes (25.1 ps of 47.05); clock-pin slew
                 112.5 ps at TT on 14 pins of the ingest leaf (open)
   electrical    fails: the same 17 signal pins as F8 (337.7 ps at SS,
                 350.0 ps at FF), on ``net9926`` (24 loads, 40 um from its
                 ``BUFx6f``) and ``net7724`` (one load, 111 um from its
                 ``BUFx3``), whose slew the repair judges on estimates
   rtl           the proof passes; the check fails only on the pending row
                 that the run's commit still held (132 of 28,264 compare
                 points on random cycles)
   record        passes against ``runs/signoff.csv`` (run F5's figures)
   power, ir     stop on the locked macro entry (open)
   goals         the one-lane prediction figure (open)
   ============  ==========================================================

Every other check passes: equiv, gatesim, structure, crossings, size,
placement, macros, grid, routing, DRC, LVS, corners, parasitics, sdc,
constrained, exceptions, bench, coverage and mutants. Placed cells 80,200
(10,551 um2). Own checks all pass: four-state check, floorplan and scan,
scan shift (8 chains, 8,834 stages), clock check (port registers 25.1 ps,
AXI4-Lite offset -0.8 ps) and Vt shares (RVT 71.0%, SLVT 12.7%).

Commit 8bf5cc4 splits nets of fewer than 32 loads too when their worst
load slew passes 290 ps, with the buffers halfway between the driver and
their loads. A dry run of the split on F9's routed block, taken before
the repair, split 73 nets in 85 s.

8 Run F10: smaller-net split
============================

F10 reran the ECO stage and every later stage of commit 3a082de (the split
of 8bf5cc4) on F8's routed block, in a copy of its build folder. ECO:
setup +7.7 ps, hold +10.3 ps after two passes; 0 pins over the slew limit
before recovery. Sign-off: SIGNOFF OPEN, 24 passed, none failed; open:
power, ir (locked macro entry), clocks (clock-pin slew 113.8 ps at TT on
the ingest leaf), goals (one lane). The electrical pending row is removed.
