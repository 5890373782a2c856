=========================================
Run R1: global routing of the C3 tree
=========================================

``make route`` was run on the clock-tree database of run C3 (commit
1ce32cb for the repair after global routing), to learn the failure classes
of the later stages on the trial netlist. The first global route was clean,
with about a fifth of the tracks used::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2        920400   407339     44.26%     0
   M3       1240250   343974     27.73%     0
   M4        951350   296857     31.20%     0
   Total    5667531  1249451     22.05%     0
   [INFO GRT-0018] Total wirelength: 917538 um

With global-route parasitics the block read -292.4 ps of setup and
-176.6 ps of hold. The bounded repair of ``grt_repair.tcl`` then ran::

   [INFO RSZ-0094] Found 932 endpoints with setup violations.
   final (1,500 moves)   -91.1 ps, 99 endpoints, u_predictor.u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 2463 endpoints with hold violations.
   final (3,000 moves)   -85.8 ps, u_ctrl.u_seq.cov_valid[3]/SI
   [INFO RSZ-0032] Inserted 725 hold buffers.

Detailed placement moved cells by 23,380 um in all, and the incremental
route that followed stopped the stage after 58 minutes::

   [ERROR GRT-0116] Global routing finished with congestion.

No database of the stage was written, and the incremental route printed no
congestion map, so where the overflow lay was not seen. The likely cause is
the hold buffers of the shift paths between trees, which pile up at the
steps between clock gates (4,882 of them from the tree stage, 725 more
here), on a route that was only patched.

1 Fixes
=======

.. table:: Fixes after run R1

   ========================================  ============  ===============================================
   Fix                                       Commit        Effect
   ========================================  ============  ===============================================
   Scan chains reordered by clock arrival    this record   every step between leaves goes to an earlier
   after the tree (``scan_reorder.tcl``)                   or equal clock, so shift paths need few buffers
   Whole block routed again after the        this record   no patched route after thousands of moves
   repair, instead of incrementally
   ========================================  ============  ===============================================

The port-enable misses that remained (predictor gate, -91.1 ps) are mended
in the RTL (commit 446f1fd). The trial netlist was not routed again: the
next route is that of the smaller netlist.
