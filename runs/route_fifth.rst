=========================================================================
Runs F5, F6 and F7: clock arrivals set on the routed tree in the ECO stage
=========================================================================

The runs start from the routed block of run R4 (commit 8bdaf4d to
``5_3_fillcell.odb``; the inputs of every stage up to routing are unchanged
since), and rerun the ECO stage, the Vt recovery, the final stage, the
sign-off command and the own checks at the flow's 8 threads. F5 ran the
scripts of commit 1891cfe, F6 those of 679ed79 and F7 those of f0dba29.

1 Causes in run F4
==================

Run F4 missed five things that the ECO stage can reach.

* Port skew. The clock tree step's delay chains balance placement
  estimates. On the routed tree the free-clock port registers (srs_tdata
  and the request port) lay up to 52 ps before the mean of all ``clk``
  registers, against 47.05 ps.
* AXI4-Lite offset. For the same reason the ``axil_clk`` registers were
  clocked 34 ps after the ``clk`` registers that meet them (own clock
  check, limit 30 ps).
* Signal slew at TT and FF. The 88 loads of one select net (net17582)
  lie within 14 x 11 um, and its driver's edge was 44 ps, yet the loads
  read 319 ps at SS, 326 ps at TT and 345 ps at FF (limit 320 ps). The
  slew is the wire's, so resizing cannot mend it.
* Output setup and hold at FF. Sign-off read output paths up to 13 ps and
  hold 3.4 ps worse than the flow's extraction, and the ECO kept no margin.
* Clock slew. Two history SRAM clock pins hang on one register leaf 70 um
  long (238 ps at TT, limit 60 ps).

2 Changes
=========

``flow/eco_clock.tcl`` runs inside the ECO before any repair, on the
extracted parasitics. Each free-clock leaf whose port registers are on
average more than half a buffer early gets ``BUFx4f`` delay buffers in
front of its leaf buffer (two rounds on fresh arrivals), and buffers come
out of the ``axil_clk`` chain while that brings the offset nearer to zero,
each counted with its routed delay. New nets get placement estimates;
changed nets keep their extraction, since a placement estimate of the long
net from the ``axil_clk`` port read 40 ps off in a trial. The ECO then
splits every net of 32 loads or more whose worst load slew passes 240 ps
into groups of at most 24 loads by x, each behind a ``BUFx6f``, and
repairs setup with 15 ps and hold with 12 ps of margin. The Vt recovery
keeps 15 ps of setup.

Lines from F5's ECO::

   [INFO FLW-0972] Routed tree: clk mean 661.6 ps, 281 port registers up to 52.1 ps from it.
   [INFO FLW-0972] After round 1 (19 buffers): clk mean 662.0 ps, port registers up to 32.5 ps from it.
   [INFO FLW-0972] After round 2 (4 buffers): clk mean 662.1 ps, port registers up to 32.4 ps from it.
   [INFO FLW-0976] Delay buffer clock_delay_buffer_37 (28.6 ps) taken out of the AXI4-Lite chain.
   [INFO FLW-0974] AXI4-Lite registers +5.5 ps from the clk registers that meet them, by the routed delays.
   [INFO FLW-0977] 17 nets split by their loads.
   [INFO FLW-0981] 1155 nets touched by the repair, 579 wires taken off.
   [INFO FLW-0985] ECO kept: setup 7.0 ps (from -26.6), hold 3.4 ps (from -14.2).

Two tool faults were met on the way, each in a trial session, and the
scripts avoid them. ``::est::estimate_parasitic_net`` crashed (signal 11
in ``computeAverageCutResistance``) on nets whose SRAM clock pin had been
moved, and ``insert_buffer -load_pins`` without ``-buffer_name`` crashed
in ``makeNewInstName``. With a name it appends a number, so the split
finds its buffer as the driver of the first load's new net, and stops with
an error if there is none (seen once, in the first start of F5).

3 The SDC's reference register
==============================

