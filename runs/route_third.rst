=====================================================
Runs R3 and F2: the mended tree, routed and judged
=====================================================

The tree of run C4b (commit 770cff2, mended scan reorder, equal to the
synthesized netlist) was routed with the flow of that commit. The ECO
stage was left out so that the run ended before the session did: after
detailed routing the recovery and the final stage were run by hand, with
the flow's own targets (``6_1_fill.odb``, ``vt_recover.tcl``, ``finish``).

1 Routing
=========

.. table:: Routing of the mended tree against run R2

   =============================  ==========  ==========
   Figure                         R2          R3
   =============================  ==========  ==========
   GRT repair, setup (GRT RC)     -31.4 ps    -31.0 ps
   GRT repair, hold (GRT RC)      -24.0 ps    +10.0 ps
   Hold buffers at GRT            101         778
   After the second global route  -46.3 ps    -115.1 ps
   Overflow                       0           0
   Detailed route, markers        0           0
   Wire length                    538,529 um  530,026 um
   Extracted setup, before Vt     -86.4 ps    -166.4 ps
   Extracted hold, before Vt      -11.9 ps    -43.6 ps
   =============================  ==========  ==========

The hold repair at global routing met its margin this time, with 778
buffers, and the whole-block route that followed put setup 115 ps short
and hold 46 ps short. Repair and route disagree at this step: the repair
sees the routes of the first global route, and the second one moves wires
that the repair never saw. The ECO stage on the extracted block is the
intended answer, and was not run here.

The recovery returned 7,935 cells to RVT (RVT 78.5%, SLVT 8.0% of 80,260
cells) with setup and hold unchanged.

2 Sign-off
==========

``signoff run signoff/noctule_wcp.toml -D results=<copy> --record`` (commit
9a05ca9, which adds ``related_clocks`` and the ``[[allow]]`` entries) judged
the final database of R3 in 11 minutes::

   SIGNOFF FAIL noctule_wcp (not signed off): 16 passed; failed: gatesim,
   equiv, structure, crossings, record; open: rtl, power, ir, drc, slack,
   clocks, electrical, goals

The five failures are pending rows that no longer cover a miss: the final
netlist now proves equal to the synthesized one, the gate-level bench
passes from every start, the structure and crossing checks pass, and
``runs/signoff.csv`` holds the run's figures. Those rows leave
``signoff/pending``.

.. table:: Open checks in run F2

   ==========  ===============================================================  ======================================
   Check       Figure                                                           Cause, next step
   ==========  ===============================================================  ======================================
   slack       setup -151.8 ps at SS (33 endpoints, srs_tuser and srs_tdata     no ECO stage in this run; the ingest's
               into the ingest port registers); hold -35.1 ps at FF (176        free-clock leaves
               endpoints, shift paths out of the ingest port registers)
   clocks      clock-pin slew 131.6 ps at TT on 112 free-clock pins (limit 60)  long leaf nets of those registers
   electrical  115 pins over the 320 ps slew limit at SS                        ECO stage repairs slew first
   drc         196 markers of M6.W.2, 43 of V7.M7.EN.1                          not yet examined
   rtl         1,657 registers not proved equal to the RTL                      proof against renamed and merged
                                                                                registers; the gate-level bench passes
   power, ir   the check stops: ``[power.macro_mw]`` names fakeram_256x128,     locked limit, listed as pending
               which the layout does not have
   goals       64 cycles a group against the locked 32                          one lane
   ==========  ===============================================================  ======================================

The port-register skew of F1 is gone (sign-off's clocks check passes it).
The own checks pass on the final database: the scan shift simulation (8
chains, 8,846 stages), the Vt shares (RVT 78.5%, SLVT 8.0%) and the clock
check (functional port registers 32.2 ps from their mean at SS, AXI4-Lite
7.6 ps from its feeding registers).
