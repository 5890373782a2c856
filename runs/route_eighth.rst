===============================================================================
Runs F14a, F14 and F14b: ingest write-slot reset, enable drivers, ECO retry
===============================================================================

Release 1.1 changes one reset value in the RTL, so the block was built
again from the RTL by ``make signoff`` in a clean clone. The first attempt
(F14a) stopped at global route, F14 is the same clone after one flow
change, and F14b reran its ECO stage. Every figure is at the flow's 8
threads.

1 Changes
=========

The commits of the release are listed below.

+-------------+--------------------------------------------------------------+
| Commit      | Change                                                       |
+=============+==============================================================+
| 80a5563     | ``wcp_srs_ingest``: each user's write slot resets to 1, the  |
|             | slot after the newest, so that a user's first occasion after |
|             | a core reset is written into a slot that a prediction at     |
|             | depth 0 does not latch; the model starts its write slots at  |
|             | 1 (its vectors are unchanged); SDC comment on ``scan_en``    |
+-------------+--------------------------------------------------------------+
| a73f521     | bench: ``commit_during_predict`` ends with a core reset, a   |
|             | held request of user 0 at depth 0 and user 0's first         |
|             | occasion                                                     |
+-------------+--------------------------------------------------------------+
| bab26d3     | interface specification and specification: register edges,   |
|             | stall and queueing rules, reset windows, refresh start,      |
|             | floorplan as built, per-user reset values                    |
+-------------+--------------------------------------------------------------+
| 99d7387     | tree step: each clock gate's enable driver moves to the      |
|             | median of the gate and its inputs' drivers; global-route     |
|             | repair goes on without incremental routing if that fails     |
+-------------+--------------------------------------------------------------+
| 339390d     | ECO stage: a detailed route that stops on a pin without      |
|             | access point runs again without that cell's wires            |
+-------------+--------------------------------------------------------------+
| 960b5ff,    | feed points of both outlines written again from the          |
| 54ea8ad     | floorplans of the repaired netlist                           |
+-------------+--------------------------------------------------------------+

2 The first occasion after a core reset
=======================================

At depth 0 a prediction latches the slots newest, newest - 1, newest - 2
and newest - 3 (modulo 6), which are 0, 5, 4 and 3 after a reset. The
write slot also reset to 0, so the ingest found the head's slot latched and
held it until the prediction's last beat had been transferred, while the
SRS stream of every user stalled. After any commit the write slot is the
slot after the newest, which no prediction latches, and the reset value 1
keeps that relation from the reset on.

The bench has reached its limit of 12 runs, so the new case ends the run
``commit_during_predict``. It resets the core for 4 cycles, holds
``pred_tready`` at 0, requests user 0 (16 zero beats with ``NO_WEIGHTS``),
sends user 0's first occasion 4 cycles later and waits 64 cycles. It then
requires USER_STATE to read depth 1 for user 0 and nothing for the others,
``NO_WEIGHTS`` set and ``OCC_DROPPED`` clear, DROP_COUNT 0 and
NOWEIGHTS_COUNT 1, all while the prediction still waits. The zero beats,
the refresh and two later predictions of user 0 (at depths 1 and 2, the
second with non-zero weights) are then compared bit for bit.

On the RTL of da2e151, with the new bench in a scratch worktree:

.. code-block:: text

   -- after core reset (cycle 83071)
   ERROR commit_during_predict: cycle 83157 time 78250268 ps: command 299: read of 020 gives 00000000, expected 00000001 under mask ffffff07
   SUMMARY commit_during_predict: 2 core and 1 AXI4-Lite resets, 1 offers refused in reset, 1 errors
   BENCH FAIL
   FAIL  bench        15 of 16 items passed, 21 s

On the RTL of 80a5563, ``signoff run --only lock,design,bench`` passed
16 of 16 items. ``--only lock,design,bench,mutants,coverage`` on a73f521
passed with 99.66% of lines and 99.27% of branches, and caught 28 of 30
mutants and 18 of 20 control mutants. The survivors are 15, 29, 100 and
106, the same four as F13's, each examined in ``mutants.rst``. The model
writes the same vectors with either reset value, so it cannot see this
class of fault, and only a case that asserts order at the ports does.

