=================
Release notes
=================

1 Release 1.0
=============

Release 1.0 is not made yet. It is made from the first commit whose
``make signoff``, in a clean clone beside the locked limits with an empty
build folder and an empty HOME, gives SIGNOFF PASS with ``signoff/pending``
empty, every hand-off view written and every own check passed, and whose
``signoff run signoff/noctule_wcp.toml --release`` then passes on the same
database. That commit is tagged ``v1.0``.

The run of record is F12 (commit 80b0c82, ``runs/route_seventh.rst``).
Run F11 (commit 4b848f8, resumed once) passed every check but ``record``,
whose figures it renewed.

2 Contents
==========

A release consists of the commit and what ``make signoff`` rebuilds from
it, none of which is committed:

* the final database and GDS (``build/flow/results/asap7/noctule_wcp/base``);
* sign-off's report and extraction (``build/signoff/full``);
* the hand-off views (``build/handoff``): GDS, LEF abstract, timing views
  at SS, TT and FF in the functional mode, netlists with and without
  supplies, sign-off's SPEF per corner, and the constraints of both modes,
  as listed in ``doc/integration.rst`` section 9.

Integration reads ``doc/integration.rst`` and the pin table
``doc/pins.rst``.
