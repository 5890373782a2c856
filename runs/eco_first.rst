=====================================
Run E1: the ECO stage on run R3
=====================================

The ECO stage (``make eco``: ``flow/eco_extract.tcl`` then
``flow/eco_route.tcl``, commit 8bdaf4d, which equals 3b151b9 in both
scripts) ran on a copy of R3's routed database, at 6 threads, to learn
whether it runs to its end and what it gains. It did run to its end, in
about 57 minutes, with a clean route, but it made setup much worse.

1 What the stage did
====================

Lines from ``eco_route.log``::

   worst slack max -166.40
   worst slack min -43.65
   [INFO RSZ-0034] Found 58 slew violations.
   [INFO RSZ-0038] Inserted 58 buffers in 58 nets.
   [INFO RSZ-0094] Found 35 endpoints with setup violations.
   [INFO RSZ-0051] Resized 134 instances: 26 up, 1 up match, 0 down, 107 VT
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 389 hold buffers.
   [INFO FLW-0981] 3495 nets touched by the repair, 3048 wires taken off.
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO DRT-0199]   Number of violations = 8409.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The incremental global route ended with local congestion (it runs with
``-allow_congestion``), and the detailed router cleared every marker in
six iterations. The setup repair reported +0.6 ps and the hold repair
+5.0 ps on their own estimates.

2 What it gave
==============

The recovery stage's fresh extraction of the result read setup
**-596.9 ps** and hold -4.4 ps, with 175 pins over the slew limit (before
the stage: -166.4 ps and -43.6 ps). The worst path::

   srs_tdata[67] (in)                                   1098.0
   hold14754/Y (BUFx2_ASAP7_75t_R)   35.5 fF  294.0 ps  1197.3
   hold13625/Y (BUFx2_ASAP7_75t_R)   17.0 fF  144.5 ps  1437.0
   hold14755/Y (BUFx2_ASAP7_75t_R)   23.4 fF  194.9 ps  1576.4
   ...ten hold buffers in all...
   u_srs_ingest.in_data[67]$_DFF_P_/D                   2115.7   slack -596.9

The chain zigzags between buffers of three repairs (tree stage, global
route, ECO) placed from x = 249.6 to 281.3 um, about 25 um a hop. The
ECO's repairs had no wire model for the nets that they made: the session
reads the extraction, and the resizer has no estimate source for new
nets, so a new buffer's wires counted as nothing until they were routed.

3 Change
========

Commit 12e97a7: the ECO sets the placement estimate as the source for the
nets that the repair makes or changes (``est::set_parasitics_src
placement`` after ``read_spef``; a check in the same session showed that
this keeps the extraction on every other net), and after legalizing it
estimates the nets of every moved or new cell again and repairs setup a
second time before routing. A truncated trial of the new script on the
result of this run, stopped before routing, read setup +0.03 ps and hold
+5.0 ps on its estimates, with 1,610 nets estimated again. The stage has
not yet been run to its end in the new form on this database; the next
routed run uses it.

The hold need on srs_tdata came from the late, slow clock of the ingest
port registers in R3, which commit 8bdaf4d mends with leaf buffers of
their own.