Weaknesses seen while writing the case, none of them changed:

* The bench has no command that asserts an empty SRS queue or a
  prediction still waiting at its port. The case reads register state
  instead, and an ``OP_WAIT_SRS`` during a hold fails only through the
  watchdog, after 120,000 cycles.
* The first refresh can end while the zero prediction still waits. The
  zero prediction reads bank 0 and the refresh writes bank 1, and the
  interface specification does not say which bank a zero prediction
  latches, so the case masks the bank bits of USER_STATE there.
* A prediction latches four slots even where it reads fewer (a zero
  prediction, or depth under 4), so a third occasion during a held zero
  prediction still stalls the SRS input. This follows section 8 of the
  interface specification as written.
* The interface specification allows a write's address and data to be
  accepted in different cycles, while the slave accepts them together.

3 Run F14a: the solver's enable after the tree
==============================================

F14a is ``make signoff`` in a clean clone of 80a5563 with an empty build
folder. During its placement the clone was brought to bab26d3, whose
changes (bench case, documents) no build stage reads. Synthesis gave a die of 444.833 x 75.82 um (273 rows, release 1.0
444.802 x 75.815 um), and placement -4.05 ps. The tree step ended at
-162.9 ps, with 4,299 hold buffers, on the solver's clock-gate enable:

