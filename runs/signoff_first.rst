=========================================
Run F1: first full sign-off run
=========================================

``make final`` took run R2 through the Vt recovery and the final stage, and
``signoff run signoff/noctule_wcp.toml -D results=<copy>`` judged a copy of
its results (commit bdaea88, RTL of the freeze). The run took 9 minutes::

   SIGNOFF FAIL noctule_wcp (not signed off): 16 passed; failed: gatesim,
   equiv, rtl, structure, crossings, power, ir, drc, clocks, electrical,
   record; open: slack, goals

1 Vt recovery
=============

``vt_recover.tcl`` found every loaded driver annotated (453 drivers
without a load carry no parasitics) and returned 9,425 cells to RVT::

   [INFO FLW-0965] Before recovery: setup -86.4 ps, hold -11.9 ps, floor -86.4 ps.
   [INFO FLW-0968] After recovery: 9425 cells swapped, RVT 80.5%, LVT 13.0%, SLVT 6.5% of 80807 cells.
   [INFO FLW-0969] After recovery: setup -86.4 ps (before -86.4), hold -11.9 ps (before -11.9).

Every swap keeps the cell's function (checked against the Liberty
functions of both flavours for all 76 pairs). The scan shift simulation
passed on the final database (8 chains, 8,846 stages).

2 Checks
========

The table lists each check that did not pass, with its figure.

.. table:: Checks that failed or stayed open in run F1

   ==========  ================================================================  ==========================================
   Check       Figure                                                            Cause, next step
   ==========  ================================================================  ==========================================
   equiv       40 solver registers and the weight SRAM's write enable differ     a logic change in the tree stage, found
               from the synthesized netlist                                      below
   gatesim     every test stalls on the final netlist (watchdog)                 the same fault
   rtl         1,690 registers differ from the RTL                               the same fault, and unmatched names
   power, ir   no activity: the workload stalls on the final netlist             the same fault
   slack       setup -81.3 ps at SS (56 endpoints, srs_tdata into the ingest     hold buffers on the port inputs; ECO stage
               port registers); hold -8.5 ps at FF (scan_in[2], 9 endpoints)
   clocks      port registers 119.7 ps from their mean (limit 47 ps); clock-pin  chain heads after the reorder; long leaf
               slew 194 ps at TT on 114 free-clock pins (limit 60 ps)            nets of the free-clock port registers
   electrical  210 pins over the 320 ps slew limit at SS (92 before recovery)    repair and the recovery do not guard slew
   drc         196 markers of M6.W.2, 44 of V7.M7.EN.1                           not yet examined
   crossings   293 paths between ``clk`` and ``axil_clk`` without an entry       the two clocks are now declared related
   structure   6 constant outputs, 30 unread inputs                              as specified; now listed with reasons
   record      ``runs/signoff.csv`` has no row                                   the next full run uses ``--record``
   goals       64 cycles a group against the locked 32                           one lane, listed as pending
   ==========  ================================================================  ==========================================

Placement, size, grid, bench, design, coverage, mutants, macros,
parasitics, corners, lvs, exceptions, constrained, sdc, routing and lock
passed.

3 The logic change
==================

The equivalence check was run on the databases of the earlier stages:
``3_place.odb`` proved equal to the synthesized netlist, ``4_cts.odb`` and
``5_route.odb`` did not, with the same 40 registers. A tree stage run again
on the same placement without buffer removal in its repair gave the same
difference, so the resizer was not the cause.

The cause is in ``scan_reorder.tcl``. To move the end of a chain it walked
back from ``scan_out`` through buffers to the old last flop, and moved the
input of the highest buffer. Where that buffer also drove logic (repair had
buffered the old last flop's output for both), the logic then saw the new
last flop. The walk now stops below the first buffer that drives anything
besides the scan output. The chain's first and last flops are also taken
from those nearest the clock's mean, which answers the port-register skew.

4 Own checks on the F1 database
===============================

.. table:: Own checks on the final database of run R2

   ====================  ==========================================================  =======
   Check                 Result                                                      Verdict
   ====================  ==========================================================  =======
   ``make scan_shift``   8 chains, 8,846 stages, every stage and scan_out as listed  pass
   ``make vt_final``     RVT 80.5%, SLVT 6.5% of 80,807 cells                        pass
   ``make clock_check``  functional port registers 57.9 ps from their mean at SS     fail
                         (limit 47 ps); AXI4-Lite 11.4 ps from its feeding
                         registers; skew over all registers 185.2 ps
   ``make xcheck``       no control output unknown after the resets                  pass
   ====================  ==========================================================  =======

The clock check leaves the scan ports out, which is why it reads less than
sign-off's port skew. After routing the free-clock port registers of the
ingest moved later than the tree stage estimated (their leaf nets are long),
and they set the spread.
