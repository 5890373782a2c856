=====================================================
Runs S2, P4 and C4: the smaller netlist to the tree
=====================================================

The reworked datapath (carry-save 16x16 complex multiplier, solver on two
shared multipliers, one-lane predictor, port registers on the free clock)
was synthesized, placed and given its tree with the flow of commit 4d38dc0,
which adds the gate moves, the tree chains and the scan reorder of runs C3
and R1. The three stages took about 25 minutes on 8 threads.

1 Synthesis and placement
=========================

The size check now passes::

   PASS  size  2 of 2 items passed
         pass cells: 70150 cells (at most 96000), buffers and ties aside; 64000 planned
   figures: synth_cells=74546 logic_cells=70150 registers=8846

.. table:: Synthesis and placement against run P3

   ============================  ===============  ===============
   Figure                        P3 (66551e9)     P4 (4d38dc0)
   ============================  ===============  ===============
   Logic cells (size check)      115,620          70,150
   Registers                     10,100           8,846
   Core, um                      502.4 x 83.4     443.0 x 73.7
   Utilization at floorplan      52.2%            52.1%
   Placed cells                  122,311          73,435
   Setup WNS after placement     -2.9 ps          +24.7 ps
   RVT, SLVT of placed cells     57.5%, 25.6%     67.6%, 14.3%
   ============================  ===============  ===============

The floorplan and scan check passes on the placed database (eight chains,
8,846 of 8,846 flops).

2 Clock tree
============

The tree chains brought the gated trees together, and the AXI4-Lite chain
brought that clock to the core clock::

   [INFO FLW-0958] u_solver.u_gate.u_icg            mean 632.5 ps after the chains.
   [INFO FLW-0958] clk                              mean 645.2 ps after the chains.
   [INFO FLW-0955] AXI4-Lite clock 330.8 ps ahead of the core clock.
   [INFO FLW-0955] AXI4-Lite clock 7.8 ps ahead after 20 delay buffers.
   [INFO FLW-0924] Chain 1 reordered by clock arrival, 1249 flops.

Repair then closed hold and left setup 4.5 ps short on two endpoints::

   [INFO RSZ-0094] Found 395 endpoints with setup violations.
   0*    | -270.601 | u_srs_ingest.u_gate.u_icg/ENA
   final |   -4.490 | 2 endpoints, u_solver.u_cmac.sum[35]
   [INFO RSZ-0046] Found 1466 endpoints with hold violations.
   0     | -126.979 | u_solver.ws_wdata[65]/SI
   final |   10.005 | (hold margin 10 ps met)
   [INFO RSZ-0032] Inserted 4233 hold buffers.

The clock check passes (``runs/reports/c4_clock_check.txt``). The port
registers of ``clk`` lie within 39.9 ps of their mean at SS (window 47 ps),
and the AXI4-Lite registers 15.3 ps before the core registers that feed
them. The tree means of the eight gates now lie within 10 ps of each other
(632.5 to 642.8 ps at SS). Skew over all registers is still 129.5 ps, from a
few late leaves of the solver (up to 724.6 ps) that lie far from the rest of
its tree.

.. table:: Clock tree against run C3

   =====================================  ===========  ===========
   Figure (SS)                            C3           C4
   =====================================  ===========  ===========
   Mean insertion, ``clk``                650.1 ps     636.6 ps
   Spread of gated-tree means             84.7 ps      10.3 ps
   Port register spread about the mean    122.3 ps     39.9 ps
   AXI4-Lite against its feeding regs     +33.4 ps     -15.3 ps
   Hold endpoints before repair           3,535        1,466
   Setup WNS after tree repair            -86.4 ps     -4.5 ps
   =====================================  ===========  ===========

3 Not checked
=============

The 4,233 hold buffers are still many, and they were not sorted by path
class. Clock slew, pulse width and fast-corner setup of C4 were not read.