.. code-block:: text

   u_ctrl.u_seq.sol_start/CLK        761.7   (ctrl's gated tree)
   _099851_/Y  AND3x1 at x = 305 um  956.9
   place8346/Y BUFx12f at x = 276 um 1007.5
   _135970_/Y  NAND2x2 at x = 122 um 1187.1   39.7 fF, slew 225.8 ps
   u_solver.u_gate.u_icg/ENA at x = 341 um  1314.1   slew 444.3 ps
   u_solver.u_gate.u_icg/CLK         328.2 + 941   setup 113.4 ps
   slack                             -162.9

The gate's clock leads the registers that launch into its enable by the
whole gated tree (761.7 against 328.2 ps), so enables are the tightest
paths of the block. The placer had put the NAND2 beside the gate's first
place, near its enable logic in ``ctrl``. The tree step then moves every
gate to the middle of its registers (``FLW-0956``), which took the solver's
gate 220 um east, and the enable's input from the solver (x = 305 um)
crossed the strip twice, to the NAND2 at 122 um and back to the gate at
341 um. The repair after the tree could not mend it.

At global route F14a read -267.7 ps, and the setup repair had worsened the
path to -367.9 ps when the incremental router stopped the stage:

.. code-block:: text

   60* | ... | -367.935 | -57364.9 | -11340.0 | 331 | u_solver.u_gate.u_icg/ENA
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (365, 61) usage=65535 limit=3400
   Error: global_route.tcl, 121 GRT-0229

A usage of 65535 is a count that wrapped below zero in the incremental
router, a fault of the tool.

4 The fix
=========

After the gates move, a gate's enable driver that feeds only the gate now
moves to the median, in x and in y, of the gate and the drivers of its
inputs, which is the place of least wire for those nets, before the tree
step legalizes it (``flow/pre_cts.tcl``, ``FLW-0950``). The global-route
repair catches a failure inside the incremental router, goes on without
it and routes the whole block again (``FLW-0949``). The second path was
not needed in F14.

.. code-block:: text

   [INFO FLW-0950] u_predictor.u_gate.u_icg         enable driver _135890_ moved from x 120.9 to 102.5 um.
   [INFO FLW-0950] u_solver.u_gate.u_icg            enable driver _135970_ moved from x 121.8 to 276.4 um.
   [INFO FLW-0950] u_srs_ingest.u_gate.u_icg        enable driver _135976_ moved from x 35.4 to 117.8 um.

The other five drivers moved by less than 3.1 um.

5 Run F14: tree, global and detailed route
==========================================

F14 is the clone of F14a brought to 99d7387 (``git pull``), with the
build folder of F14a. Synthesis, floorplan and placement were kept, since
none of their inputs changed, and the flow built again from the tree
step. The figures are the flow's own, at the slow corner for setup and
the fast corner for hold.

.. code-block:: text

   Stage                       Setup ps   Hold ps   Hold buffers   Other
   placement (3_5)               -4.05       n/a           n/a     TNS -13.63 ps
   tree step, F14a             -162.89     +8.96         4,299     u_solver.u_gate.u_icg/ENA
   tree step, F14               -23.89     +8.07         4,366     scan_out[5]
   global route, first         -180.29    -99.19           n/a     0 overflow
   global route, after repair   -37.27     +7.56         2,134     TNS -228.8 ps, 0 overflow

At global route the setup repair left one endpoint, ``scan_out[5]``
(-33.5 ps in its table), and the hold repair reached +10.0 ps on its own
parasitics. ``scan_out[5]`` is driven from ``u_srs_ingest.depth[2][2]``, the
last register of chain 5, at x = 237 um, through four buffers to the west
edge. Detailed route took 77.5 minutes and 27.7 GB and ended with no
violation (21,151 after the first iteration).

6 Run F14: the ECO stage
========================

On its own extraction of the routed block the ECO stage read setup
-30.09 ps and hold -29.64 ps, and the ``clk`` port registers up to 69.0 ps
from their mean against a window of 47.05 ps. The clock step added four
delay buffers on early free-clock leaves and then took out two shared
delay buffers above the late registers:

.. code-block:: text

   [INFO FLW-0987] Delay buffer delaybuf_13_clk (30.4 ps) taken out above u_predictor.accepted_user[1]$_DFF_P_, 68.9 ps after the mean.
   [INFO FLW-0987] Delay buffer delaybuf_16_clk (27.9 ps) taken out above u_ctrl.rst_meta_n$_DFF_P_, 47.2 ps after the mean.
   [INFO FLW-0972] After the late leaves (2 buffers out): clk mean 743.7 ps, port registers up to 14.6 ps from it.

Both buffers also lie above ``clk_free_leaf_buffer_2``, the leaf of
``u_srs_ingest.srs_tready``. Before the step, that register's worst setup
path read +19.5 ps (``sta`` on the routed block and the ECO's SPEF, no
OCV): it starts at ``u_srs_ingest.read_ptr[1]``, on the ingest's gated
tree, whose leaf buffer ``clkbuf_leaf_17_u_srs_ingest.gclk`` takes
219.6 ps behind a 74.2 fF branch, so that its registers are clocked
about 140 ps after the mean. The step moved the capture clock 58.3 ps
earlier, and the setup repair then stopped at -38.8 ps on that endpoint
(15 ps margin in):

.. code-block:: text

   final | 0 | 41 | 4 | 3 | 7 | +0.0% | -38.777 | -51201.8 | -58.0 | 3 | u_srs_ingest.srs_tready$_SDFF_PN0_/D

The hold repair added 305 buffers and reached +12.0 ps. The detailed
route of the changes then stopped on a pin that the repair had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cov_store.cov1.rdata\[84\]$_DFFE_PP_/SI does not have access point
   Error: eco_route.tcl, 267 DRT-1231

The ECO stage now takes the wires of that cell's signal nets off and
routes again, up to five times (``FLW-0947``).

7 Run F14b: the ECO stage again
===============================

F14b is ``make signoff`` again in the same clone, brought to the commit
with the retry, on F14's routed block. The ECO stage repeated F14's clock
step and repairs move for move, and its detailed route stopped on the same
pin, after which the retry took that cell's wires off and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cov_store.cov1.rdata\[84\]$_DFFE_PP_/SI does not have access point
   [WARNING FLW-0947] ECO detailed route stopped on u_cov_store.cov1.rdata\[84\]$_DFFE_PP_/SI; the wires of its instance's signal nets come off and the route runs again.

The retried route stayed at 411 violations from its fourth iteration to
its 64th and last, the count that F14's route had reached before it
stopped. 334 of the markers involve nets of the ECO's new cells, 123 the
supply rails, most of them on M2 (107 shorts, 150 metal spacing, 94
end-of-line keep-out, 30 cut spacing). The stage judges timing and the
port window only, so it kept the result:

.. code-block:: text

   [INFO FLW-0989] Port registers up to 30.2 ps from the clk mean (from 69.0, window 47.05).
   [INFO FLW-0985] ECO kept: setup -25.4 ps (from -30.1), hold -6.2 ps (from -29.6).

The margins were thin, so the second pass started on that result, on the
first pass's extraction (setup -29.59 ps, hold -24.00 ps at its start).
Its setup repair stopped the stage, and with it F14b:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_srs_ingest.read_ptr\[1\]$_SDFFE_PN0P_/QN' and net '_002935_' ...
   Error: eco_route.tcl, 202 RSZ-0074

No later stage of F14b ran. With 411 markers in its routed block,
sign-off's DRC would have failed on it in any case.

8 Feed points
=============

The flow sizes the core from the synthesized area, and the repaired
netlist (74,090 cells in the synthesis report) gives a die of 444.833 x
75.820 um, against release 1.0's 444.802 x 75.815 um, with the same 273
rows. The feed points, which the bump map derives from the die,
moved by up to 31 nm, so ``power_sources_check`` would have failed before
sign-off and in CI. Both outlines' feed points were written again
(``make power_sources_update``); the compact die is 396.266 x 67.724 um
with the same 243 rows.

9 Diagnosis and what is open
============================

The repaired block is not signed off. Its limits after F14 are the
ingest's gated tree and the ECO's clock step:

* The ingest's gated tree reaches its leaf buffers over one branch of
  74.2 fF (``clkbuf_1_1_0_u_srs_ingest.gclk``), and a leaf buffer behind
  it takes 219.6 ps at SS, so the ingest's gated registers are clocked
  about 140 ps after the mean. The ungated port registers feed them, which
  cost 925 hold endpoints at global route (2,134 buffers), and they launch
  into ``srs_tready``, an ungated port register. Release 1.0's tree had
  the same branch at 57 fF, and the compact outline shows it at 70 to
  75 fF (``compact_first.rst`` section 7). In F14's tree the gate stands
  at x = 150.7 um, the middle of its 787 registers, which lie in a west
  group and an east group under the SRS pins. Its two branches are listed
  below (tree step's database, load cells' x):

  .. code-block:: text

     clknet_0_u_srs_ingest.gclk        2 loads   x 128.7 to 198.1 um
       clknet_1_1_0_u_srs_ingest.gclk  16 leaf buffers   x 248.5 to 288.4 um
       clknet_1_0_0_u_srs_ingest.gclk  23 leaf buffers   x  34.9 to 255.0 um

  The west branch spans 220 um at the first level of the tree. Either the
  branches need buffers placed by the tree step, as the step already
  places them for wide leaves, or the ingest's registers need to stay in
  one group.
* The ECO's clock step takes out a delay buffer above a late port
  register without looking at the other registers below it. In F14 it
  moved ``srs_tready``'s clock 58.3 ps earlier, and that path went from
  +19.5 to -38.8 ps. The step must keep the setup slack of every register
  whose clock it moves.
* The ECO's route of its new cells does not converge (411 markers, most
  on M2 beside the rails), where release 1.0's ECO routed clean with
  fewer changes. The verdict now also counts the route's markers
  (``FLW-0939``) and keeps no result that has any. That change has not
  run yet.
* The second pass's setup repair stopped in RSZ-0074 on the net that
  ``u_srs_ingest.read_ptr[1]`` drives, the start of the ``srs_tready``
  path, whose global route it could not rebuild. The cause was not
  looked into.
* ``scan_out[5]`` ends chain 5 at x = 237 um, 230 um from its pin, and
  read -16.4 ps at global route with placement parasitics.

Not run on the repaired block: sign-off, Vt recovery, the final stage,
the own checks, the hand-off views, ``signoff run --release``, the
leakage and pin-table scripts and the layout picture. The README's
figures stay those of release 1.0.
