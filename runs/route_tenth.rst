===============================================================================
Run F17: the split clock nets set on the routed tree
===============================================================================

Run F16 (``runs/route_ninth.rst`` section 8) split the ingest's and the
history's slow gated-tree nets behind buffers, routed with 0 DRC markers
and no pin over the slew limit, and was rejected by the ECO's verdict with
setup -76.9 ps in the ingest. This record measures why, gives the change
that answers it, the trials that chose it on F16's first pass, and run F17.
Every run is at the flow's 8 threads; trials ran at 6 threads in sessions
of their own.

1 The split on the routed tree
==============================

Two ``sta`` sessions read every clock buffer's arrivals (slow corner,
``arrival_max_rise``): one on F14's routed block with the ECO's
extraction of it, one on F16's result with its extraction. A third ran
F16's clock step alone on F14's routed block (the same messages as F16,
``FLW-0937`` and ``FLW-0938``) and read the same buffers on the step's
estimates.

* Every group of the ingest's gated tree came out later once routed than
  its estimate: at the group buffers' inputs by 38.8 ps
  (``eco_clock_split_3_1``, 4 delay buffers), 37.9 ps (3_2, 4), 16.4 ps
  (3_3, 1), 39.4 ps (3_4, 8), 49.4 ps (3_5, 9), 34.8 ps (2_1, 9) and
  40.0 ps (2_2, 10); the history's groups by 7.4 to 24.4 ps. On the 925
  clock pins of the ingest, F16 read from -3.3 to +53.4 ps against the
  estimate (+41.4 ps on the mean), and from -28.1 to +61.7 ps against
  F14 (+37.4 ps).
* The error does not follow the number of delay buffers alone (the
  history's six-buffer groups erred less than the ingest's four-buffer
  ones); it grows with the group's distance from the old driver along
  the new root net. A routed chain buffer took 17.6 to 19.3 ps where the
  step counts 16 ps, and the first of each chain, which drives the wire
  from the root, up to 50.7 ps.
* The leaf-buffer inputs read 11 to 45 ps of slew on F16 (from up to
  467 ps on F14): the split itself works once routed.

The estimate of a new clock net (``set_wire_rc -clock -layer M5``) is not
near enough to set a group's arrival on. Its routed delay is.

2 Changes
=========

+-------------+--------------------------------------------------------------+
| Commit      | Change                                                       |
+=============+==============================================================+
| ee8540f     | The first pass records each group buffer's loads' mean       |
|             | arrival before the split (``eco_clock_split.txt``). A first  |
|             | pass that split a clock net is carried to the second pass    |
|             | whatever its figures (``FLW-0917``); the second pass takes   |
|             | chain buffers out of each group or adds them, on the routed  |
|             | delay of a chain buffer, until the group lies within half a  |
|             | buffer of that mean (two rounds, ``FLW-0907`` to ``0910``),  |
|             | and its verdict judges both passes against the first pass's  |
|             | start (``FLW-0915``, ``0916``); rejected, the routed block   |
|             | stays                                                        |
+-------------+--------------------------------------------------------------+
| ab2fdd8     | Second pass: while the worst setup path starts or ends below |
|             | a group, the capturing group moves one chain buffer later or |
|             | the launching group one earlier, whichever gains more (at    |
|             | least 2 ps), with hold within 10 ps of where it was and the  |
|             | port registers within the guard (``FLW-0918`` to ``0920``)   |
+-------------+--------------------------------------------------------------+
| 71d0bc4     | Second pass: a chain keeps its head, so that the root net    |
|             | that drives the heads keeps the first pass's route; a group  |
|             | without a chain, or with its head alone, is not moved        |
|             | earlier (``FLW-0908``)                                       |
+-------------+--------------------------------------------------------------+
| 3689132     | A kept second pass whose setup or hold is under 3 ps goes    |
|             | through a third pass on its own extraction, judged against   |
|             | its own start                                                |
+-------------+--------------------------------------------------------------+

None of them changes what the first pass does to the block, so F16's
first pass is also the first pass of all four commits.

3 Trials on F16's first pass
============================

The trials read F16's result (``5_route_eco.odb``) and its extraction
as the second pass would, with the first pass's record of the ten groups.

