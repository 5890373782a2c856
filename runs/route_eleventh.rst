===============================================================================
Run F21: the SLVT step and the clean-clone sign-off of the rebuilt block
===============================================================================

Run F20 (``runs/route_tenth.rst`` section 7) answered ``srs_tready`` with
the long-wire repeater and left the covariance update's MAC path at
-2.3 ps on the flow's extraction. This record gives the path, the Vt
stage's answer to such a path (4b31e5b), its trial on F20's block, the
renewal of the recorded wire length, and run F21, ``make signoff`` in the
clean clone of run F19. Every run is at the flow's 8 threads; trials ran
at 4 threads in sessions of their own.

1 The MAC path that F20 left
============================

``sta`` on F20's result with its extraction (slow corner, propagated
clocks) read one endpoint under zero and three under 10 ps:

.. code-block:: text

   u_cov_update.g_mac[3].u_cmac.re_rows[0][8]$_DFF_P_/D   -2.28
   scan_out[5] (output)                                     1.41
   u_srs_ingest.srs_tready$_SDFF_PN0_/D                     9.12
   u_cov_update.g_mac[3].u_cmac.im_rows[0][23]$_DFF_P_/D    9.15

The worst runs from ``u_cov_update.op_y[117]`` through 16 cells of the
complex multiply and its adder tree. Fourteen are SLVT; one,
``_104461_``, is an RVT ``XOR2x2`` that takes 50.9 ps. Its wires are
long in two places (``place8108`` drives 27 loads, 44.6 fF, and the last
``XOR2x2`` drives 20.4 fF to the register, 135 ps of slew at its data
pin), but neither wire passes the repeater's 50 ps. Each whole detailed
route of the ECO moves single paths by up to 23 ps (F18c, F20), so that
a pass whose repair met a path can leave it a few ps under zero once
routed, on a path that the repair had no reason to touch.

2 SLVT on paths under the target (4b31e5b)
==========================================

The Vt stage (``flow/vt_recover.tcl``) runs on the filled block with a
fresh extraction. It now begins with SLVT rounds: every cell on the worst
path of each endpoint under 10 ps of setup goes to its SLVT twin, other
than cells on a clock net. The twin has the same footprint and pin
shapes, so no wire changes. A swapped cell goes back where the hold of
its outputs falls under 5 ps and lower than before the swap, and a round
that lowers the worst setup, or takes the worst hold under both 5 ps and
its figure before the round, is undone whole. The RVT recovery follows,
with its candidates read after the SLVT rounds and its floor the lower
of 15 ps and the setup after them. The swap list (``vt_swaps.tcl``) now
names each changed cell's routed and final master, and ``vt_apply.tcl``
applies either direction.

``sta::worst_slack_cmd max`` read -956.7 ps on the trial below after the
first round's eight swaps, while ``report_checks`` and the worst path of
every group read +9.1 ps, and the same swaps in a session that had not
searched paths before them read +9.1 ps from both. The stage now reads
its worst slack from the worst path of each group
(``find_timing_paths -group_path_count 1``).

3 Trial F20v: the Vt stage on F20's block
=========================================

The stage of 4b31e5b ran on F20's result, in place of a filled block
(fill cells change no timing):

.. code-block:: text

   [INFO FLW-0991] SLVT round 1: 3 paths under 10.0 ps, 8 cells to SLVT, 0 returned, setup 9.1 ps, hold 9.6 ps.
   [INFO FLW-0991] SLVT round 2: 1 paths under 10.0 ps, no cell on them can go to SLVT.
   [INFO FLW-0993] SLVT on failing paths: 8 cells, setup 9.1 ps (from -2.3), hold 9.6 ps (from 9.6).
   [INFO FLW-0966] Round at 400 ps:   1252 swapped,     3 returned, setup 9.2 ps.
   [INFO FLW-0966] Round at 200 ps:   1130 swapped,    26 returned, setup 8.5 ps.
   [WARNING FLW-0967] Round at 200 ps undone: setup stayed below the floor.
   [INFO FLW-0968] After recovery: 1249 cells swapped, RVT 70.4%, LVT 16.5%, SLVT 13.2% of 81809 cells.
   [INFO FLW-0969] After recovery: setup 9.2 ps (before 9.1), hold 9.6 ps (before 9.6), 0 pins over the slew limit.

