=======================================================================
Runs R4, E2, F3 and F4: leaf buffers, via stacks, a clean-checkout run
=======================================================================

Run R4 is ``make signoff`` in a fresh clone of commit 8bdaf4d with an
empty build folder and an empty HOME (``env -i``), at the flow's 8
threads. 8bdaf4d gives the free-clock registers leaf buffers of their own,
caps the M5 to M8 via stacks at 8 rows and adds the Vt recovery's slew
guard. Before its ECO stage began, the clone was moved to commit 12e97a7
(``git pull``; only the ECO and recovery scripts and the specification
changed), so the ECO of that commit (run E2) ran inside it. The same make
then ran the recovery, the final stage, the sign-off command (run F3) and
the own checks, and stopped with the failures listed below. Run F4 is
``make signoff`` again in the same clone after ``git pull`` to commit
1a42af5, which reran the ECO stage in its new form and everything after
it.

1 Tree and routing (R4)
=======================

.. table:: R4 against R3

   =============================  ==========  ==========
   Figure                         R3          R4
   =============================  ==========  ==========
   Setup after the tree           +0.1 ps     -35.9 ps
   Hold buffers at the tree       4,234       4,706
   GRT repair, start (GRT RC)     -200.2 ps   -265.9 ps
   After the second route         -115.1 ps   -50.4 ps
   TNS after the second route     -1.08 ns    -0.65 ns
   Hold buffers at GRT            778         1,077
   Overflow                       0           0
   Detailed route, markers        0           0
   Extracted setup                -166.4 ps   -26.6 ps
   Extracted hold                 -43.6 ps    -14.3 ps
   Extracted TNS                  n/a         -0.26 ns
   =============================  ==========  ==========

Lines from the tree stage::

   [INFO FLW-0959] 145 free-clock registers on 11 leaf buffers of their own.
   [INFO CTS-0010]  Clock net "clk_trunk" has 19 sinks.
   [INFO CTS-0010]  Clock net "clk_free_leaf_9" has 16 sinks.

The trunk's tree now serves the eight gates and 11 leaf buffers instead
of 154 pins, and the srs_tdata port paths no longer need the hold buffers
that cost R3 its setup. The worst setup after the tree is the ingest
gate's enable (from the reset synchronizer, 155 um away, into a gate
whose clock leads its registers by about 430 ps); the repair at global
routing mended it. The worst routed endpoints are ingest FIFO and port
registers, two scan inputs and the cov_store gate enable (21 endpoints,
-26.6 ps at worst); hold misses are on history write data and
``pred_tdata``.

Detailed routing took 47 minutes 47 seconds with a peak of 27.8 GB, and
the whole run from synthesis to the routed block took about 80 minutes.

2 ECO of commit 12e97a7 (E2)
============================

The ECO with placement estimates for changed nets and a second setup
pass (``runs/eco_first.rst``) took setup from -26.6 to **-550.5 ps** and
hold from -14.3 to +2.2 ps::

   [INFO FLW-0982] 2825 nets estimated again on the legal places.
   [INFO FLW-0981] 3010 nets touched by the repair, 2739 wires taken off.
   [WARNING GRT-0115] Global routing finished with congestion.

The repair inserted 52 slew buffers and 26 hold buffers and resized a
few cells, but legalizing with every cell free moved their neighbours,
and the 3,010 nets of all moved cells were routed again by an
incremental route that accepts congestion. The worst path after it
starts at ``srs_tuser[1]``, whose port net came back with 37.6 fF of
wire, through hold buffers on 20 fF wires. Commit 1a42af5 locks every
cell that the repair left alone while legalizing, keeps the nets on the
block's ports untouched, starts every ECO from the routed block, and
keeps the ECO's database only if a fresh extraction reads setup and hold
no worse than the routed block's (``eco_verdict.txt``). A trial of that
form on R4's routed block (E3) touched 556 nets instead of 3,010 and was
stopped in detailed routing so that F4 could use the memory.

3 Sign-off of E2's result (F3)
==============================

``make signoff`` ran the sign-off command on the recovered GDS of E2::

   SIGNOFF FAIL noctule_wcp (not signed off): 19 passed; failed: drc,
   record; open: rtl, power, ir, slack, clocks, electrical, goals

.. table:: Run F3 against run F2

   ==========  =======================================  =====================================
   Check       F2 (R3, no ECO)                          F3 (R4 with E2)
   ==========  =======================================  =====================================
   drc         196 M6.W.2, 43 V7.M7.EN.1                none on the 72 windows drawn; the
                                                        pending row now fails as unused
   slack       setup -151.8 ps, hold -43.6 ps           setup -493.3 ps (srs_tuser[1], E2's
                                                        reroute), hold -2.5 ps at FF
   clocks      clock-pin slew 131.6 ps on 112 ingest    port skew 51.6 ps (limit 47.05, 51 of
               port registers                           293 port registers); clock-pin slew
                                                        230.7 ps on 11 history registers
   electrical  115 pins over 320 ps at SS               148 pins over at SS
   rtl         1,657 registers not proved               1,654 (stock synthesis; see R5)
   ==========  =======================================  =====================================

