==============================================================================
Runs K1 to K4: the compact outline to global route, B1 and B2: the base
==============================================================================

The compact outline (specification section 8.6) was built with ``make ...
OUTLINE=compact`` in the main checkout's build folder at the flow's 8
threads, from synthesis to global route. Runs B1 and B2 rebuilt the base to
global route in clean clones of the release commit and of the head, to
show that the shared scripts still give the base's databases.

1 Floorplan
===========

The first floorplan, at the plan's 65.7%, stopped in the stock macro
placer, which checks every fixed macro against its default halo of 10 um:

.. code-block:: text

   [ERROR MPL-0006] Found macro that does not fit in the core.
   Name: u_weight_store.wts.u_ram
             |   Macro + Halos   |   Core
      Height  |             66.80 |    65.34

The derivative sets ``MACRO_PLACE_HALO`` to the keep-outs of the tap step
(2 and 1 um). The core was then 242 rows tall (65.34 um), because the
flow snaps the lower-left corner of the core up by 0.08 um before it
counts rows (finding C4). At 65.6% the core is 243 rows:

.. code-block:: text

   [INFO IFP-0001] Added 243 rows of 7300 site asap7sc7p5t.
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 396.238 67.719 ) um
   [INFO IFP-0101] Core BBox: (  1.026  1.080 ) ( 395.226 66.690 ) um
   [INFO IFP-0104] Effective utilization:                0.657
   [INFO FLW-0904] Memory band 78.07 to 310.18 um, groups of 80.88 um, channel between them 35.18 um (at least 14.70).

The die is 26,833 um2, under the goal of 27,000 um2. The first bands were
the plan's estimate (15, 86, 218 and 75 um). The cells of each unit,
measured on release 1.0's routed netlist, need 8, 69, 232 and 85 um at
63% (specification section 8.6). With the plan's bands the solver band
would hold 74% and the memory band 71%, above the placement target, so
the bands were set from the measurement before any placement was judged.
The placement of the plan's bands was stopped in global placement.

2 Drop on the floorplan grid
============================

``make ir_floorplan OUTLINE=compact`` on the floorplan of the measured
bands, with the planned 86.5 mW (36.5 mW of SRAMs, 50 mW of logic spread
by area) and the bump map of the specification section 9.3 on the
derivative's die (16 VDD and 14 VSS bumps):

.. code-block:: text

   net  worst_mv limit_mv      pct result
   VDD     10.96    21.00     1.57   pass
   VSS     13.59    21.00     1.94   pass

Both rails are more than 0.3 points below 3%, so M8 and M9 keep the base's
straps. The plan estimated 2.1% and 2.4% by scaling with power density.
``make power_sources_update OUTLINE=compact`` wrote the feed points of
this floorplan into ``signoff/noctule_wcp_compact.power.toml``, and
``make power_sources_check OUTLINE=compact`` passes.

3 Floorplan check
=================

``make floorplan_check OUTLINE=compact`` held K1's placed block to the
derivative's targets and passed: utilization 65.7% (16,996 of 25,863 um2),
aspect 6.01:1, ten macros upright and fixed, each flush with a long edge
and on an x range of its own, 35.18 um between the history and covariance
groups, no row and no cell inside a macro's keep-out, 411 pins on their
edges, no signal above M7, eight chains with all 8,834 scan flops.

The same check on a copy of that block with ``u_history.hist0.u_lo``
turned to R90 and ``u_cov_store.cov0.u_lo`` unfixed and moved 40 um west
failed, as it must:

.. code-block:: text

   FAIL  macro fixed                  u_cov_store.cov0.u_lo PLACED
   FAIL  macro orientation            u_history.hist0.u_lo R90
   FAIL  macro flush with long edge   u_history.hist0.u_lo gap north 25.298 south 23.592 um
   FAIL  macro x ranges apart         1 overlapping u_cov_store.cov0.u_lo/u_history.hist1.u_hi
   FAIL  channel between groups       -4.82 um between history and covariance (at least 14.70)
   FAIL  rows outside macro halos     231 row segments inside a halo of 2.0 x 1.0 um
   FAIL  cells outside macro halos    7605 inside _070877_ _071226_ _071237_ _071466_
   FAIL: 7 floorplan check(s)

4 Run K1: placement density 0.70
================================

K1 placed at a density target of 0.70, above the mean row density after
the flow (63%). Global placement reported

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area            10652.5179
   [INFO GPL-1003] Available Free Area         16192.9562
   [INFO GPL-1004] Minimum Feasible Density        0.6600 (cell_area / free_area)

so the cells already take 66% of the free rows at placement, and a
target of 0.70 leaves the placer almost no room to pack a unit together.
The picture of K1 shows every unit spread thin over the strip.

.. code-block:: text

   Stage                 Setup WNS    Hold WNS     Notes
   Detailed placement    -3.3 ps      n/a          TNS -27.9 ps
   Tree step             -0.1 ps      +5.0 ps      3,845 hold buffers; widest leaf 44.8 um
   Global route, first   -191.9 ps    -102.0 ps    0 overflow, 28.4% of the tracks (base 21.4%)
   After setup repair    -46.1 ps     n/a          u_solver.u_cmac.u_mul_im.high_part[18]
   After hold repair     n/a          +10.0 ps     1,143 hold buffers
   Second global route   -241.7 ps    +5.9 ps      TNS -11.24 ns

