==========================================================================
Runs C5, C6, E3 and F11: leaf split, scan_en in the shift mode, closure
==========================================================================

The machine that held the build folders of runs F8 to F10 was replaced, and
with it every database. F10's own checks, figures and layout were not read
before that, so F10 stands only as its sign-off verdict in
``route_sixth.rst`` section 8. Every figure below comes from a run made on
the new machine, at the flow's 8 threads unless a run says otherwise.

1 Changes
=========

+-------------+--------------------------------------------------------------+
| Commit      | Change                                                       |
+=============+==============================================================+
| 2b7602d     | locked limits renewed: ``[power.macro_mw]`` per macro        |
|             | (``fakeram_256x64`` 3.5 mW on all nine halves,               |
|             | ``fakeram7_64x256`` 5.0 mW), prediction goal 64 cycles a     |
|             | group at one lane, die area goal 34,100 um2; the planned     |
|             | size corrected to about 80,000 placed cells (specification   |
|             | section 2.1)                                                 |
+-------------+--------------------------------------------------------------+
| ff192d3     | sign-off feed points written from the floorplan              |
|             | (``flow/bumps.tcl``, ``flow/power_sources.tcl``); the        |
|             | committed copy is checked against the build                  |
|             | (``power_sources_check``, in CI and ``make signoff``)        |
+-------------+--------------------------------------------------------------+
| 8cca3ba     | tree step: leaves whose registers span over 45 um are split, |
|             | and the widest leaf of every tree is reported                |
+-------------+--------------------------------------------------------------+
| 0f863f5     | shift mode: ``scan_en`` free, timed to every SE and TE pin   |
+-------------+--------------------------------------------------------------+
| 4b848f8     | ``make signoff`` checks the feed points and writes the       |
|             | hand-off views; leakage, ``scan_en`` path and pin table      |
|             | scripts; pending rows emptied                                |
+-------------+--------------------------------------------------------------+

2 Feed points
=============

The committed ``signoff/noctule_wcp.power.toml`` had been written on the
two-lane floorplan: VDD points at x = 471 and 479 um and VSS points at
x = 451 um, past the east edge of the 444.8 um die, and bump rows at
y = 17.9 and 67.9 um, centred on 42.9 um. ``flow/bumps.tcl`` now derives
the bump map from the die of the database that it reads: two rows 50 um
apart about the middle of the die (37.9 um, rows at 12.9 and 62.9 um),
VDD bumps from x = 25 um and VSS bumps from x = 50 um at a 50 um pitch
while a whole pad fits, three points on each M9 strap of the rail under
each 16 um pad. The floorplan of run F11 gives 18 VDD pads (108 points) and 16 VSS pads
(96 points), all inside the die, the same file as committed; the
check fails on a point outside the die or a pad over no strap of its
rail (``FLW-0944``, ``FLW-0945``).

3 Tree step: leaf spans (runs C5 and C6)
========================================