F5's recovery first read -31.5 ps of setup (scan_in[6] into
``u_cov_store.cov1.wdata_q[67]``) and -13.8 ps of hold on the block that
the ECO had just judged at +7.0 and +3.4 ps. The port budgets count from
the register nearest the mean clock arrival, which ``at_mean_arrival``
picks when the SDC is read. The recovery read the SDC before its
extraction, so it picked on unannotated wires; the ECO reads the SDC again
after its clock step. Sign-off reads its SDC after its parasitics. The
recovery was stopped by hand and run again with the SDC read after the
extraction, and then read +7.0 ps and +3.4 ps. The ECO's first reading
(-26.6 ps, from before the clock step) and the clock tree step
(``post_cts.tcl`` reads the SDC before it estimates) still pick early;
the tree step's order is changed on the branch of runs R6 and R7 and
waits for the next full run.

4 Results of F5
===============

F5 gave SIGNOFF FAIL with 21 checks passed. Every slack item passed at
every mode and corner, and so did signal slew:

.. code-block:: text

   setup/func/SS         pass 0.007136 ns, u_cov_update.wb_step[1]$_SDFFE_PP0P_/QN to u_cov_store.u_gate.u_icg/ENA
   output_setup/func/SS  pass 0.032503 ns, u_predictor.busy_depth[0]$_DFFE_PP_/QN to scan_out[5]
   hold/func/FF          pass 0.004316 ns, u_solver.fac.wdata_q[32]$_DFF_P_/QN to u_solver.fac.u_ram/wd_in[32]
   slew/func/FF          pass 0 pins over; worst _093421_/A2 0.3169 ns (at most 0.32)
   port_skew/func/SS/clk fail 0.051424 ns (at most 0.04705), u_cov_store.cov0.rdata[44]$_DFFE_PP_/CLK at 0.6066, mean 0.6581; 2 of 293 port registers over
   slew/func/TT          fail 238.61 ps (at most 60), u_history.hist0.wdata_q[113]$_DFF_P_/CLK; 11 of 8846 pins over

``slack`` and ``electrical`` failed only because their pending rows
matched nothing, and ``record`` because the recorded setup figure moved.
The own checks passed, the clock check with 32.1 ps of port spread and a
+2.8 ps AXI4-Lite offset at SS.

The worst port register, ``u_cov_store.cov0.rdata[44]``, ends a scan
chain and so launches to ``scan_out``, which sign-off counts in functional
mode. The ECO's list of port registers (281, against sign-off's 293) left
out the scan outputs, so its clock step never saw it. With the scan
outputs counted, the own clock check reads F5 at 51.4 ps as sign-off does
and fails (it passed at 32.1 ps with the old list). The clock slew is the SRAM
clock pins' leaf, which F5 did not touch.

5 Run F6
========

F6 ran the scripts of commit 679ed79 (branch ``eco-f6``). The ECO's list
of port registers took in the scan outputs (293 registers, as sign-off
counts), a leaf buffer that drives a port register more than 39 ps early
got one delay buffer unless that made another of its port registers more
than 39 ps late, and each SRAM clock pin that shared a register leaf got a
``BUFx12f`` of its own beside the pin, driven from the net that feeds the
leaf buffer. Those clock nets kept their old parasitics, or none, until
routed again, because the estimator crashed on them in a trial.

.. code-block:: text

   [INFO FLW-0979] clkbuf_leaf_0_u_cov_store.cov0.clk port registers 611.0 to 611.0 ps, one delay buffer.
   [INFO FLW-0971] u_history.hist0.u_hi         clock moved from clknet_leaf_7_u_history.gclk to a buffer of its own on clknet_1_1_0_u_history.gclk.
   [INFO FLW-0985] ECO kept: setup 7.0 ps (from -26.6), hold -0.8 ps (from -14.2).
   [INFO FLW-0969] After recovery: setup 7.2 ps (before 7.0), hold -1.0 ps (before -0.8), 0 pins over the slew limit.
   [ERROR FLW-0970] Recovery left setup or hold below where it started.

The recovery's own check stopped the run, so F6 has no final database and
no sign-off run. Its worst hold path on the extraction runs from
``u_srs_ingest.ing_wdata[118]`` into ``u_history.hist0.wdata_q[118]``,
whose leaf is one of the leaves that lost an SRAM clock pin: the repair
timed those leaves without their routed parasitics. The arrivals that the
clock step printed after its own changes were unreliable for the same
reason (the covariance store's early registers read 3.8 ps earlier after
their leaf got a delay buffer). The ECO stage was returned to F5's form
(commit ed9c3e2). The SRAM part is left for a run that estimates the
changed leaves once their SRAM pins are off, or that moves the SRAM pins
in the clock tree step, as branch ``synth6`` does.