The outline passed the judgement's first half: no overflow, and setup
after the tree within 5% of the period. After the global-route repair the
detailed placement had to make room for 1,143 hold buffers in rows 69%
full, and moved cells up to 32.9 um (HPWL +4%). The worst paths then ran
through long wires on small drivers in the SRS ingest:

.. code-block:: text

   Endpoint                                       Slack
   u_srs_ingest.read_ptr[0]$_SDFFE_PN0P_/D        -241.68
   u_srs_ingest.read_ptr[1]$_SDFFE_PN0P_/D        -199.77
   u_srs_ingest.u_gate.u_icg/ENA                  -194.21
   u_srs_ingest.newest[0][0]$_SDFFCE_PN0P_/D      -100.19

   u_srs_ingest.in_valid$_SDFF_PN0_/QN  (SDFHx1)      62.7   760.0
   hold14863/Y                          (BUFx2)       32.8   792.8
   place9752/Y                          (BUFx3, 39.3 fF) 50.4   843.2
   _089680_/Y                           (INVx2, 39.5 fF) 153.6  996.7
   place9747/Y                          (BUFx2, 25.0 fF) 235.8 1232.6
   _136171_/Y                           (OR5x2, 33.0 fF) 148.0 1380.6
   u_srs_ingest.u_gate.u_icg/ENA        (wire)        85.8  1466.4

K1 was not routed in detail, since timing was not nearly met. The cause
is the placement density target, set for K2 to 0.80: each unit can then
pack into 82% of the free rows around it and leave room for the repair's
buffers beside it. The congestion reports of the router's iterations named
the two mouths of the channel between the groups (x = 174 and 217 um,
y = 44 to 55 um) as the first to fill, each over by one track before the
extra iterations cleared them.

A second ``make`` that was started on the same results folder while K1
ran (the floorplan check, whose target builds global placement first)
built global placement again under it. Its result equalled K1's byte for
byte, and K1 was restarted from its saved placement.

5 Run K2: placement density 0.80
================================

K2 (commit f7b6a17) changed only the density target. Each unit packed
into about 80% of the rows around it, and placement closed with margin,
but the tree step's hold buffers and those of global route found less
room beside the units.

.. code-block:: text

   Stage                 Setup WNS    Hold WNS     Notes
   Detailed placement    +19.5 ps     n/a          TNS 0, HPWL 333,100 um (K1 365,184)
   Tree step             -10.3 ps     +5.2 ps      3,888 hold buffers, cells moved up to 41.1 um
                                                   (HPWL +7%); widest leaf 44.7 um
   Global route, first   -239.2 ps    -78.6 ps     0 overflow, 26.3% of the tracks
   After setup repair    +0.3 ps      n/a
   After hold repair     n/a          +10.0 ps     1,164 hold buffers

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  hold14335
   [INFO DPL-0035]  hold14458
   [INFO DPL-0035]  hold14388
   [ERROR DPL-0036] Detailed placement failed.

The legalizer searches 500 sites and 100 rows each way, about 27 um, and
found no free site for three hold buffers in the packed ingest. The stage
wrote no database. ``signoff run signoff/noctule_wcp_compact.toml
--early`` on K2's global placement passed (lock, placement, exceptions,
constrained and sdc; 46,360 timed endpoints, one exception). In both
runs most hold buffers came from the tree
step, which repairs hold on placement estimates (3,845 and 3,888), while
the base ends its tree step with 39 and repairs the rest at global route
(1,144 in run B1). In both runs, too, the setup repair at global route
held until the hold buffers were legalized.

6 Run K3: density 0.75, hold at global route only
=================================================

K3 (commit 1b32499) takes the three fixes that K1 and K2 support: a
density target of 0.75, between the spread of K1 and the packing of K2;
no hold repair in the tree step of the derivative, so that hold is
repaired once, on global-route parasitics, as the base in effect does;
and after the legalization of the hold buffers, a setup repair that only
swaps masters of one footprint (Vt), which moves no cell. The base reads
none of the new settings.

The tree step of K3 gave setup +0.2 ps and, without repair, hold -93.6 ps
on placement estimates (widest leaf 44.7 um). The first global route had
no overflow (26.3% of the tracks), and the global-route parasitics read
setup -323.3 ps and hold -342.2 ps, on 2,745 hold endpoints, the worst in
the ingest's skid buffer (``u_srs_ingest.fifo_data``). The setup repair
stopped at -62.5 ps (``u_srs_ingest.srs_tready``). The hold repair then
left its worst endpoint (``u_srs_ingest.fifo_data[1][29]``) at -307.3 ps
from its 100th iteration to its 430th, while its 543 buffers took hold
TNS from -116.6 to -59.1 ns, and the run was stopped there as not
converging. It wrote no database.

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          30 |       0 |     173 |            0 |    +0.1% | -329.736 | -116562.180 | u_srs_ingest.fifo_data[1][121]$_DFFE_PP_/D
         120 |       0 |     781 |            0 |    +0.3% | -307.349 | -97265.375 | u_srs_ingest.fifo_data[1][29]$_DFFE_PP_/D
         430 |       1 |     543 |            0 |    +0.7% | -307.349 | -59115.910 | u_srs_ingest.fifo_data[1][29]$_DFFE_PP_/D