The eight cells are the RVT and LVT cells of the two MAC paths under
10 ps (``_104461_`` alone, swapped in a session of its own, lifts
``re_rows[0][8]`` above ``srs_tready``'s +9.1 ps); ``srs_tready``'s path is SLVT throughout and stays
at +9.1 ps. The rounds at 120, 80 and 50 ps were undone as the one at
200 ps was (8.4 to 8.5 ps against the floor of 9.1 ps), as F18's were
against its floor of -6.5 ps. No final stage or sign-off ran on F20v.

4 The recorded wire length
==========================

``signoff run --only routing --record`` on F18's final database (a clone
of 4b31e5b with F18's build) renewed ``wire_length_um`` in
``runs/signoff.csv`` from 529,965 um (release 1.0) to 546,136 um (routing
check: 6 of 6 items passed). The rebuilt block's whole-route ECO lays
about 3% more wire than release 1.0's route (F15 546,060 um, F18
546,136 um). Every other recorded figure stands as release 1.0's.

5 Run F21: make signoff in a clean clone
========================================

F21 is run F19 carried on: ``make signoff`` in a clean clone with an empty
build folder and an empty HOME, at the pinned 8 threads. F19 built the
stages up to the global route at eb1b938, and its detailed route was
ended by the out-of-memory killer (``runs/route_tenth.rst``). The clone
was then brought to 645917a, whose stages up to the global route have
the same inputs as eb1b938's, and ``make route`` ran the detailed route
alone (46 minutes, 0 violations). The clone was brought to 4b31e5b and
``make signoff`` ran the ECO stage, the Vt stage, the final stage,
sign-off, the hand-off views and the own checks. During the ECO's first
pass the clone was brought to a2b40fd (the renewed record), and during
the Vt stage to 1d352d8 (the pending list without the setup, record and
release rows), neither of which changes a file that a stage reads;
sign-off read the pending list and record of 1d352d8.

The ECO stage ran three passes, each routed to 0 DRC markers:

.. code-block:: text

   [INFO FLW-0928] 2 long wires on failing paths repeated.
   [INFO FLW-0917] ECO first pass carried to the second: setup -42.1 ps (from -30.1), hold -6.7 ps (from -29.6), port spread 39.8 ps, 0 DRC markers.
   [INFO FLW-0918] Split groups set: setup -15.0 ps, hold -5.8 ps, port registers up to 45.0 ps from the mean.
   [INFO FLW-0928] 3 long wires on failing paths repeated.
   [INFO FLW-0985] ECO kept: setup -4.9 ps (from -30.1), hold 7.0 ps (from -29.6).
   [INFO FLW-0920] Group eco_clock_split_3_1 earlier by one chain buffer for scan_out[5]: setup -4.9 ps, hold -0.6 ps.
   [INFO FLW-0920] Group eco_clock_split_2_1 earlier by one chain buffer for u_srs_ingest.srs_tready$_SDFF_PN0_/D: setup 3.7 ps, hold -0.6 ps.
   [WARNING FLW-0935] Setup repair stopped: RSZ-0074; the stage goes on.
   [INFO FLW-0989] Port registers up to 23.4 ps from the clk mean (from 25.6, window 47.05).
   [INFO FLW-0985] ECO kept: setup -6.8 ps (from -11.1), hold 9.0 ps (from -0.6).

The second pass repeated ``net7970``, F18's long wire, and its repair read
+15.0 ps by estimate; the third read -11.1 ps at its start on its own
extraction and +13.5 ps by estimate after repair. Each pass's detailed
route took 44 to 50 minutes at a peak of 29.3 GB. The Vt stage:

.. code-block:: text

   [INFO FLW-0991] SLVT round 1: 2 paths under 10.0 ps, 1 cells to SLVT, 0 returned, setup 1.7 ps, hold 9.2 ps.
   [INFO FLW-0991] SLVT round 2: 1 paths under 10.0 ps, no cell on them can go to SLVT.
   [INFO FLW-0993] SLVT on failing paths: 1 cells, setup 1.7 ps (from -6.8), hold 9.2 ps (from 9.2).
   [INFO FLW-0968] After recovery: 1238 cells swapped, RVT 70.3%, LVT 16.5%, SLVT 13.2% of 81817 cells.
   [INFO FLW-0969] After recovery: setup 1.8 ps (before 1.7), hold 9.2 ps (before 9.2), 0 pins over the slew limit.

The one cell is ``_104461_``, the RVT ``XOR2x2`` of the MAC path of
section 1, which the third pass had again left at the bottom. The path
left at +1.7 ps is ``srs_tready``'s, SLVT throughout. The rounds of the
RVT recovery at 200 ps and below were undone (setup 0.9 to 1.0 ps against
the floor of 1.7 ps).

Sign-off (``build/signoff/full``):

.. code-block:: text

   SIGNOFF PASS noctule_wcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +1.8 ps in ``func`` at SS (``read_ptr[0]`` to ``srs_tready``),
