=============
RTL freeze
=============

The RTL is frozen as it stands in commit 65b594c, the last commit that
changed ``rtl/``. It holds the smaller datapath (carry-save 16x16 complex
multiplier, solver on two shared 18x18 multipliers, one-lane predictor) and
the port registers of the ingest and request ports on the free clock. From
here an RTL change needs a reason from a report, a review row or a failing
test, named in its commit.

The checks below were run on that RTL with the bench of commit 18caa22.

.. table:: Checks at the freeze

   ==============================  ====================================  ====================================
   Check                           Command                               Result
   ==============================  ====================================  ====================================
   Bench, 12 runs                  ``signoff run ... --only              pass; refresh 5,795 cycles, four
                                   lock,design,bench``                   users 22,943, 64 cycles a group
   Coverage                        ``signoff run ... -j 2 --only         99.66% of lines, 99.27% of branches
                                   mutants,coverage``
   Mutants                         same run                              28 of 30, 18 of 20 in control;
                                                                         survivors in ``mutants.rst``
   Size                            ``signoff run ... --only size``       70,150 logic cells (limit 96,000)
   Lint                            ``make lint``                         no warning
   Four-state check                ``make xcheck``                       ``XCHECK PASS``
   Design review of the change     ``doc/design_review.rst``, D1 to D4   four minor findings, all fixed
   ==============================  ====================================  ====================================

Coverage runs in CI from this commit on (``make signoff-ci``); a clean
clone of commit ea57630 ran ``.ci/run`` in 10 minutes 51 seconds, before
the bench gained its beat-gap check. Gate-level simulation of
the final netlist is left to the sign-off run.

Changes after the freeze
========================

.. table:: RTL changes after the freeze

   =========  ==========================================  ==========================================
   Commit     Change                                      Reason
   =========  ==========================================  ==========================================
   19a4cee    The unit clock gates are forced open by     Clock tree report of run R4: the path from
              ``gate_open``, a register of ``u_ctrl``     ``u_ctrl.rst_core_n`` through the reset's
              loaded from ``rst_meta_n``, instead of by   buffer tree to the ingest gate's enable was
              ``core_rst``. It equals ``core_rst`` on     the worst path after the tree (-193 ps
              every edge.                                 before repair, -15 ps after it, on
                                                          placement parasitics; 490 ps from ``QN`` to
                                                          ``ENA``).
   =========  ==========================================  ==========================================

Checks on the RTL of commit e40ae70 (``make lint``, ``make xcheck``, ``make
signoff-ci``): lint without warning, ``XCHECK PASS``, the bench's 12 runs
pass with the same workload figures, coverage 99.66% of lines and 99.27%
of branches, mutants 29 of 30 and 18 of 20 in control. The survivors, 29, 100 and
106, carry the same descriptions as the survivors of those numbers
examined in ``mutants.rst``.