* ee8540f's step measured a chain buffer at 18.8 ps (57 buffers) and took
  out 16 buffers in its first round, 4 in its second: the groups ended
  within 12.7 ps of their old means, the worst ``eco_clock_split_1_3``,
  12.7 ps late with no chain to take from. Setup went from -76.9 to
  -39.6 ps: ``u_srs_ingest.count[2]`` -39.6 ps from ``read_ptr[0]``
  (group 3_4, 7.0 ps late of its mean) into a register of group 3_3
  (6.1 ps early), ``srs_tready`` -26.8 ps, ``count[0]`` -12.8 ps,
  ``count[1]`` -7.4 ps. The pass's repair then ended at -50.3 ps after
  its first setup repair and -16.9 ps after its second (``count[2]``
  -16.9 ps, ``count[1]`` -4.6 ps), with hold +12.0 ps.
* The first form of ab2fdd8's step stopped the session (signal 6): it
  read the worst path's endpoint after the timer had run again, when the
  path object was gone. The step now reads it first.
* ab2fdd8's step moved group 3_3 one buffer later (setup -26.5 ps, hold
  -9.6 ps unchanged) and found no move that gains 2 ps on ``srs_tready``
  (its launching group earlier left another path at -39.5 ps). The
  pass's repair then reached setup +15.1 ps and hold +12.0 ps by
  estimate (4 buffers, 8 cells resized; 41 hold buffers), with
  ``srs_tready`` 44.4 ps after the clk mean (window 47.05 ps).

4 Run F17
=========

F17 is ``make signoff`` in the clone of run F14 (``/work/r11``, F14's
routed block ``5_3_fillcell.odb``, whose inputs have not changed), from
the ECO stage. It started at ee8540f; the clone was brought to ab2fdd8
during the first pass's detailed route, so the second pass and the stages
after it ran at ab2fdd8.

