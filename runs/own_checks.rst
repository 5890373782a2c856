==============================
Own checks seen to fail
==============================

Each check that the project writes was run once on a bad input, to show
that it can fail.

.. table:: Checks and their failing inputs

   ==========================  ==========================================  ==========================================
   Check                       Bad input                                   Result
   ==========================  ==========================================  ==========================================
   ``model/test_model.py``     reciprocal square root seed 40 raised by    ``FAIL rsqrt``, "7 passed, 1 failed"
                               2,000 in a copy loaded in memory
   ``make cases``              vectors that differ from what the           ``git diff --exit-code`` fails
                               generator writes
   ``check_floorplan.tcl``     ``u_history.hist1.u_lo`` turned to R90      exit 1: orientation, flush, fixed status
                               and unfixed in a copy
                               (``check_floorplan_fault.rst``)
   ``make xcheck`` (Icarus)    ``+no_reset``: both resets held inactive    ``XCHECK FAIL 200 cycles with an unknown
                               from the start                              control output``; with the resets at their
                                                                           minimum lengths ``XCHECK PASS``
   ``scripts/scan_shift.sh``   chain list with position 700 of chain 3     ``FAIL chain 3 on clk: 1427 stages
                               removed and the later positions             listed, scan_out delayed 1428 cycles``,
                               renumbered                                  stage mismatches from position 700
   ``scripts/scan_shift.sh``   copy of ``3_place.odb`` in which stages     scan_out still delayed 1428 cycles, but
                               400 and 401 of chain 5 trade places         ``FAIL chain 5`` on 1,261 stage
                                                                           mismatches from position 400
   ``scripts/scan_shift.sh``   ``SCAN_SIM=icarus``, copy of                ``FAIL chain 2``, 202 unknown scan_out
                               ``3_place.odb`` with the ``SI`` pin of      cycles
                               chain 2 position 1000 left open
   ``make clock_check``        the tree of run C3, whose gated trees were  ``FAIL: clk port registers spread 122.3 ps
                               balanced only coarsely                      from their mean at slow, over 47.0 ps``
                                                                           and the AXI4-Lite offset over 30 ps
   ``make vt_final``           copy of ``3_place.odb`` of run P3 with      exit 1: ``FAIL: SLVT 83.0% is above the
                               every RVT cell swapped to its SLVT twin     cap of 32%`` and ``FAIL: RVT 0.0% is below
                                                                           the floor of 35%``
   ``eco_route.tcl`` verdict   the judging part of ``eco_route.tcl`` in    ``ECO rejected: setup -100.0 ps (from
                               ``tclsh`` with the worst slack stubbed to   -26.6)``, ``eco_verdict.txt`` reads
                               -100 ps against -26.6 ps before the ECO     ``rejected``; stubbed to -10 ps: ``kept``
   ``flow.mk`` verdict reader  ``eco_verdict.txt`` holding ``garbage``     exit 1: ``ECO verdict unreadable: garbage``
                               (the recipe's lines run in ``bash``)
   ``power_sources_check``     the committed feed points with one VDD      exit 2: ``POWER SOURCES FAIL``, the diff
                               point moved to 471.026, 17.881 um (the old  shows the moved line; on the unedited
                               file's east point), floorplan of run F11    copy ``POWER SOURCES PASS`` (floorplan of
                                                                           run F11, commit 4b848f8)
   ``make handoff``            no sign-off extraction in                   exit 2: ``HANDOFF FAIL: no sign-off
                               ``build/signoff/full``                      extraction for SS``
   ECO verdict, port spread    the verdict part of ``eco_route.tcl`` on    ``FLW-0989``: 60.5 ps (from 39.3, window
                               F11's first-pass database and extraction,   47.05); ``ECO rejected``, and
                               after the clock step had added a delay      ``eco_margin.txt`` reads ``thin``
                               buffer that the extraction does not see
   ``flow.mk`` margin reader   ``eco_margin.txt`` holding ``bogus`` (the   exit 2: ``ECO margin unreadable: bogus``,
                               ECO runs replaced by a stub that writes     and make deletes ``5_route_pre_eco.odb``;
                               the verdict ``kept``)                       ``enough`` skips the second pass, ``thin``
                                                                           runs it
   ``worst_paths.py``          a ``setup.rpt`` with a start point and no   exit 1: ``no path read``; with a slack
                               slack                                       line and no end point: ``slack without
                                                                           start or end point``
   ``check_floorplan.tcl``,    copy of the compact outline's placed block  exit 1, seven failures: fixed status,
   compact outline             (run K1) with ``u_history.hist0.u_lo``      orientation, flush, x ranges apart,
                               turned to R90, and                          channel -4.82 um (at least 14.70), rows
                               ``u_cov_store.cov0.u_lo`` unfixed and       and cells inside halos
                               moved 40 um west                            (``compact_first.rst`` section 3)
   ``make handoff_check``      a copy of F11's hand-off folder whose       exit 2: ``HANDOFF CHECK FAIL: sdc/func.sdc
                               ``sdc/`` holds the old copied constraints   reads another file``, and the same for
                               (``func.sdc``, ``shift.sdc``,               ``noctule_wcp.sdc`` and ``shift.sdc``;
                               ``noctule_wcp.sdc``)                        copies with an unmatched reference pin,
                                                                           an SPEF without one loaded net, or a
                                                                           missing view fail too
   ==========================  ==========================================  ==========================================

The scan shift simulation passed on ``3_place.odb`` (Verilator and Icarus)
and on ``4_cts.odb`` of run C3 (Verilator), with all eight chains and 10,100
stages. It builds the netlist without optimization (about 2.5 minutes and
2 GB in Verilator), and Verilator has two states only, so its X check rests
on random start values; ``SCAN_SIM=icarus`` gives the four-state run (about
6 minutes).
