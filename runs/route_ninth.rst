===============================================================================
Runs F15a and F15: the ECO stage on run F14's routed block
===============================================================================

Run F14's routed block (``runs/route_eighth.rst``) read setup -30.09 ps,
hold -29.64 ps and its ``clk`` port registers up to 69.0 ps from their mean
on the ECO stage's extraction, against release 1.0's -49.4 ps, -39.9 ps
and 72.1 ps before its ECO. What stopped F14 and F14b was the ECO stage
itself: its clock step broke ``srs_tready``'s setup, and its route of the
changed nets did not converge. This record gives the changes to the ECO
stage, the trials that chose them on F14's routed block, and the runs.
Every run is at the flow's 8 threads.

1 Changes
=========

+-------------+--------------------------------------------------------------+
| Commit      | Change                                                       |
+=============+==============================================================+
| 4e179da     | ECO clock step: a delay buffer comes out only if every setup |
|             | check below it keeps positive slack (``FLW-0932``); ECO      |
|             | route: every wire comes off and the block is routed again in |
|             | detail along the global routes (``FLW-0934``); a setup       |
|             | repair that stops leaves the stage going (``FLW-0935``)      |
+-------------+--------------------------------------------------------------+
| a2565b8     | ECO clock step: a late port register that no buffer removal  |
|             | serves moves alone up its branch (``FLW-0933``); the setup   |
|             | walk reads each net once a pass                              |
+-------------+--------------------------------------------------------------+
| 2d107e6     | ECO clock step: the move also takes out hold buffers before  |
|             | the register's data pin that its gain in hold pays for       |
|             | (``FLW-0936``), where its setup slack would not cover the    |
|             | gain                                                         |
+-------------+--------------------------------------------------------------+
| 836f96c,    | ECO clock step: tree nets over 260 ps split behind buffers   |
| a75b728     | with delay buffers that keep the registers' arrivals         |
|             | (``FLW-0937``, ``FLW-0938``); a clock pin over 45 ps gets a  |
|             | buffer beside it (``FLW-0990``), whose short net is not      |
|             | estimated                                                    |
+-------------+--------------------------------------------------------------+

2 The route of the changes
==========================

In F14 and F14b the ECO took the wires off the nets that its repair had
touched (734 of them) and routed them again. That route stayed at 411
markers from its fourth iteration to its 64th, and its later iterations
took no time: the markers sat where the router no longer worked. Of them,
37 were M1 spacing between clock nets' pins and the rails beside BUFx24
clock buffers whose neighbours had not changed, and 89 were M2 shorts,
mostly between the new cells' nets and wires that the route had kept.
A diff of the databases before and after the ECO (odb, each instance's
master, place and nets) found 590 new cells, 54 Vt swaps, 28 resized
cells and no changed instance on a clock net, so the clock nets' markers
came from the router, not from the edits.

The main route had converged from the same kind of placement to 0
markers in 8 iterations. The ECO therefore takes every wire off after
its global route of the changes, and the detailed router routes the block
again along the global routes, which the untouched nets keep. This costs
a whole detailed route (77.5 minutes in F14) where the route of the
changes took 25 minutes before it stalled.

3 The clock step's late port registers
======================================

Trials ran the clock step alone in a session of their own on F14's routed
block (``5_3_fillcell.odb``) and the ECO's extraction of it, with the ECO
stage's settings:

* With the setup condition alone (4e179da), the step took out
  ``clock_delay_buffer_10`` (18.1 ps), and then kept every other delay
  buffer above ``u_predictor.accepted_user[1]``: the nearest four lie
  above ``srs_tready`` (3.7 ps of setup left), the rest above the block's
  worst path (-27.5 ps). The port registers stayed 51.8 ps after the mean,
  over the window of 47.05 ps.
* Of the ungated tree's 24 leaf nets, the nearest with registers near
  the mean lie 90 um and more from those registers, so a move to
  another leaf was dropped. Moving the register up its own branch serves:
  ``accepted_user[1]`` and ``req_ready`` went to the input net of
  ``clkbuf_0_clk_free_leaf_2`` (48.6 and 48.4 ps earlier, 6.9 and 1.2 um
  away; setup 230.1 and 268.5 ps).
