=================
Release notes
=================

1 Release 1.0
=============

Release 1.0 is the commit tagged ``v1.0``. Its figures and views come from
run F12: ``make signoff`` in a clean clone of commit 80b0c82 beside the
locked limits, with an empty build folder and an empty HOME, at the
pinned 8 threads (``runs/route_seventh.rst`` section 10). That run gave

* ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with the lock compared and
  ``signoff/pending`` empty;
* ``HANDOFF PASS: every view written``;
* every own check passed on its final database: four-state check,
  floorplan and scan, scan shift through all eight chains, clock skew and
  insertion, Vt shares (RVT 75.0%, SLVT 10.6%).

``signoff run signoff/noctule_wcp.toml --release`` on F12's database, in
the same clone with its own output folder (``build/signoff/release``),
gave ``SIGNOFF PASS noctule_wcp: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with the release bars applied, in
about 37 minutes at 6 cores.

The tagged commit differs from 80b0c82 only in files that no build stage
reads: the README, ``doc/``, ``runs/`` and ``scripts/worst_paths.py`` (a
report reader). A clean clone of it therefore runs the same stages on the
same inputs; that has not been run separately. The figures of the README
are F12's.

2 Contents
==========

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