hold +7.6 ps at FF (``ing_wdata[76]`` to ``hist0.wdata_q[76]``), the clk
port registers within 23.4 ps of the mean at SS (window 47.05 ps), the
worst clock pin slew 32.9 ps at TT (limit 60 ps), the worst data pin slew
296.7 ps at SS (limit 320 ps), drop 2.05% on VDD (14.4 mV) and 1.94% on
VSS, power 60.15 mW at TT (leakage 1.436 mW), 0 DRC violations, wire
length 546,415 um, cell area 10,698 um2 and 81,859 placed cells. The
record passed (17 of 17) against release 1.0's figures and the renewed
wire length.

6 Hand-off views, own checks and the release run
================================================

``make signoff`` then wrote every hand-off view from sign-off's database
and extraction and read them back in ``sta`` alone:

.. code-block:: text

   HANDOFF SLACK func  slow    setup     1.83 ps  hold    11.67 ps
   HANDOFF SLACK func  typical setup   116.09 ps  hold    15.32 ps
   HANDOFF SLACK func  fast    setup   162.47 ps  hold     7.61 ps
   HANDOFF SLACK shift slow    setup  5259.92 ps  hold    11.67 ps
   HANDOFF SLACK shift typical setup  5754.48 ps  hold    15.32 ps
   HANDOFF SLACK shift fast    setup  6000.59 ps  hold     7.61 ps
   HANDOFF CHECK PASS: /work/rel11/build/handoff read in sta, func and shift at SS, TT and FF
   HANDOFF PASS: every view written and read back

Sign-off read 1.83, 116.91 and 162.91 ps of setup and 11.67, 15.32 and
7.61 ps of hold in ``func`` at SS, TT and FF, so the views lie within
0.9 ps of it. Every own check passed on the final database: ``XCHECK
PASS``, the floorplan checks, ``SCAN PASS 8 chains, 8834 stages, 1448
shift cycles``, ``CLOCK CHECK PASS`` and the Vt shares (RVT 57,555 cells,
70.3%; SLVT 10,791, 13.2%; 81,817 cells). The clock check read the clk
and axil_clk registers that cross between the domains at means of
732.7 and 714.9 ps at SS (offset -17.8 ps).

``signoff run signoff/noctule_wcp.toml --release -j 6 --out
build/signoff/release`` on the same database gave ``SIGNOFF PASS
noctule_wcp: 29 passed`` with the release bars (release true, nothing not
run) in 22 minutes. ``make vt_leakage`` read the cells' leakage at
0.1346 mW before and 0.1327 mW after the recovery at TT, and 0.9701 and
0.9546 mW at SS (the SRAMs' 1.289 mW is an estimate); the Vt share script
on the filled block before the recovery read RVT 68.8%, LVT 17.9% and
SLVT 13.2%. ``make pin_table`` and the layout picture were written from
F21's final database: ``srs_tvalid`` and ``srs_tready`` now sit inside
the SRS bus's span on the north edge (x = 241.4 and 245.2 um, from
276.5 and 276.8 um on release 1.0's block).

7 What is open
==============

Release 1.1's block is signed off. Its margins are thin: setup +1.8 ps
(``srs_tready``, whose path is SLVT throughout) and hold +7.6 ps at FF,
on sign-off's typical-rule extraction at every corner. A rebuild with a
change anywhere before the ECO stage takes a new route, whose whole-route
moves of up to 23 ps the ECO's passes and the SLVT step have to absorb
again. The RVT recovery kept only its first round (1,238 cells), since
each later round moved ``srs_tready``'s path by 0.6 to 0.8 ps below the
floor that the SLVT step had left; the Vt shares still lie well inside
their limits. The compact derivative is not signed off
(``runs/compact_first.rst``).

8 Sign-off at the tagged commit
===============================

The clone was then brought to the tagged commit 957f6cf and ``make
signoff`` ran again in it. Every stage up to the fill was up to date. The
Vt stage, which always runs, wrote the same swap list, and the final
stage wrote a final database equal byte for byte to F21's. Sign-off
gave ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with all 96 figures equal to F21's but
one: the mutant run caught 29 of 30 mutants (28 of 30 in F21; the
control set 18 of 20 in both). It then wrote and read back every
hand-off view (``HANDOFF PASS``, the same slacks as F21's) and passed
every own check (``XCHECK PASS``, the floorplan checks, ``SCAN PASS 8
chains``, ``CLOCK CHECK PASS``, the Vt shares).

A weak point seen on the way: ``eco_route.tcl``'s verdicts and
``eco_clock.tcl`` still read ``sta::worst_slack_cmd``. No mismatch with
``sta`` or sign-off has been seen there, but it has not been checked as
the Vt stage's was.