* ``srs_tready`` then stood 51.9 ps after the mean with 3.9 ps of setup
  and 6.9 ps of hold. Its worst path starts at
  ``u_srs_ingest.read_ptr[1]``, on the ingest's gated tree 77.6 ps after
  the mean, and ends through three hold buffers (85 ps). Two other ways
  were tried and dropped: moving ``read_ptr[0]`` and ``read_ptr[1]`` up to
  their leaf buffers' inputs gave ``srs_tready`` 36.4 ps of setup but hold
  -146.1 ps on 145 endpoints; and splitting the ingest's 220 um gated
  branch behind three buffers moved half of the ingest's registers 85 ps
  earlier against the other half (hold -62.2 ps, -3.7 ns in total). One
  level up (24.8 ps) with one hold buffer out left ``srs_tready`` 27 ps
  after the mean with +8.6 ps of setup and +11.0 ps of hold.
* Estimating a net that already carries the extraction, after a register
  joins it or a hold buffer leaves it, stopped the session (signal 11 in
  the estimator's ``computeAverageCutResistance``). Those nets keep their
  extraction; the verdict measures everything again once routed.

4 Runs F15a and F15b: stopped by hand
=====================================

Both are ``make signoff`` in the clone of run F14 (``/work/r11``), brought
to the commit named and run again from the ECO stage on F14's routed
block (``5_3_fillcell.odb``), whose inputs had not changed.

* F15a (4e179da) read setup -30.09 ps and hold -29.64 ps at its start, as
  F14 had. Its clock step left ``u_predictor.accepted_user[1]`` 51.8 ps
  after the mean, over the window, and it was stopped in its detailed
  route (21,848 markers after the first iteration), since that result
  would fail sign-off's port window whatever its route.
* F15b (a2565b8) moved ``accepted_user[1]`` and ``req_ready`` up their
  branch and left ``srs_tready`` 51.9 ps after the mean (``FLW-0988``);
  it was stopped in its detailed route for the same reason.

5 Run F15: the ECO stage
========================

F15 is ``make signoff`` in the same clone at 2d107e6, from the ECO stage on
F14's routed block. Its first pass:

.. code-block:: text

   [INFO FLW-0987] Delay buffer clock_delay_buffer_10 (18.1 ps) taken out above u_predictor.accepted_user[1]$_DFF_P_, 68.9 ps after the mean.
   [INFO FLW-0933] u_predictor.accepted_user[1]$_DFF_P_ (51.8 ps after the mean) moved to the input net of clkbuf_0_clk_free_leaf_2, 6.9 um away (48.6 ps earlier), 0 hold buffers out before its data pin (setup 230.1 ps, hold 9.9 ps before).
   [INFO FLW-0933] u_predictor.req_ready$_SDFF_PN0_ (51.6 ps after the mean) moved to the input net of clkbuf_0_clk_free_leaf_2, 1.2 um away (48.4 ps earlier), 0 hold buffers out before its data pin (setup 268.5 ps, hold -16.4 ps before).
   [INFO FLW-0936] Hold buffer hold10638 taken out.
   [INFO FLW-0936] Hold buffer hold13494 taken out.
   [INFO FLW-0933] u_srs_ingest.srs_tready$_SDFF_PN0_ (51.9 ps after the mean) moved to the input net of clkbuf_0_clk_free_leaf_2, 6.0 um away (48.5 ps earlier), 2 hold buffers out before its data pin (setup 3.9 ps, hold 6.9 ps before).
   [INFO FLW-0933] u_predictor.accepted_user[0]$_DFF_P_ (52.2 ps after the mean) moved to the input net of clkbuf_0_clk_free_leaf_2, 6.7 um away (48.5 ps earlier), 0 hold buffers out before its data pin (setup 248.2 ps, hold 0.7 ps before).
   [INFO FLW-0933] u_predictor.accepted$_SDFF_PN0_ (52.4 ps after the mean) moved to the input net of clkbuf_0_clk_free_leaf_2, 2.9 um away (48.6 ps earlier), 0 hold buffers out before its data pin (setup 307.8 ps, hold -20.7 ps before).
   [INFO FLW-0972] Clock ECO done: clk mean 743.7 ps, port registers up to 30.9 ps from it, 13 clock nets changed.

Then 77 slew buffers, 9 split nets, a setup repair to +15.3 ps by
estimate (17 buffers, 36 resized cells) and 305 hold buffers. The whole
detailed route took 49 minutes at 29.1 GB, with 21,809, 2,650, 1,591, 45,
2, 2 and 0 markers after its seven iterations. The pass took 61 minutes:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 31.2 ps from the clk mean (from 69.0, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [INFO FLW-0985] ECO kept: setup -5.1 ps (from -30.1), hold 3.4 ps (from -29.6).

Routed, the repair's +15.3 ps read -5.08 ps (``u_cov_update.g_mac[3]``'s
``re_rows[0][8]``) and -1.25 ps (the solver's clock-gate enable), the
estimate of the nets that the whole route took again being 20 ps off at
worst; hold read +3.42 ps at an SRAM write-data pin. The setup under 3 ps
sent the result through the second pass, on its own extraction:

.. code-block:: text

   final |  0 |  37 |  3 |  0 |  2 | +0.0% | 16.316 | -51068.7 | 0.0 | 0 | u_cov_update.g_mac\[1\].u_cmac.re_rows\[0\]\[15\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 44 hold buffers.

The second pass's opening figures (setup -28.33 ps, hold -20.11 ps) were
read before its clock step read the constraints again, so the port
budgets were still those of the mean without parasitics; its verdict
compares with those figures. This is a weakness of the stage's first
reading, which the repair, run after the reading again, does not share.

The second pass routed the block again in 44.5 minutes (21,330, 2,513,
1,728, 39, 4, 4 and 0 markers):

.. code-block:: text

   [INFO FLW-0989] Port registers up to 32.2 ps from the clk mean (from 31.2, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [INFO FLW-0985] ECO kept: setup 7.7 ps (from -28.3), hold 7.7 ps (from -20.1).

The Vt recovery then swapped 7,141 cells back (RVT 77.7%, LVT 13.6%,
SLVT 8.7% of 81,751 cells) with setup 8.2 ps and hold 7.7 ps on the
flow's extraction, and reported 25 pins over the slew limit before and
after.

6 Run F15: sign-off
===================

``signoff run`` (1.6d) on F15's final block gave

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 25 pins over; worst clkbuf_leaf_6_u_srs_ingest.gclk/A 0.4677 ns (at most 0.32)
         fail slew/func/FF: 28 pins over; worst clkbuf_leaf_6_u_srs_ingest.gclk/A 0.5104 ns (at most 0.32)
         (the same in TT and in the shift mode)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 64.858 ps (at most 60), u_solver.magnitude_or[0]$_SDFFE_PP0P_/CLK; 1 of 8834 pins over
   FAIL  record       16 of 17 items passed
         fail wire_length_um: 5.4606e+05, recorded as 5.2996e+05 (within 1.06e+04)
   SIGNOFF FAIL noctule_wcp (not signed off): 26 passed; failed: clocks, electrical, record

with setup +8.2 ps and hold +7.2 ps, the port registers inside their
window, DRC, LVS, equivalence, the drop and power passing, and these
figures: 74,080 synthesized cells, die 33,727 um2, cell area 10,689 um2,
wire 546,060 um, 60.06 mW, 46,360 timed endpoints.

* The slews over the limit are the inputs of the ingest's gated-tree leaf
  buffers: the tree step drove 24 of them over one net from x = 128.7 um
  to loads from 35 to 255 um, and 16 over one net from 50 to 90 um away
  (section 9 of ``route_eighth.rst``). The flow read them too (25 pins,
  ``FLW-0965``), but no stage of the flow repairs a clock net's slew.
* ``u_solver.magnitude_or[0]`` takes its clock from ``wire10397``, a
  repair buffer on the clock's feed, 116 um away (68.9 ps in the flow).
* The wire grew 3% with the two whole routes and the ECO's cells; the
  recorded figures are release 1.0's.

The handoff and own checks of F15 were stopped, since its block is not
the release's.

7 The clock step's slew repair
==============================

836f96c adds two steps to the clock step, before the late port registers
are read. A tree net whose loads see more than 260 ps (the flow read 9%
less than sign-off's FF corner) is split by x into groups of at most 8
loads at gaps of more than 30 um, each behind a BUFx12f at its centre,
and each group then gets BUFx4f delay buffers in front of its buffer, one
for each 16 ps by which its loads' outputs came earlier, so that the
registers keep their arrivals. A register clock pin over 45 ps gets a
buffer beside it. A trial on F14's routed block split three nets:

.. code-block:: text

   Clock net clknet_1_0_0_u_history.gclk split: 17 loads, worst slew 305.7 -> 24.4 ps, 3 groups, 12 delay buffers, arrivals within 13.2 ps of before.
   Clock net clknet_1_1_0_u_srs_ingest.gclk split: 16 loads, worst slew 467.4 -> 24.4 ps, 2 groups, 19 delay buffers, arrivals within 17.9 ps of before.
   Clock net clknet_1_0_0_u_srs_ingest.gclk split: 24 loads, worst slew 379.9 -> 24.4 ps, 5 groups, 26 delay buffers, arrivals within 27.6 ps of before.

and read hold -30.6 ps (-132 ps in total) after the clock step, against
-20.6 ps without the split. Without the delay buffers (a first form that
read stale arrivals) the ingest's registers came up to 159 ps earlier and
hold read -108.5 ps (-9.7 ns in total).

8 Runs F16a, F16b and F16
=========================

All three are ``make signoff`` in the same clone, from the ECO stage on
F14's routed block.

* F16a (836f96c) stopped in the clock step: estimating the short net
  between ``u_solver.magnitude_or[0]``'s clock pin and the buffer put
  beside it crashed the estimator (signal 11 in
  ``computeAverageCutResistance``), as the trials of section 3 had seen
  on other nets. a75b728 leaves that net unestimated.
* F16b (a75b728) split the three nets as in the trial and buffered
  ``magnitude_or[0]``'s clock pin, but the legalization after its repair
  held no cell in place and estimated 77,988 nets again: the slew step
  kept its arrivals in a variable named ``before``, which is also the
  name of ``eco_route.tcl``'s snapshot of the placement, since the clock
  step is sourced at that script's top level. It was stopped in its
  detailed route. 30d5052 renames the variable.
* F16 (30d5052) repeated F16b's clock step. Its setup repair ended at
  -4.2 ps by estimate on ``u_srs_ingest.count[2]`` (two endpoints under
  the margin), after 291 hold buffers, with 81,000 cells held while
  legalizing. Its whole detailed route converged (21,670, 2,352, 1,597,
  44, 3, 3, 10 and 0 markers), and the verdict rejected the result:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 39.5 ps from the clk mean (from 69.0, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [WARNING FLW-0986] ECO rejected: setup -76.9 ps (from -30.1), hold -9.6 ps (from -29.6), port spread 39.5 ps, 0 DRC markers; the routed block stays.

F16 was stopped there, since the stages after a rejected ECO run on the
unrepaired routed block. ``sta`` on the rejected result
(``5_route_eco.odb`` and its extraction, the flow's SDC read after the
parasitics) read setup -76.94 ps (-723.9 ps in total) and hold -9.63 ps.
Every failing setup endpoint is in the ingest: ``srs_tready`` -76.9 ps,
``count[2]`` -65.8 ps, ``count[0]`` -38.9 ps, ``count[1]`` -33.5 ps and
``mask[3][*]`` about -16 ps. No pin was over the slew limit at SS. The
split fixed the slews, but the delay buffers that were to keep the
ingest's arrivals were counted on placement estimates (clock wires on
M5), and routed, the ingest's groups came out at other arrivals than
before: within 27.6 ps by estimate, enough to break paths between the
groups and into ``srs_tready``, which the clock step had just moved on
the old arrivals.

9 What is open
==============

Release 1.1 is not signed off, and no tag ``v1.1`` is set. The best
result is F15 (2d107e6): 0 DRC markers, setup +8.2 ps and hold +7.2 ps in
sign-off, with three failures: the ingest's gated-tree slews, one clock
pin at TT, and the recorded wire length. The head's ECO stage (30d5052)
repairs the slews but, as F16 shows, loses the ingest's timing. What the
next attempts need:

* the ingest's gated tree built without a 220 um first-level branch by the
  tree step itself, so that neither the slews nor the ECO's compensation
  arise (section 9 of ``route_eighth.rst``); or, in the ECO, a split
  whose delay buffers rest on delays nearer the routed ones than the
  placement estimate of clock wires on M5;
* the clock pin of ``u_solver.magnitude_or[0]``, which the tree leaves on
  the clock's feed buffer 116 um away;
* ``runs/signoff.csv`` renewed (``--record``) once a result passes the
  other checks, since two whole routes added 3% of wire;
* the second pass's opening figures read before the constraints are read
  again (section 5), which makes its verdict lenient.

Not run on the repaired block: a sign-off that passes, the hand-off views,
the own checks, ``signoff run --release``, the leakage and pin-table
scripts and the layout picture.