Runs C5 and C6 ran the tree step on the placement of commit 2b7602d (the
same netlist and placement as F11's). The tree builder's leaves over
45 um, as C6 read them before the split (``FLW-0960``; the register
counts include the tree builder's dummy loads):

.. table:: Leaves over 45 um, as the tree builder made them

   ====================================================  =========  ========  ===============================
   Leaf                                                  Registers  Span um   Split into (span um)
   ====================================================  =========  ========  ===============================
   ``clknet_leaf_26_u_srs_ingest.gclk``                  19         162.6     5 (10.0, 5.5, 0.0, 0.0, 2.3)
   ``clknet_leaf_9_u_cov_update.g_mac[0].u_cmac.clk``    16         74.7      4 (11.7, 7.7, 1.1, 7.3)
   ``clknet_leaf_8_u_cov_update.g_mac[0].u_cmac.clk``    11         64.6      3 (2.1, 10.2, 7.9)
   ``clknet_leaf_86_u_solver.fac.clk``                   16         63.8      2 (33.0, 13.8)
   ``clknet_leaf_11_u_ctrl.gclk``                        16         60.3      5 (13.7, 2.5, 0.3, 0.0, 0.0)
   ``clknet_leaf_70_u_cov_update.g_mac[0].u_cmac.clk``   20         52.7      3 (42.7, 4.4, 6.0)
   ``clknet_leaf_16_u_history.gclk``                     17         48.2      3 (6.5, 3.6, 42.3)
   ``clknet_leaf_115_u_cov_update.g_mac[0].u_cmac.clk``  17         47.3      2 (4.6, 44.0)
   ====================================================  =========  ========  ===============================

Spans are half perimeters of the box of a leaf's registers. The ingest
leaf is the one of F8 and F9 (158 um there). The first form of the split
(C5, stopped) also split trunk and delay-chain nets that clock two or
three registers directly (``delaynet_*``, ``clknet_1_*_clk_trunk``), which
would have changed the balance of whole subtrees; the second (C5, run to
its end) left out every net with a buffer, inverter or gate among its
loads, and so also the leaves with one of the tree builder's dummy loads
(widest left: 60.3 um, ``u_ctrl``). The committed form (C6) counts the
dummy loads as loads, and splits 8 leaves with 19 buffers. Its tree
report after the step (``cts_leaf_spans.rpt``):

.. table:: Widest leaf of each tree after the tree step, run C6

   ===============================  ======  =====================================================  ====  =======
   Tree                             Leaves  Widest leaf                                            Regs  Span um
   ===============================  ======  =====================================================  ====  =======
   ``u_cov_update`` gate            137     ``clknet_leaf_115_u_cov_update.g_mac[0].u_cmac.clk``   9     44.0
   ``u_history`` gate               31      ``clknet_leaf_16_u_history.gclk_split_2``              5     42.3
   ``u_srs_ingest`` gate            32      ``clknet_leaf_18_u_srs_ingest.gclk``                   33    39.9
   ``u_weight_store`` gate          29      ``clknet_leaf_8_u_weight_store.gclk``                  19    37.7
   ``u_solver`` gate                108     ``clknet_leaf_22_u_solver.fac.clk``                    15    36.4
   ``u_ctrl`` gate                  17      ``clknet_leaf_10_u_ctrl.gclk``                         13    35.4
   ``u_cov_store`` gate             39      ``clknet_leaf_17_u_cov_store.cov0.clk``                12    26.4
   ``u_predictor`` gate             67      ``clknet_leaf_61_u_predictor.gclk``                    14    24.9
   ``clk`` (free)                   24      ``clknet_1_0__leaf_clk_free_leaf_9``                   9     10.6
   ``axil_clk``                     8       ``clknet_3_5__leaf_axil_clk_trunk``                    16    8.2
   ===============================  ======  =====================================================  ====  =======

At the end of the tree step (placement parasitics, slow corner) C5 and C6
both read -5.1 ps of setup and -10.6 ps of hold (the hold repair stopped
on ``u_srs_ingest.srs_tready``, RSZ-0064); R9's tree step had ended at
-18.5 ps of setup.

4 Shift mode with scan_en free (run E3)
=======================================

``signoff run --early`` on the global placement of commit 2b7602d with
the shift mode's ``scan_en`` free passed lock, sdc, constrained,
exceptions and taps (SIGNOFF PARTIAL, 5 passed), with 46,360 timed
endpoints and one exception; the same placement with ``scan_en`` held at
1 gave 37,518 and two. The 8,842 more endpoints are the SE pins of the
8,834 scan flip-flops and the test enables of the 8 clock gates
(``scripts/scan_en_paths.tcl`` counts them on the ``scan_en`` tree).
The recorded figures of ``runs/signoff.csv`` (37,566 endpoints, two
exceptions) therefore move, and the ``record`` check of the first full run
with this mode fails on them until they are renewed from that run: a
routed database is needed for that (``signoff run --only
constrained,exceptions --record`` on the tree step's database stopped on
"extraction found no routed net"), and none existed on this machine
before F11.

5 Run F11: make signoff in a clean clone
========================================

``make signoff`` in a clean clone of commit 4b848f8 in ``/work``, beside
the locked limits, with an empty build folder (a link to a new folder under
``/var/cache``) and an empty HOME, at the flow's 8 threads, started at
03:54. The tree step gave C6's figures and tree report to the digit.

.. table:: Run F11, stages

   ==============================  ==================  ============================================
   Stage                           Time                Figures
   ==============================  ==================  ============================================
   Synthesis to placement          39 min              74,187 synthesized cells
   Tree step                       11 min              setup -5.1 ps, hold -10.6 ps (placement
                                                       parasitics); widest leaf 44.0 um; 19 leaf
                                                       buffers
   Global route and repair         31 min              start -301.7 ps; 1,144 hold buffers; after
                                                       the incremental second route setup
                                                       -17.6 ps, hold -2.5 ps
   Detailed route                  1 h 43 min, 27 GB   0 violations after the 6th iteration
   Routed block, ECO extraction    n/a                 setup -49.4 ps, hold -39.9 ps; free-clock
                                                       port registers up to 72.1 ps from the mean,
                                                       38.7 ps after the ECO's clock step
   ==============================  ==================  ============================================

Stages ran about twice as long as in F8 on the earlier machine (detailed
routing 1 h 43 min against 49 min 45 s), and the CI run ``ci6`` ran beside
its synthesis and placement.

6 Hand-off and scan_en scripts on F11's routed block
====================================================

While F11's ECO stage ran, ``flow/handoff_view.tcl`` and
``scripts/scan_en_paths.tcl`` were tried at the FF corner on a copy of
F11's routed block (``5_3_fillcell.odb``, before the ECO) with the ECO
stage's extraction of it (``5_route.spef``), in a scratch folder. These
are trials of the scripts, not figures of record: the views and paths of
record come from the database and the extraction that sign-off judges.

* ``handoff_view.tcl`` wrote ``noctule_wcp_fast.lib`` (315 kB) in 4
  minutes; ``report_parasitic_annotation`` found 452 unannotated drivers,
  the drivers without a load that the Vt recovery also leaves out. At FF,
  ``srs_tvalid`` reads a hold constraint of 336 to 354 ps and a setup
  constraint of -311 to -318 ps against ``clk``: the clock's insertion
  inside the block is part of each arc. The supply pins appear in the view
  as input pins of no capacitance. The abstract and netlists were written
  at SS by a copy of the script without the extraction, on the placement
  of C5 (a 79 kB LEF with VDD and VSS pins on the M9 straps and
  obstructions on M1 to M9, and both netlists).
* ``scan_en_paths.tcl`` found ``scan_en`` reaching 8,834 SE pins of
  ``SDFHx1`` and 8 test enables of ``ICGx2``. In the shift mode at FF the
  worst setup paths from ``scan_en`` had 6,053.5 ps of slack (``clk``,
  ``u_solver.fac.rdata[18]``) and 6,606.4 ps (``axil_clk``), and the worst
  hold paths 20.5 ps (``clk``, ``u_solver.ws_wdata[240]``) and 39.3 ps
  (``axil_clk``, ``u_ctrl.u_regs.s_axil_arready``), before the ECO.

7 Run F11: ECO stage (read while it ran)
========================================

First pass, on the routed block's extraction: ``ECO kept: setup 12.8 ps
(from -49.4), hold 3.5 ps (from -39.8)`` (``FLW-0985``), with 0 routing
violations. Its clock step took three delay buffers out above late port
registers (``FLW-0987``), which brought the free-clock port registers from
72.0 ps to 38.7 ps from the mean.

Second pass, on the first pass's extraction: the clock step read the port
registers up to 39.3 ps from the mean, and then its step for "the other
leaves" added one delay buffer after which they read up to 60.7 ps, over
the window of 47.05 ps (``FLW-0972``). This section first took that for a
fault of ``flow/eco_clock.tcl``; section 8 shows that the reading lost the
feed wire's delay and was not the arrival that routing would give. When
this section was written the second pass was routing (setup +15.3 ps,
hold +12.0 ps on its estimates); the session's end stopped it (section 9).
8 The second pass's clock step, read again
==========================================

Section 7 called the 60.7 ps after the second pass's step for "the other
leaves" a fault of ``flow/eco_clock.tcl``. A probe repeated the clock step
on F11's first-pass database and extraction (``5_route.odb``,
``5_route_pass1.spef``) and printed the port registers more than 36 ps
from the mean and the pins of the changed leaf, before and after the step:

.. code-block:: text

   before u_solver.u_cmac.u_mul_re.product[35]$_DFF_P_   656.2 (-39.3) leaf clknet_leaf_45_u_solver.fac.clk
   before pin clkbuf_leaf_45_u_solver.fac.clk/A 607.8
   before pin clkbuf_leaf_45_u_solver.fac.clk/Y 654.6
   after  u_solver.u_cmac.u_mul_re.product[35]$_DFF_P_   634.6 (-60.7) leaf clknet_leaf_45_u_solver.fac.clk
   after  pin eco9_clock_delay_buffer_1/A 578.7
   after  pin eco9_clock_delay_buffer_1/Y 604.9
   after  pin clkbuf_leaf_45_u_solver.fac.clk/A 604.9
   after  pin clkbuf_leaf_45_u_solver.fac.clk/Y 633.0

The new delay buffer's input reads 29.1 ps before the pin that it took
over, because the feed net keeps its extraction, which has no node for the
new pin, and so loses its wire delay there. The leaf buffer's own delay
fell from 46.8 to 28.1 ps, since it is now driven through a short wire
instead of the long feed wire. The first is an artifact of the reading,
the second is real: once routed, the leaf should arrive about 29 ps later
than it read, some 22 ps before the mean, inside the window. The step
itself is sound; what was wrong is that the ECO judged its result only on
setup and hold, and the clock step's last reading rests on estimates. The
ECO's verdict (``eco_route.tcl``, ``FLW-0989``) now also measures the port
registers' spread on the fresh extraction of its routed result, and does
not keep a result whose spread passes the window and is wider than at its
start.

9 Run F11: resumed without the second pass, and its sign-off
============================================================

The session that ran F11 ended while the ECO's second pass was in detailed
routing, which stopped it. ``make signoff`` was then run again in the same
clone and build folder (commit 4b848f8, empty HOME). The ECO stage's
target had been written before the second pass began, so make took the
stage as built, and the run went on from the first pass's result, which
``5_route.odb`` held: Vt recovery, the final stage, sign-off, the hand-off
views and the own checks. That is what the ECO stage of commit 80b0c82
does by rule, since the first pass left 12.8 ps of setup and 3.5 ps of
hold, both at 3 ps or more. F11 is therefore a clean-checkout run of the
block up to detailed routing, resumed once; it is not the clean run of
record, which is F12.

Vt recovery (``vt_recover.tcl`` on the flow's extraction of the filled
block, ``FLW-0965`` to ``FLW-0969``; shares from ``scripts/vt_share.tcl``
on ``6_1_fill`` and ``6_final``; leakage from ``make vt_leakage``):

.. code-block:: text

   Figure                 before (6_1_fill)   after (6_final)
   RVT                    55,573  69.1%       60,301  75.0%
   LVT                    14,627  18.2%       11,544  14.4%
   SLVT                   10,178  12.7%        8,533  10.6%
   cells                  80,378              80,378
   setup at SS            +12.8 ps            +12.8 ps   (flow's extraction)
   hold                   +2.5 ps             +4.7 ps    (flow's extraction)
   leakage at TT          1.4166 mW           1.4003 mW  (cells 0.1276 -> 0.1113, SRAMs 1.2890)
   leakage at SS          2.2154 mW           2.1081 mW  (cells 0.9264 -> 0.8191, SRAMs 1.2890)

The recovery swapped 4,728 cells back to RVT in rounds at 400, 200 and
120 ps of slack, and undid its rounds at 80 and 50 ps, whose swaps took
setup 0.2 ps below the floor that it keeps, the 12.8 ps that it started
from. The cells' leakage fell by 13% at TT and 12% at SS; the SRAMs'
1.289 mW, which the recovery cannot touch, is most of the total.

Sign-off (``signoff run``, 1.6d, ``build/signoff/full``): SIGNOFF FAIL
with 28 checks passed, one failed, five not applicable. The one failure
was ``record``: ``runs/signoff.csv`` still held the figures of the old
shift mode (37,566 timed endpoints and 2 exceptions, against 46,360 and
1) and had no ``power_mw``. A second run with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions
--record`` on the same database wrote the file anew (commit 80b0c82).

.. code-block:: text

   setup/func/SS         pass  +12.794 ps  u_cov_update.op_y[112] -> u_cov_update.g_mac[3].u_cmac.im_rows[0][2]/D
   hold/func/FF          pass  +10.138 ps  u_ctrl.u_seq.upd_depth[2] -> u_cov_update.depth_q[2]/D
   hold/func/TT          pass  +20.714 ps   hold/func/SS  pass  +35.326 ps
   setup/shift/SS        pass  4.9797 ns   scan_en -> u_solver.fac.rdata[18]/SE
   port_skew/func/SS/clk pass  39.27 ps (at most 47.05), u_solver.u_cmac.u_mul_re.product[35] at 656.2 ps, mean 695.5
   slew/func/TT (clock)  pass  33.49 ps (at most 60), 0 of 8,834 pins over
   electrical            pass  0 pins over slew or capacitance at any corner; worst signal slew 305.4 ps at SS
   power                 pass  59.97 mW on the workload at TT (clock 5.96, SRAMs 44.48, leakage 1.41), 100% of pins annotated
   ir                    pass  VDD 1.67% (11.7 mV), VSS 1.88% (13.1 mV), at most 3%
   drc, lvs, equiv, rtl, gatesim, crossings, routing, placement, grid, macros, goals  pass

Worst paths of each mode (``scripts/worst_paths.py`` on the sign-off
reports, setup at SS and hold at FF):

.. code-block:: text

   func setup at SS
         +12.8 ps  u_cov_update.op_y[112]$_DFFE_PP_ -> u_cov_update.g_mac[3].u_cmac.im_rows[0][2]$_DFF_P_
         +13.5 ps  u_cov_update.g_mac[0].u_cmac.im_rows[0][5]$_DFF_P_ -> u_cov_update.g_mac[0].u_cmac.p_im[28]$_DFF_P_
         +13.7 ps  u_cov_update.g_mac[3].u_cmac.im_rows[2][18]$_DFF_P_ -> u_cov_update.g_mac[3].u_cmac.p_im[29]$_DFF_P_
   func hold at FF
         +10.1 ps  u_ctrl.u_seq.upd_depth[2]$_SDFFE_PN0P_ -> u_cov_update.depth_q[2]$_DFFE_PP_
         +10.3 ps  u_solver.wr_re[0]$_DFFE_PP_ -> u_solver.fac.wdata_q[0]$_DFF_P_
         +11.2 ps  u_predictor.hr_slot[1]$_DFFE_PP_ -> u_history.hist1.addr_q[0]$_DFF_P_
   shift setup at SS
       +4979.7 ps  scan_en -> u_solver.fac.rdata[12]$_DFFE_PP_ (SE)
       +4979.7 ps  scan_en -> u_solver.fac.rdata[18]$_DFFE_PP_ (SE)
       +4979.8 ps  scan_en -> u_solver.fac.rdata[13]$_DFFE_PP_ (SE)
   shift hold at FF
         (the same three paths as func hold at FF)

The setup margin is the covariance update's complex multiply-accumulate
(12.8 ps at SS); the hold margin is a handful of short register-to-register
paths (10.1 ps at FF). The shift mode's setup is the ``scan_en`` tree at
the 10 ns shift clock, with about 5 ns to spare.

``make scan_en_paths`` on sign-off's extraction, worst path from
``scan_en`` for each capturing clock:

.. code-block:: text

   corner  check  axil_clk                                clk
   SS      setup  6,273.65 ps  u_ctrl.u_regs.write_wait_core  5,029.38 ps  u_solver.fac.rdata[18]
   SS      hold      98.14 ps  u_ctrl.u_regs.s_axil_arready      62.18 ps  u_ctrl.drop_count[13]
   FF      setup  6,563.26 ps  u_ctrl.u_regs.s_axil_rdata[3]  5,951.55 ps  u_solver.fac.rdata[18]
   FF      hold      60.29 ps  u_ctrl.u_regs.s_axil_arready      30.00 ps  u_solver.ws_wdata[240]

The script's setup figures lie 50 ps over sign-off's (5,029.4 against
4,979.7 ps at SS on the same endpoint); the two read the shift mode's
input budget of ``scan_en`` each in its own way, and sign-off's figure is
the one of record.

``make handoff`` wrote every view (HANDOFF PASS), and every own check
passed on ``6_final``: four-state check, floorplan and scan, scan shift
(8 chains, 8,834 stages, 1,448 shift cycles), clock check, Vt shares
(RVT 75.0%, SLVT 10.6%). ``make pin_table`` on F11's final database wrote
``doc/pins.rst`` unchanged, and the layout picture of the README is drawn
from it (``make picture``).

10 Run F12: make signoff in a clean clone, the run of record
============================================================

``make signoff`` in a clean clone of commit 80b0c82 (``/work/f12``) beside
the locked limits, with an empty build folder (a link to a new cache
folder) and an empty HOME, at the flow's 8 threads, started at 11:31 and
ran to its end without a stop.

.. code-block:: text

   Stage                           Time          Figures
   Synthesis to placement          18 min        74,177 synthesized cells
   Tree step                        8 min
   Global route and repair         27 min
   Detailed route                  1 h 17 min    0 violations, 26.6 GB peak
   ECO, first pass                 1 h 5 min     kept: setup 12.8 ps (from -49.4), hold 3.5 ps (from -39.8),
                                                 port registers up to 39.3 ps from the mean (from 72.1)
   ECO, second pass                 -            not needed: setup and hold at 3 ps or more
   Vt recovery and final stage     52 min        setup 12.8 ps, hold 4.7 ps (before 2.5); RVT 75.0%, SLVT 10.6%
   Sign-off                        21 min        SIGNOFF PASS

Sign-off gave ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the lock compared (``0
of 1 locked files are missing or changed``), ``signoff/pending`` empty,
and ``record`` passing against the figures that F11 wrote. Of the 96
figures in F12's ``report.json``, 95 equal F11's (section 9) exactly; the
other is the RTL simulation's run time (4.54 s against 4.32 s). And
``scripts/worst_paths.py`` gives the same worst paths of each mode: the
run repeats at the pinned thread count, and the ECO stage of 80b0c82 did
on F12 what F11's resumed run did. The Vt recovery's figures, leakage
before and after, the worst paths and margins of each mode and the
``scan_en`` paths of section 9 therefore stand for F12, and are the
block's figures of record.

``make handoff`` wrote every view from F12's database and sign-off's
extraction (``HANDOFF PASS: every view written``), one session a corner;
the timing views differ by corner as they should (clock to ``pred_tvalid``
at the smallest load: 1,063.4 ps at SS, 789.5 ps at TT, 637.4 ps at FF,
read from F11's views, which F12's equal in their source). The own checks
passed on F12's ``6_final``:

.. code-block:: text

   XCHECK PASS
   PASS: floorplan checks
   SCAN PASS 8 chains, 8834 stages, 1448 shift cycles, seed 1
   clock     corner   regs    min ps   mean ps    max ps    skew   port regs    spread
   clk       slow     8741     616.1     695.4     807.7   191.6         295      39.3
   clk       fast     8741     390.5     448.0     548.4   157.9         295      29.3
   axil_clk  slow      103     678.1     679.8     681.5     3.4          75       1.7
   crossing slow   clk launch registers   171 mean 687.1 ps, axil_clk mean 679.8 ps, offset -7.2 ps
   crossing fast   clk launch registers   171 mean 434.9 ps, axil_clk mean 415.8 ps, offset -19.1 ps
   CLOCK CHECK PASS
   LVT 11,544 14.4%   RVT 60,301 75.0%   SLVT 8,533 10.6%   of 80,378   PASS: Vt shares

``make signoff`` exited 0 at 16:16, 4 h 45 min after it started.

After the run, in the same clone: ``make vt_leakage``, ``make
scan_en_paths``, ``make pin_table``, ``make picture`` and the Vt share
script on ``6_1_fill`` gave F11's figures of section 9 exactly (leakage
1.4166 to 1.4003 mW at TT and 2.2154 to 2.1081 mW at SS; shares before
recovery 69.1% RVT, 18.2% LVT, 12.7% SLVT; the same ``scan_en`` paths and
slacks), and the same pin table and picture, byte for byte.

``signoff run signoff/noctule_wcp.toml --release -j 6 --out
build/signoff/release`` on F12's database, beside the hand-off and own
checks, gave ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (``report.json``: release
true, nothing not run) in about 37 minutes.

11 Run F13: make signoff in a clean clone of the release commit
================================================================

``make signoff`` in a clean clone of the release commit 818de91 (tag
``v1.0``, ``/work/f13``) beside the locked limits, with an empty build
folder and an empty HOME, at the flow's 8 threads, started at 17:28 and
ran to its end without a stop. The tagged commit differs from 80b0c82
only in files that no build stage reads, and the run repeated F12.

.. code-block:: text

   Result                          F13 against F12
   3_place.odb, 4_cts.odb          same bytes
   5_2_route.odb, 6_final.odb      same bytes
   Sign-off report figures         94 of 96 equal (RTL simulation's run time, mutants' share)
   Hand-off timing views, LEF,     same bytes
   netlists
   Hand-off SPEF                   same but the *DATE line
   Hand-off GDS                    same records but the library and cell dates

Sign-off gave ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the lock compared and
``signoff/pending`` empty. The two figures that moved are the RTL
simulation's run time (4.59 s against 4.54 s) and the mutants' share. The
mutant draw of the whole design differed from F12's in one mutant on the
same sources: F13 drew the lost reset of ``active_shift``, a survivor that
no output can show (``runs/mutants.rst``), and caught 28 of 30 (F12: 29 of
30); control logic 18 of 20 in both. Setup +12.8 ps at SS, hold +10.1 ps
at FF, port register spread 39.3 ps, power 59.97 mW and the drop of
1.67% and 1.88% are F12's figures exactly.

``make handoff`` gave ``HANDOFF PASS: every view written``, and the own
checks passed on F13's ``6_final``, with F12's figures:

.. code-block:: text

   XCHECK PASS
   PASS: floorplan checks
   SCAN PASS 8 chains, 8834 stages, 1448 shift cycles, seed 1
   clock     corner   regs    min ps   mean ps    max ps    skew   port regs    spread
   clk       slow     8741     616.1     695.4     807.7   191.6         295      39.3
   clk       fast     8741     390.5     448.0     548.4   157.9         295      29.3
   axil_clk  slow      103     678.1     679.8     681.5     3.4          75       1.7
   CLOCK CHECK PASS
   LVT 11,544 14.4%   RVT 60,301 75.0%   SLVT 8,533 10.6%   of 80,378   PASS: Vt shares

``make signoff`` exited 0 at 22:54, 5 h 26 min after it started (F12: 4 h
45 min on the same stages). Sign-off's release run (``--release -j 6``)
was started on F13's database as soon as the full run had ended, with its
own output folder, beside the hand-off and own checks.

After the run, in the same clone, ``scripts/worst_paths.py``, ``make
vt_leakage``, ``make scan_en_paths``, ``make pin_table``, ``make picture``
and the Vt share script on ``6_1_fill`` gave F12's results: the worst
paths of section 9, leakage 1.4166 to 1.4003 mW at TT and 2.2154 to 2.1081
mW at SS, shares before recovery of 69.1% RVT, 18.2% LVT and 12.7% SLVT,
and the committed pin table and picture byte for byte.

The release run on F13's database (``signoff run
signoff/noctule_wcp.toml --release -j 6``, output folder
``build/signoff/rel``) gave ``SIGNOFF PASS noctule_wcp: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, release true and
nothing not run, from 22:40 to 23:17.