Its first pass repeated F16's to the figure: the same clock step, the
same repair, the same detailed route (21,670, 2,352, 1,597, 44, 3, 3, 10
and 0 markers) and the same extraction:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 39.5 ps from the clk mean (from 69.0, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [INFO FLW-0917] ECO first pass carried to the second: setup -76.9 ps (from -30.1), hold -9.6 ps (from -29.6), port spread 39.5 ps, 0 DRC markers.

Its second pass set the groups as the trial had, moved group 3_3 one
buffer later, and its repair read +15.1 ps of setup and +12.0 ps of hold
by estimate (43 setup endpoints repaired with 4 buffers and 8 resized
cells; 41 hold buffers). It routed to 0 markers (21,782, 2,624, 1,705,
56, 4, 3, 3 and 0), and the verdict rejected it:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 43.7 ps from the clk mean (from 69.0, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [WARNING FLW-0986] ECO rejected: setup -48.1 ps (from -30.1), hold 8.3 ps (from -29.6), port spread 43.7 ps, 0 DRC markers; the routed block stays.

``sta`` on the rejected result read ``srs_tready`` -48.1 ps,
``count[2]`` -35.0 ps and the ingest's ``mask`` registers about -16 ps.
``srs_tready``'s launch, ``read_ptr[0]`` below group 3_4, had its clock
21.8 ps later than the trial's: the first buffer of 3_4's chain, on the
ingest's root net ``eco_clock_split_root_3``, read 69.0 ps from the root
buffer's output to its own, against 50.7 ps on the first pass's route.
The second pass had changed that root net's pins: the rebalance took out
group 3_3's only chain buffer, whose input was the root net, and the
move of 3_3 put a new buffer in its place, so the incremental global
route routed the root net again. Clock buffers on nets that the pass did
not touch read within 6 ps of the first pass's route (the solver's
leaves up to +5.7 ps). F17 was stopped in its Vt recovery, which ran on
the unrepaired routed block.

5 Run F18
=========

F18 is the second pass of 71d0bc4 on the same first pass. Since F16's and
F17's first passes gave the same block, markers and extraction, F18 did
not run the first pass again: the pass-1 database of F16 and the
extraction of F17's first pass were put in place of the first pass's
results, with its records of the groups and of its start
(``eco_clock_split.txt``, ``eco_reference.txt``), and the second pass ran
with the command of the ECO recipe. In it group 3_3 keeps its chain's
head (24.4 ps late of its old mean) and ``eco_clock_split_1_3`` has no
chain (12.7 ps late); the other eight groups were set in two rounds as
in the trial. Setup
read -27.2 ps after the clock step, on ``srs_tready``, with no group
move that gains 2 ps, and +15.1 ps, hold +12.0 ps, after the repair by
estimate.

The second pass routed the block again (21,321, 2,591, 1,493, 35, 1, 1
and 0 markers; 53 minutes, 29.1 GB at its peak), and the verdict kept
it:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 45.1 ps from the clk mean (from 69.0, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [INFO FLW-0985] ECO kept: setup -6.5 ps (from -30.1), hold 7.3 ps (from -29.6).

``sta`` on that result with its extraction (the flow's SDC read after the
parasitics, propagated clocks) read setup -7.11 ps on the output
``scan_out[5]`` (from ``u_srs_ingest.depth[2][2]``, below group 3_1,
whose clock pin read 792.7 ps), -6.48 ps on ``srs_tready`` and
+7.40 ps on ``count[2]``; hold +5.08 ps on ``u_srs_ingest.in_data[10]``.
The repair's estimate had read +15.1 ps: the routed result lost 21.6 ps
on ``srs_tready``.

Its setup under 3 ps led to 3689132 and a third pass, run in the same way
with the command of the recipe on the second pass's result and
extraction. Its clock step took one buffer out of groups 3_1 and 3_4,
moved ``srs_tready`` (45.7 ps after the mean; setup -0.4 ps, hold
21.8 ps), ``u_predictor.accepted`` and ``accepted_user[0]`` up their
branch to the input net of ``clkbuf_1_1__f_clk_free_leaf_2`` and
``clkbuf_1_0__f_clk_free_leaf_2`` (about 24 ps earlier), with the two hold
buffers in front of ``srs_tready``'s data pin out, and left the port
registers 24.5 ps from the mean. Its repair read +15.1 ps of setup and
+12.0 ps of hold by estimate (22 hold buffers, 8 cells resized). It
routed to 0 markers (21,356, 2,760, 1,733, 41, 1 and 0), and the verdict
rejected it:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 22.6 ps from the clk mean (from 45.1, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [WARNING FLW-0986] ECO rejected: setup -19.7 ps (from -7.1), hold 7.0 ps (from 5.1), port spread 22.6 ps, 0 DRC markers; the routed block stays.

``sta`` read ``srs_tready`` -19.7 ps, ``count[2]`` -14.7 ps and the
``mask`` registers about -7 ps. The second pass's result is therefore the
ECO stage's result at 3689132.

``make signoff`` in the same clone (at 3c97b79, whose changes no stage
reads) then took the second pass's result through the Vt recovery and
the final stage. The recovery undid every round, since setup stayed
below its floor, and kept 1,242 swaps (RVT 70.4%, LVT 16.5%, SLVT 13.2%
of 81,781 cells; setup -6.4 ps, hold 7.3 ps, 0 pins over the slew
limit). Sign-off (1.6d) gave:

.. code-block:: text

   FAIL  slack        35 of 37 items passed
         fail setup/func/SS: -0.006385 ns (at least 0), u_srs_ingest.read_ptr[0]$_SDFFE_PN0P_/QN to u_srs_ingest.srs_tready$_SDFF_PN0_/D; 1 of 18578 endpoints miss
   FAIL  record       15 of 17 items passed
         fail setup_slack_ns: -0.006385, recorded as 0.012794 (within 0.0188)
         fail wire_length_um: 5.4614e+05, recorded as 5.2996e+05 (within 1.06e+04)
   SIGNOFF FAIL noctule_wcp (not signed off): 25 passed; failed: slack, clocks, electrical, record

``clocks`` and ``electrical`` failed only on rows of ``signoff/pending``
under which nothing failed any more: hold read +7.6 ps at FF, the port
registers 45.1 ps from the mean (window 47.05 ps), the clock pins 32.7 ps
at TT at worst, every pin under the slew limit at every corner (worst
275.6 ps at TT, 270.5 ps at FF), and ``scan_out[5]`` +17.2 ps of output
setup. DRC, LVS, equivalence, the drop (2.05%) and power (60.15 mW) passed,
with cell area 10,695 um2 and 74,080 synthesized cells. The same
``make signoff`` wrote every hand-off view and read it back
(``HANDOFF PASS``) and passed every own check on the final database:
four-state check, floorplan and scan, scan shift through all eight
chains (8,834 stages), clock skew and insertion, Vt shares (RVT 70.4%,
SLVT 13.2%). These are not release 1.1's: its block does not pass
sign-off.

6 Run F19
=========

F19 is ``make signoff`` in a clean clone of eb1b938 with an empty build
folder and an empty HOME, started beside F18 so that a later session can
take it on from its completed stages. It was stopped in its detailed
route to free memory for F18's third pass (two detailed routes at once
do not fit in 47 GB), and ``make route`` then took it on from its global
route (``5_1_grt.odb``). Its stages up to the route have the inputs of
F14's. That detailed route was ended by the out-of-memory killer after
47 minutes (27.9 GB at its peak), while F18's sign-off, hand-off views
and trials of section 7 ran beside it: a detailed route of this block
and a sign-off do not fit in 47 GB together. F19's results end at its
global route; its detailed route is to run again on its own.

7 A repeater for long wires on failing paths (trials only)
==========================================================

The ECO stage now gives a net on a path under the setup margin a
``BUFx12f`` halfway between its driver and its loads where the wire takes
more than 50 ps and every load lies more than 60 um from the driver
(``FLW-0927``, ``FLW-0928``), before its repair. It has run in two trials
and in no routed run:

* As a third pass on F18's second pass (``sta`` -7.11 ps at its start),
  it repeated ``net7970`` (77.4 ps of wire, loads 140 um away), and the
  repair ended at +15.1 ps of setup and +12.0 ps of hold by estimate
  with ``count[2]`` at +35.6 ps; the ingest no longer held the worst
  paths, which were the covariance update's MACs at +15.1 ps.
* As a first pass on F14's routed block, it repeated ``net8175`` (77.5 ps,
  97 um) and ``net7807`` (91.1 ps, five loads 109 um away), and the
  repair ended at -4.2 ps by estimate, as F16's first pass had without it
  (that pass is carried to the second whatever its figures).

Run F20 then ran it routed: the third pass of 1feabb8 (the ECO recipe's
command, by hand) on F18's second pass and its extraction, in the same
clone. Its clock step moved ``srs_tready``, ``accepted`` and
``accepted_user[0]`` up their branch as F18c's had, the step repeated
``net7970``, the repair read +15.1 ps by estimate, and the whole route
converged (0 markers). The verdict kept it:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 24.9 ps from the clk mean (from 45.1, window 47.05).
   [INFO FLW-0939] ECO route: 0 DRC markers.
   [INFO FLW-0985] ECO kept: setup -2.3 ps (from -7.1), hold 9.6 ps (from 5.1).

``sta`` on it read ``srs_tready`` at +9.1 ps (-6.4 ps in F18's sign-off)
and ``scan_out[5]`` at +1.4 ps; the worst endpoint is now
``u_cov_update.g_mac[3].u_cmac.re_rows[0][8]`` at -2.3 ps, the
covariance update's MAC path that was F15's worst (+8.2 ps in its
sign-off). No Vt recovery or sign-off has run on F20's block.

8 What is open
==============

Release 1.1 is not signed off and no tag ``v1.1`` is set. F20 (section
7) answers ``srs_tready`` and leaves the MAC path at -2.3 ps on the
flow's extraction. F18's block
passes every check of sign-off but one setup endpoint (``srs_tready``,
-6.4 ps) and the record of that slack and of the wire length. F15
(2d107e6, without the split) had +8.2 ps of setup, with the slew and
clock-pin failures that F18 no longer has.

What limits it: each pass's repair judges the paths of the ingest on
estimates that its route then moves by 20 ps and more, on a handful of
paths between the ingest's gated tree and the ungated ``srs_tready``
register. In F18's third pass the clocks moved as the step meant (groups
3_1 and 3_4 16 ps earlier, every other clock buffer within 4.7 ps of the
second pass's route), and ``count[2]`` still lost 22 ps against the
second pass. Its path, from ``read_ptr[1]`` in both results, differs in
one stage: the wire from ``place7980`` (``BUFx10``) to ``place7979``
(``BUFx12f``) took 126.9 ps to ``place7979``'s output in the second
pass and 149.7 ps in the third (148.4 ps in F16's first pass, on
``read_ptr[0]``'s path); every other stage is within 2.5 ps. That one
long wire lies on the worst paths of ``count[2]`` and ``srs_tready``, and
each whole route of the block moves it by up to 23 ps; no pass's repair
changed its cells. F16 to F18 brought the
split's slews and groups in line, but not that wire. What is left to
try:

* the long wire behind ``place7980`` (``net7970``): its driver stands at
  x = 255.7 um and both its loads at x = 117.3 um, and both passes routed
  its 138 um on M2 (139.0 um of M2, 17.7 um of M3). Section 7's repeater
  answers it (F20); the whole ECO stage with it, on F19's block once its
  detailed route has run alone, is the next run, with the MAC path that
  F20 left at -2.3 ps;
* the tree step building the ingest's gated tree without a 220 um
  first-level branch, so that no split is needed after the route, and the
  ECO no longer meets these paths with split groups;
* group 3_3's head, which the second pass may not take out without a new
  route of the root net: a smaller or larger cell in its place keeps the
  net's pins;
* the third pass's move of ``srs_tready`` up its branch onto a net that
  keeps its extraction, whose routed gain may fall short of its estimate.
