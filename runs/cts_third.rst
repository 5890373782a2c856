=========================================
Run C3: clock tree with two trunks
=========================================

``make cts`` was run on the placed database of run P3 (commit 66551e9)
with the first form of the trunk change of commit 10e9d0e: ``clk`` and
``axil_clk`` each drive a trunk buffer in the middle of the strip, and a
chain of ``BUFx4f`` in front of the AXI4-Lite tree brings its mean arrival
to the core clock's. The gate moves and the tree chains of that commit came
after this run. Setup repair was bounded at 400 moves, hold repair at 3,000.
The stock metrics report was skipped. The step took 7.5 minutes on 8 threads
and 2.9 GB.

The AXI4-Lite alignment worked as planned::

   [INFO FLW-0955] AXI4-Lite clock 312.2 ps ahead of the core clock.
   [INFO FLW-0955] AXI4-Lite clock 4.1 ps ahead after 17 delay buffers, 18.1 ps each.

The C2 failure (AXI4-Lite read data at -147 ps) is gone. Repair then met
two walls::

   0* | ... | -225.857 | -53255.1 | -10568.0 | 248 | u_srs_ingest.u_gate.u_icg/ENA
   final (setup, 400 moves)          -86.4 ps, u_srs_ingest.u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 3535 endpoints with hold violations.
   0 | ... | -167.398 | -73865.969 | u_solver.quant_lane_pipe[0][6]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4882 hold buffers.      (still -138.7 ps)

1 Diagnosis
===========

The path classes after repair (``runs/reports/c3_setup_classes.txt`` and
``c3_hold_classes.txt``, placement parasitics) and the clock check
(``c3_clock_check.txt``) give three causes.

* ``srs_tvalid`` and ``req_valid`` feed the enables of the ingest and
  predictor clock gates. A gate's clock leads the registers below it by its
  whole subtree (about 250 ps here), so these port paths had about 250 ps
  less than the 565 ps the port budget leaves (-112 ps and -85 ps). No
  repair move can mend that.
* The trees below the eight clock gates were balanced only coarsely: their
  slow-corner means lay between 610.8 ps (ingest) and 695.5 ps (history),
  and all registers spread from 571.9 to 788.5 ps. Scan chains stitched by
  location stepped between trees at random, and every such step was a
  shift path with up to 150 ps of skew against it. These are almost all of
  the 3,535 hold misses.
* The port registers of ``clk`` spread 122 ps about their mean at SS,
  against a window of 47 ps, for the same reason. ``pred_tready`` to the 128
  output data registers missed by 58 ps, a fan-out that repair had no moves
  left for.

Smaller misses inside the solver and update multipliers (-19 ps and less)
were still being repaired when the bound stopped it.

2 Fixes
=======

.. table:: Fixes after run C3

   ==========================================  =========  ===================================================
   Fix                                         Commit     Expected effect
   ==========================================  =========  ===================================================
   Port registers of ingest and predictor on   446f1fd    no port reaches a clock-gate enable
   the free clock
   Scan chains take one gate's flops in a row  a497d5f    few shift paths between trees
   Delay chains in front of early gates and    10e9d0e    tree means aligned, port registers in one window
   free-clock branches
   Clock gates moved to their registers' mean  10e9d0e    shorter gate-to-root wire, gate clock less early
   ==========================================  =========  ===================================================

The tree chains were tried on the same placement in a scratch folder (run
C3b, not kept): the gated-tree means moved from 652.7-713.7 ps to
700.6-718.5 ps, and the AXI4-Lite clock ended 1.1 ps from the core clock
after 22 buffers. That placement still had the old chains, so its hold
figures say nothing of the stitching fix. The free-clock branch chain was
added after C3b and has not run yet.

3 What was not checked
======================

The C3 database was routed (run R1) as it was, to learn the later stages'
failure classes. Clock slew, pulse width and the fast-corner setup of C3 were
not read.
