=================
Release notes
=================

1 Release 1.0
=============

Release 1.0 is the commit tagged ``v1.0`` (818de91). Its figures and
views come from run F13: ``make signoff`` in a clean clone of the tagged
commit beside the locked limits, with an empty build folder and an empty
HOME, at the pinned 8 threads (``runs/route_seventh.rst`` section 11).
That run gave

* ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with the lock compared and
  ``signoff/pending`` empty;
* ``HANDOFF PASS: every view written``;
* every own check passed on its final database: four-state check,
  floorplan and scan, scan shift through all eight chains, clock skew and
  insertion, Vt shares (RVT 75.0%, SLVT 10.6%).

``signoff run signoff/noctule_wcp.toml --release -j 6`` on F13's
database, in the same clone with its own output folder, gave ``SIGNOFF
PASS noctule_wcp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` with the release bars applied (``report.json``: release
true, nothing not run), in 37 minutes.

The tag was first set on the strength of run F12, ``make signoff`` in a
clean clone of commit 80b0c82, which differs from the tagged commit only
in files that no build stage reads (the README, ``doc/``, ``runs/`` and
``scripts/worst_paths.py``, a report reader). F12 gave the same verdict,
and ``signoff run --release`` on its database passed too. F13 rebuilt the
same placed, routed and final databases byte for byte, and the README's
figures are F13's.

2 Release 1.1
=============

Release 1.1 is the commit tagged ``v1.1``. It repairs the reset state of
the SRS ingest: every user's write slot now resets to 1, the slot after
the newest, so that a user's first occasion after a core reset is written
while a prediction of the same user waits at the port, as the interface
specification (section 8) requires. Before, such an occasion was held at
the head of the skid buffer until the prediction's last beat had been
transferred, and the SRS input of every user stalled behind it. No data
was lost. The bench run ``commit_during_predict`` ends with that case,
which fails on release 1.0's RTL. The interface specification and the
specification state register timing, stall and queueing rules, reset
windows, the refresh start and the floorplan as built. ``make handoff``
writes constraint views that stand alone, in place of copies of the
committed constraints (integration notes, section 9).

The netlist changes, so the block is built again from the RTL. The flow
gained steps for it: each clock gate's enable driver is placed at the
median of the gate and its inputs; the ECO stage's clock step keeps the
setup of every register whose clock it moves, moves a late port register
alone up its branch, splits clock nets over the slew limit, sets the
split groups' delays on the routed tree in a second pass, and buffers a
clock pin whose edge is slow; the ECO puts a repeater halfway along a
long wire on a failing path and routes the whole block again, in up to
three passes; and the Vt stage takes the cells of each path under 10 ps
of setup to SLVT before it returns cells to RVT (specification section
6.4).

Its figures and views come from run F21 (``runs/route_eleventh.rst``
section 5): ``make signoff`` in a clean clone with an empty build folder
and an empty HOME, at the pinned 8 threads. The clone built the stages up
to the global route at eb1b938 (run F19), the detailed route at 645917a,
the ECO, Vt and final stages at 4b31e5b, and ran sign-off, the hand-off
views and the own checks at 1d352d8. No commit after eb1b938 changes an
input of a stage that the clone had built before it, and the tagged
commit differs from 1d352d8 only in files that no stage or check reads
(the README, ``doc/``, and the run records and the picture under
``runs/``). That run gave

* ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with the lock compared and no row of
  ``signoff/pending`` for the base block (the one row left is the compact
  derivative's);
* ``HANDOFF PASS: every view written and read back``, the views' worst
  setup and hold at each mode and corner within 0.9 ps of sign-off's;
* every own check passed on its final database: four-state check,
  floorplan and scan, scan shift through all eight chains, clock skew and
  insertion, Vt shares (RVT 70.3%, SLVT 13.2%).

``signoff run signoff/noctule_wcp.toml --release -j 6`` on F21's
database, in the same clone with its own output folder, gave ``SIGNOFF
PASS noctule_wcp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` with the release bars applied (``report.json``: release
true, nothing not run), in 22 minutes.

Its margins are thin: setup +1.8 ps at SS and hold +7.6 ps at FF.

3 Compact derivative
====================

The compact derivative of the block (``OUTLINE=compact``, specification
section 8.6) is in the tree beside the base, which stays the default
build. It has not been routed in detail or signed off, and it is not part
of any release (``runs/compact_first.rst``).

4 Contents of a release
=======================

The release is the commit and what ``make signoff`` rebuilds from it, none
of which is committed:

* the final database and GDS (``build/flow/results/asap7/noctule_wcp/base``);
* sign-off's report and extraction (``build/signoff/full``);
* the hand-off views (``build/handoff``): GDS, LEF abstract, timing views
  at SS, TT and FF in the functional mode, netlists with and without
  supplies, sign-off's SPEF per corner, and the constraints of both modes,
  as listed in ``doc/integration.rst`` section 9.

Integration reads ``doc/integration.rst`` and the pin table
``doc/pins.rst``. Every figure that rests on the SRAM views (typical-only
timing, abstract layout, the specification's power figures) and the drop,
which rests on an assumed bump map, is an estimate.
