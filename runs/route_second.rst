=====================================================
Run R2: routing the smaller netlist
=====================================================

``make route`` took the clock-tree database of run C4 (commit 4d38dc0,
with the whole-block reroute of 710d84b) through global routing, the
bounded repair, a second global route and detailed routing, on 8 threads.

1 Global routing
================

The first global route had no overflow and used about a fifth of the
tracks. With its parasitics the block read -261.2 ps of setup and -93.4 ps
of hold, against -4.5 ps and +4.3 ps with placement parasitics after the
tree. The bounded repair brought that to::

   [INFO RSZ-0094] Found 274 endpoints with setup violations.
   final | -31.366 | 2 endpoints, u_solver.u_cmac.u_mul_re.high_part[21]/D
   [INFO RSZ-0046] Found 754 endpoints with hold violations.
   final | -24.034 | u_solver.ws_user[1]/SI
   [INFO RSZ-0032] Inserted 101 hold buffers.

The second, whole-block global route ended without overflow (21.96% of
the resources), and read -46.3 ps of setup and -18.2 ps of hold.

2 Detailed routing
==================

Detailed routing converged in 38 minutes (26.4 GB at its peak)::

   Completing 100% with 0 violations.
   Total wire length = 538529 um.
   Total number of vias = 826729.

Extracted with the platform's rules (``vt_recover.tcl``, every loaded
driver annotated), the routed block reads -86.4 ps of setup at SS and
-11.9 ps of hold. The setup classes (OpenSTA on ``6_1_fill.odb`` with that
extraction, in ``runs/reports/r2_setup_classes.txt``):

* ``srs_tdata`` to the ingest port registers, 13 endpoints, -86.4 ps. These
  registers hang on the free clock, and their hold repair added delay
  that the setup side then lacks.
* the second stage of the 16x16 complex multiplier in the update engine,
  -57.1 ps, and the read data of the covariance store into the solver,
  about 300 um away, -44.9 ps.
* smaller misses on the solver start and the scan inputs.

.. table:: From the tree to the routed block

   ==============================  ==========  ==========  ==========
   Figure (SS setup, FF hold)      C4 tree     R2 global   R2 routed
   ==============================  ==========  ==========  ==========
   Setup WNS                       -4.5 ps     -46.3 ps    -86.4 ps
   Setup TNS                       -0.008 ns   -0.942 ns   -1.136 ns
   Hold WNS                        +4.3 ps     -18.2 ps    -11.9 ps
   Overflow, DRC markers           n/a         0           0
   ==============================  ==========  ==========  ==========

The routed misses go to the ECO stage (``flow/eco_route.tcl``), which
repairs on the extracted parasitics and routes the touched nets again.