6 Run F7
========

F7 (commit f0dba29) is F5 with the two clock-step changes of F6 that do
not touch the SRAMs: the scan outputs among the port registers, and one
delay buffer in front of the covariance store's early leaf.

.. code-block:: text

   [INFO FLW-0979] clkbuf_leaf_0_u_cov_store.cov0.clk port registers 611.0 to 611.0 ps, one delay buffer.
   [INFO FLW-0985] ECO kept: setup 6.7 ps (from -26.6), hold 5.6 ps (from -14.2).
   [INFO FLW-0969] After recovery: setup 6.9 ps (before 6.7), hold 6.0 ps (before 5.6), 0 pins over the slew limit.

Sign-off gave SIGNOFF OPEN with 24 checks passed and none failed:

.. code-block:: text

   port_skew/func/SS/clk pass 0.034858 ns (at most 0.04705), u_solver.root_file[8][7]$_DFFE_PP_/CLK at 0.6232, mean 0.6581; 0 of 293 port registers over
   setup/func/SS         pass 0.006893 ns, u_cov_update.wb_step[1]$_SDFFE_PP0P_/QN to u_cov_store.u_gate.u_icg/ENA
   hold/func/FF          pass 0.006912 ns, u_solver.fac.wdata_q[32]$_DFF_P_/QN to u_solver.fac.u_ram/wd_in[32]
   slew/func/TT          fail 238.61 ps (at most 60), u_history.hist0.wdata_q[113]$_DFF_P_/CLK; 11 of 8846 pins over

Open are ``clocks`` (the history leaf's clock slew only), ``rtl``,
``power`` and ``ir`` (the locked macro entry) and ``goals``; ``record``
passed against F5's renewed figures. Every own check passed on F7: the
four-state simulation, floorplan, scan shift through all eight chains, the
clock check (34.9 ps of port spread, +2.8 ps AXI4-Lite offset at SS) and
the Vt shares (RVT 79.0%, SLVT 7.9%). The hand-off target was not run on
F7.

7 Figures
=========

.. table:: Runs F4 to F7 (sign-off figures; F6 from the flow's extraction)

   ================================  ==========  ==========  ==========  ==========
   Figure                            F4          F5          F6          F7
   ================================  ==========  ==========  ==========  ==========
   Register setup at SS              pass        +7.1 ps     +7.2 ps     +6.9 ps
   Output setup at SS                -12.9 ps    +32.5 ps    n/a         +32.4 ps
   Hold at FF                        -0.6 ps     +4.3 ps     -1.0 ps     +6.9 ps
   Port skew at SS, clk              52.7 ps     51.4 ps     n/a         34.9 ps
   Registers over the window         74 of 293   2 of 293    n/a         0 of 293
   AXI4-Lite offset (own check)      +38.2 ps    +2.8 ps     n/a         +2.8 ps
   Clock-pin slew at TT              238.3 ps    238.6 ps    n/a         238.6 ps
   Signal slew pins over, TT and FF  17, 32      0, 0        n/a         0, 0
   Worst signal slew at FF           345.3 ps    316.9 ps    n/a         297.7 ps
   RVT share                         79.1%       78.9%       78.9%       79.0%
   SLVT share                        7.8%        7.9%        7.9%        7.9%
   Placed cells (sign-off)           81,727      82,030      n/a         82,035
   Checks passed                     19          21          n/a         24
   ================================  ==========  ==========  ==========  ==========

F5's sign-off ended SIGNOFF FAIL. Its failures were ``slack`` and
``electrical``, only for their pending rows, which are now removed, and
``record`` for the moved setup figure, renewed with ``--only slack
--record``; open are ``clocks`` (above), ``rtl``, ``power`` and ``ir``
(the locked macro entry) and ``goals``. The scan shift, four-state,
floorplan and Vt share checks passed on F5. Not run this session: the
hand-off target on F5's database.