The via stacks of 8 rows removed both DRC rules. The slack, slew and
clock-slew figures are E2's: the rerouted nets include the clock leaves of
the moved history registers.

The own checks after it: floorplan checks, Vt shares (RVT 78.9%, SLVT
7.8% of 81,685 cells, 8,104 cells returned by the slew-guarded recovery
with 148 slew pins before and after) and the scan shift simulation (8
chains) pass; the clock check fails: the ``clk`` port registers spread
53.7 ps from their mean (limit 47.0) and ``axil_clk`` is 35.8 ps later
than the ``clk`` registers that feed it (limit 30). The same check on
R4's routed block before any ECO reads 55.2 ps and 34.2 ps, so the tree
itself misses: after routing, the free-clock registers' mean (632.6 ps
at SS) lies 29 ps before the block's (661.6 ps), while the post-tree
delay chains had put every group within 10 ps on placement estimates.

``make signoff`` thus ran from a clean checkout to its end: it exited
with an error, as it must while sign-off fails.

4 The ECO in its new form and sign-off (F4)
===========================================

``git pull`` to 1a42af5 in the clone and ``make signoff`` again: the
restamped ECO scripts made the ECO stage run again from the routed block,
and everything after it followed. Lines from ``eco_route.log``::

   worst slack max -26.58
   worst slack min -14.25
   [INFO FLW-0983] 409 port nets left untouched.
   [INFO RSZ-0038] Inserted 52 buffers in 50 nets.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0984] 81405 unchanged cells held in place while legalizing.
   [INFO FLW-0981] 556 nets touched by the repair, 285 wires taken off.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0985] ECO kept: setup 0.3 ps (from -26.6), hold 2.8 ps (from -14.2).

The stage took about 36 minutes. The recovery then returned 8,225 cells
to RVT (RVT 79.1%, LVT 13.1%, SLVT 7.8% of 81,685 cells) with setup
+0.5 ps, hold +2.8 ps and no pin over the slew limit at SS on its own
extraction. Sign-off::

   SIGNOFF FAIL noctule_wcp (not signed off): 19 passed; failed: drc,
   record; open: rtl, power, ir, slack, clocks, electrical, goals

.. table:: Open checks in run F4

   ==========  ===============================================================  ======================================
   Check       Figure                                                           Cause, next step
   ==========  ===============================================================  ======================================
   slack       register setup at SS passes; output setup -12.9 ps at SS,        sign-off's extraction reads the scan
               ``root_file[12][7]`` to ``scan_out[7]`` (3 of 181 outputs);      outputs 13 ps slower than the flow's;
               hold -0.6 ps at FF, ``in_data[85]`` to ``fifo_data[2][85]``      the ECO's hold margin is 5 ps
   clocks      port skew 52.7 ps at SS (limit 47.05, 74 of 293 port regs);      routed free-clock mean 29 ps early;
               clock-pin slew 238.3 ps at TT on 11 history registers            leaf 7 of the history tree spans 70 um
                                                                                and carries an SRAM clock pin
   electrical  17 pins over 320 ps at TT (325.8 ps), 32 at FF (345.3 ps)        the flow repairs at SS and FF only
   rtl         1,652 registers not proved (926 RTL registers without a          register arrays; run R5 has the fix
               partner)
   power, ir   stop on the locked ``[power.macro_mw]`` fakeram_256x128 entry    locked limit
   goals       64 cycles a group against the locked 32                          one lane
   drc         passes on the 72 windows drawn                                   the pending row is removed
   record      setup and hold moved from F2's figures                           renewed with ``--only slack --record``
   ==========  ===============================================================  ======================================

Own checks: the four-state check, floorplan checks, Vt shares (RVT 79.1%,
SLVT 7.8%) and the scan shift simulation through all 8 chains pass. The
clock check fails: ``clk`` port registers spread 55.3 ps from their mean
at SS (limit 47.0 ps; the free-clock group's mean is 628.0 ps against the
block's 657.4 ps) and ``axil_clk`` is +38.2 ps from the ``clk`` registers
that feed it (limit 30 ps; +11.9 ps at FF). Both come from the tree as
routed, not from the ECO (R4's routed block read 55.2 and 34.2 ps).

Next steps: balance the tree's groups on routed parasitics (a clock ECO
that adds delay in front of the free-clock leaf buffers and trims the
``axil_clk`` chain), give each SRAM clock pin a leaf of its own, a hold
margin of 10 ps and a scan-output margin in the ECO, and the synthesis
change of run R5.