None of the three runs meets the judgement at global route. K1 is the only
one with a global-route database (setup -241.7 ps, hold +5.9 ps, no
overflow), and K2 came nearest on setup (+0.3 ps after its setup repair)
before legalization stopped it. Each was limited by hold buffering, and
K3 shows the paths that need it.

7 Diagnosis: the ingest's gated clock tree
==========================================

The hold paths that cost K1 and K2 their thousands of buffers, and that
K3 reads at -342 ps, run from the ungated port registers of the ingest
into its gated registers. The fast-corner hold path into
``u_srs_ingest.fifo_data[1][121]`` on K1's global-route database, with
global-route parasitics, shows why:

.. code-block:: text

   launch, ungated                          capture, gated
   clk_free_leaf_buffer_10   398.4          u_srs_ingest.u_gate.u_icg/GCLK       336.0
   clkbuf_1_0__f_clk_free_leaf_10  427.5    clkbuf_0_u_srs_ingest.gclk           374.7
   in_data[121]/CLK          428.3          clkbuf_1_1_0_u_srs_ingest.gclk       400.6  (17 loads, 70.3 fF)
                                            clkbuf_leaf_7_u_srs_ingest.gclk      527.1  (126.4 ps)
                                            fifo_data[1][121]/CLK                528.9

One branch of the ingest's gated tree drives 17 leaf buffers on a net of
70 fF, and the slew that it leaves makes each leaf buffer take 126 ps at
FF (167 ps on placement estimates). The gated registers then lie about
100 ps after the port registers that feed them through one gate.

The base's tree (F13) has the same branch, with 16 leaf buffers on 57.4
fF and 122.6 ps in the leaf buffer, and reads -41.5 ps on that path on
placement estimates (K1 -63.5 ps). With 39 hold buffers from its tree
step, the base read -77 ps of hold at global route, and K3, with none,
-342 ps. K3's placement picture
(``runs/layout_compact.png``, flip-flops coloured by unit, the ingest's
orange) shows the ingest's registers in two clusters about 130 um apart:
one west of the history group, above the predictor, and one east of it,
under the SRS pins, as in the base's picture. The next attempt
splits that branch (more levels or leaf clusters in the ingest's gated
tree) before judging the outline at global route again.

A trial of that, K4, set ``CTS_BUF_DISTANCE`` to 60 um for the
derivative and ran the tree step again on K3's placement. The tree
builder put no buffer on that branch: on K4's tree it drives 15 leaf
buffers on 74.9 fF, the leaf buffer takes 166.7 ps at FF on placement
estimates, and the path reads -100.7 ps (K1 -63.5 ps). BUFx24 leaf
buffers have 2.27 fF inputs, so about 41 fF of the branch is wire. K4 was
stopped after its tree step (setup -23.6 ps, hold -84.5 ps), and the
setting was not kept. The branch needs leaf buffers placed by the flow
itself, as the tree step already does for wide leaves.

8 Runs B1 and B2: the base from clean clones
============================================

B1 is ``make global_route`` in a clean clone of the release commit 818de91
(tag ``v1.0``), and B2 the same in a clean clone of 0e2596d, the commit
that made the shared scripts take the derivative's values. Both ran at 8
threads with empty build folders.

.. code-block:: text

   Result                    B2 against B1 and F13
   1_synth.odb               same bytes as both
   2_floorplan.odb           same bytes as both
   3_place.odb               same bytes as both
   4_cts.odb                 same bytes as both
   scan_chains.txt           same bytes as both
   5_1_grt.odb               differs from both; B1's and B2's DEF (cells, nets,
                             pins) are the same file, with the same 721,032
                             route guides
   5_1_grt.log               same lines as B1's but the last (run time and memory)
   1_2_yosys.v               same as B1's but the source paths, which name the clone

The global-route database is not repeatable byte for byte: those of F12
and F13, which routed to the same bytes, differ from each other too.
F13's databases are those of its build folder, which was kept.

B2 then ran ``make route`` in the same clone. Its detailed route repeats
F13's line for line (every iteration's violation count, and 0 violations
at the end), and the routed block written as DEF is F13's byte for byte,
but 261 bytes of the routed database differ from F13's, in three places.
F12 and F13 had routed to the same bytes from global-route databases that
differed. The ECO, Vt recovery and final stages of the base were not run
in this session, so the final database of the head's scripts is not yet
compared with F13's.

The base's floorplan log now also prints ``FLW-0904 ... channel between
them 14.64 um (at least 4.00)``, its old fit check written as a channel.
The routed and final databases of the base were not compared in this
session.
