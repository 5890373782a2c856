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
