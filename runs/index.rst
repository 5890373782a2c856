=============
Run table
=============

Each run that decided something has a record beside this table. Slack is at
the slow corner with OCV and uncertainty in, ideal clocks before the tree and
propagated clocks from the tree on.

.. table:: Runs

   ======  =========  ======  ==================  ========  =========  ========  ========  =====  ==================  ====================================
   Run     Commit     LANES   Stage reached       WNS ps    TNS ns     Hold ps   Overflow  DRC    Cells, area um2     Record
   ======  =========  ======  ==================  ========  =========  ========  ========  =====  ==================  ====================================
   S1      63b205f    2       synthesis           n/a       n/a        n/a       n/a       n/a    107,972; 20,925     ``synth_first.rst``, ``synth_first.txt``
   S1b     9942da8    1       synthesis           n/a       n/a        n/a       n/a       n/a    101,608; 20,187     ``synth_first.rst``
   G1      63b205f    2       floorplan, grid     n/a       n/a        n/a       n/a       n/a    IR 0.98% VDD        ``pdn_first_grid.rst``, ``ir_floorplan.rst``
   P1      63b205f    2       detailed placement  -334.3    -176.7     n/a       n/a       n/a    107,972             ``place_first.rst``
   P2      63b205f    2       detailed placement  -94.1     -10.4      -14.0     n/a       n/a    132,368; 22,907     ``place_second.rst``
   C1      63b205f    2       clock tree          -411.2    stopped    n/a       n/a       n/a    n/a                 ``cts_first.rst``
   P3      66551e9    1       detailed placement  -2.9      -0.015     -12.4     n/a       n/a    122,311; 21,886     ``place_third.rst``
   C2      66551e9    1       clock tree          -146.8    -36.7      n/a       n/a       n/a    n/a                 ``cts_second.rst``
   C3      10e9d0e*   1       clock tree          -111.7    -5.93      -137.3    n/a       n/a    128,732             ``cts_third.rst``
   C3b     10e9d0e    1       clock tree          -273.5    n/a        -148.7    n/a       n/a    n/a                 ``cts_third.rst``
   R1      1ce32cb    1       global route        -91.1     -53.1      -85.8     stopped   n/a    135,024             ``route_first.rst``
   S2      4d38dc0    1       synthesis           n/a       n/a        n/a       n/a       n/a    74,546 (70,150)     ``place_cts_fourth.rst``
   P4      4d38dc0    1       detailed placement  +24.7     0          n/a       n/a       n/a    73,435              ``place_cts_fourth.rst``
   C4      4d38dc0    1       clock tree          -4.5      -0.008     +4.3      n/a       n/a    n/a                 ``place_cts_fourth.rst``
   R2      bdaea88    1       detailed route      -86.4     -1.136     -11.9     0         0      80,915              ``route_second.rst``
   F1      bdaea88    1       full sign-off       -81.3     -1.08      -8.5      0         240    80,807 (10,559)     ``signoff_first.rst``
   C4b     770cff2    1       clock tree          +0.1      0          +10.0     n/a       n/a    n/a                 ``signoff_first.rst``
   R3      770cff2    1       detailed route      -166.4    n/a        -43.6     0         0      80,260              ``route_third.rst``
   F2      9a05ca9    1       full sign-off       -151.8    -1.30      -43.6     0         239    80,260 (10,519)     ``route_third.rst``
   E1      8bdaf4d    1       ECO trial on R3     -596.9    n/a        -4.4      n/a       0      n/a                 ``eco_first.rst``
   R4      8bdaf4d    1       detailed route      -26.6     -0.26      -14.3     0         0      n/a                 ``route_fourth.rst``
   E2      12e97a7    1       ECO in R4           -550.5    n/a        +2.2      n/a       0      81,685              ``route_fourth.rst``
   F3      12e97a7    1       full sign-off       -493.3    -21.8      -2.5      0         0      81,685 (10,642)     ``route_fourth.rst``
   F4      1a42af5    1       full sign-off       -12.9     -0.023     -0.6      0         0      81,685 (10,642)     ``route_fourth.rst``
   R5      92e36b6    1       global route        -197.4    -3.38      -20.2     0         n/a    79,991              ``synth_map.rst``
   R6      20614ec    1       global route        -197.4    -3.38      -20.2     0         n/a    79,991              ``synth_map.rst``
   R7      31e5eb1    1       global route        -104.3    -7.49      -110.8    0         n/a    n/a                 ``synth_map.rst``
   F5      1891cfe    1       full sign-off       +7.1      0          +4.3      0         0      82,030 (10,668)     ``route_fifth.rst``
   F6      679ed79    1       Vt recovery         +7.2      n/a        -1.0      0         n/a    81,831              ``route_fifth.rst``
   F7      f0dba29    1       full sign-off       +6.9      0          +6.9      0         0      82,035 (10,669)     ``route_fifth.rst``
   R8      c3253cb    1       global route        -150.7    -4.50      -47.9     0         n/a    n/a                 ``route_sixth.rst``
   R9      e40ae70    1       global route        -59.0     -1.90      -32.9     0         n/a    79,339              ``route_sixth.rst``
   R9b     086781f    1       global route        -15.0     -0.12      -0.2      0         n/a    79,338              ``route_sixth.rst``
   R10     e40ae70    1       global route        -59.0     -1.90      -32.9     0         n/a    79,339              ``route_sixth.rst``
   F8      086781f    1       full sign-off       -20.9     -0.031     +7.5      0         0      80,168 (10,549)     ``route_sixth.rst``
   F9      7b27da1    1       full sign-off       +6.5      0          +8.8      0         0      80,200 (10,551)     ``route_sixth.rst``
   F10     3a082de    1       full sign-off       +7.7      n/a        +10.3     0         0      n/a                 ``route_sixth.rst``
   C5      2b7602d    1       clock tree          -5.1      n/a        -10.6     n/a       n/a    n/a                 ``route_seventh.rst``
   C6      8cca3ba    1       clock tree          -5.1      n/a        -10.6     n/a       n/a    n/a                 ``route_seventh.rst``
   E3      0f863f5    1       early sign-off      n/a       n/a        n/a       n/a       n/a    n/a                 ``route_seventh.rst``
   F11     4b848f8    1       full sign-off       +12.8     0          +10.1     0         0      80,420 (10,580)     ``route_seventh.rst``
   F12     80b0c82    1       full sign-off       +12.8     0          +10.1     0         0      80,420 (10,580)     ``route_seventh.rst``
   F13     818de91    1       full sign-off       +12.8     0          +10.1     0         0      80,420 (10,580)     ``route_seventh.rst``
   B1      818de91    1       global route        -17.6     -0.162     -2.5      0         n/a    same as F13         ``compact_first.rst``
   B2      0e2596d    1       global route        -17.6     -0.162     -2.5      0         n/a    same as F13         ``compact_first.rst``
   K1      0e2596d    1       global route        -241.7    -11.24     +5.9      0         n/a    80,819; 26,833 die  ``compact_first.rst``
   K2      f7b6a17    1       global route        +0.3      n/a        +10.0     0         n/a    stopped, DPL-0036   ``compact_first.rst``
   E4      f7b6a17    1       early sign-off      n/a       n/a        n/a       n/a       n/a    n/a                 ``compact_first.rst``
   K3      1b32499    1       global route        -62.5     n/a        -307.3    0         n/a    stopped in repair   ``compact_first.rst``
   K4      1b32499*   1       clock tree          -23.6     n/a        -84.5     n/a       n/a    n/a                 ``compact_first.rst``
   F14a    80a5563    1       global route        -267.7    stopped    -86.5     n/a       n/a    stopped, GRT-0229   ``route_eighth.rst``
   F14     99d7387    1       ECO stage           -37.3     -0.229     +7.6      0         0      stopped, DRT-1231   ``route_eighth.rst``
   F14b    339390d    1       ECO stage           -25.4     n/a        -6.2      n/a       411    stopped, RSZ-0074   ``route_eighth.rst``
   F15a    4e179da    1       ECO stage           n/a       n/a        n/a       n/a       n/a    stopped by hand     ``route_ninth.rst``
   F15b    a2565b8    1       ECO stage           n/a       n/a        n/a       n/a       n/a    stopped by hand     ``route_ninth.rst``
   F15     2d107e6    1       full sign-off       +8.2      0          +7.2      0         0      81,751 (10,689)     ``route_ninth.rst``
   F16a    836f96c    1       ECO stage           n/a       n/a        n/a       n/a       n/a    stopped, signal 11  ``route_ninth.rst``
   F16b    a75b728    1       ECO stage           n/a       n/a        n/a       n/a       n/a    stopped by hand     ``route_ninth.rst``
   F16     30d5052    1       ECO stage           -76.9     -0.724     -9.6      0         0      rejected by verdict ``route_ninth.rst``
   F17     ab2fdd8    1       ECO stage           -48.1     n/a        +8.3      0         0      rejected by verdict ``route_tenth.rst``
   F18     71d0bc4    1       full sign-off       -6.4      -0.006     +7.6      0         0      81,781 (10,695)     ``route_tenth.rst``
   F18c    3689132    1       ECO third pass      -19.7     -0.172     -5.9      0         0      rejected by verdict ``route_tenth.rst``
   F20     1feabb8    1       ECO third pass      -2.3      n/a        +9.6      0         0      kept, 0 markers     ``route_tenth.rst``
   F19     eb1b938    1       global route        n/a       n/a        n/a       n/a       n/a    route killed, OOM   ``route_tenth.rst``
   F20v    4b31e5b    1       Vt stage trial      +9.2      n/a        +9.6      n/a       n/a    81,809              ``route_eleventh.rst``
   F21     1d352d8    1       full sign-off       +1.8      0          +7.6      0         0      81,859 (10,698)     ``route_eleventh.rst``
   M1      9942da8    1       mutants, coverage   n/a       n/a        n/a       n/a       n/a    n/a                 ``mutants.rst``
   ======  =========  ======  ==================  ========  =========  ========  ========  =====  ==================  ====================================

B1, B2 and K1 to K3 are in ``compact_first.rst``: B1 and B2 rebuilt the
base to global route in clean clones of the release commit and of
0e2596d (their figures are the global-route repair's last, as F13's),
and B2 then routed it in detail. K1 to K3 are the compact outline in the
main build folder; K1's figures are those after its second global route,
K2's are its setup repair's last and its hold repair's last before
legalization stopped the stage, and K3's are its setup repair's last and its hold repair's last when
it was stopped. K4 (marked ``*``) ran the tree step of 1b32499 with
``CTS_BUF_DISTANCE`` set to 60 um, a setting that was not kept. E4 is
``signoff run --early`` of the compact configuration on K2's global
placement (5 checks passed).
F14a, F14 and F14b are ``make signoff`` in one clean clone with an empty
build folder at first, brought forward between the tries (``route_eighth.rst``).
F15a, F15b and F15 ran the ECO stage and the stages after it in the
same clone on F14's routed block. F15a and F15b were stopped in their
detailed routes, since their clock steps left port registers over the
window. F15's figures are sign-off's (verdict FAIL on clocks, electrical
and record; cells from the Vt recovery's count, cell area from sign-off).
F16a stopped in the estimator, F16b was stopped in its detailed route
(its legalization held no cell), and F16's figures are ``sta`` on its
rejected ECO result with that stage's extraction.
F17 (first pass at ee8540f, second at ab2fdd8) and F18 ran in the same
clone; F17's figures are its second pass's verdict, F18's are sign-off's
on its second pass's block after the Vt recovery and final stage (verdict
FAIL on slack and record; cells from the recovery's count), and F18c's
are ``sta`` on its third pass's result with its extraction (its verdict
read hold +7.0 ps: the ``sta`` session propagates every clock after
reading the SDC and reads the input paths into the ingest's ``in_data``
registers lower). F20 is a third pass of 1feabb8 on F18's second pass,
run the same way; its figures are its verdict's. F18 and F18c
ran the ECO recipe's command by hand on the
first pass that F16 and F17 had both made. F19 is ``make signoff`` in a
clean clone of eb1b938 with an empty build folder, stopped in its
detailed route and taken on with ``make route``, whose detailed route the
out-of-memory killer ended. F20v ran the Vt stage of 4b31e5b on F20's result in a
session of its own; its figures are the stage's own. F21 is F19 taken on
in the same clone: its detailed route at 645917a, its ECO, Vt and final
stages at 4b31e5b and its sign-off at 1d352d8, commits that change no
input of a stage already built; its figures are sign-off's (SIGNOFF PASS;
cells from sign-off's count, cell area from sign-off). It is the run of
record of release 1.1.
F14a's figures are its first global route's, before the repair that stopped
in GRT-0229. F14's are its global-route repair's last, and its detailed
route's DRC count; its ECO stage stopped in DRT-1231. F14b reran the ECO
stage with the retry on F14's routed block; its figures are the first
pass's own extraction and route markers, and its second pass stopped in
RSZ-0074.
F11 is ``make signoff`` in a clean clone of 4b848f8, stopped by the end
of a session in its ECO's second pass and resumed in the same build from
the first pass's result; its figures are sign-off's (verdict FAIL on
``record`` alone, whose figures it then renewed). F12 is ``make signoff``
in a clean clone of 80b0c82: SIGNOFF PASS, with figures equal to F11's.
F13 is ``make signoff`` in a clean clone of the release commit 818de91
(tag ``v1.0``), the run of record: SIGNOFF PASS, with F12's databases and
figures. F10's figures are its ECO stage's extraction; its sign-off figures and
own checks were not read before the machine that held its build was
replaced. C5 and C6 ran the tree step on the placement of 2b7602d (C5's
commit is that placement's; it ran the uncommitted first forms of the
leaf split) and give the tree step's last figures with placement
parasitics. E3 is ``signoff run --early`` on that placement with the
shift mode of 0f863f5. R8 to R10 and F8 are in ``route_sixth.rst``: R8 and R10 were stopped in
detailed routing, R9 and R9b ran at 6 threads to global routing, F8 is
``make signoff`` in a clean clone with sign-off's figures; F9 reran the ECO
stage and every later stage on F8's routed block, with sign-off's figures. R4 is ``make signoff`` in a clean clone; its figures are extracted after
detailed routing, before the ECO. E1 and E2 give the recovery stage's
extraction of the ECO's result. F4's WNS is sign-off's output setup
(register setup passes) and its hold is at FF; the flow's own extraction
read +0.5 ps and +2.8 ps. R5 (branch commit with the synthesis change of
``synth_map.rst``) gives global-route figures; its detailed route was
ended by the out-of-memory killer. R6 and R7 (branch commits) stopped at
global routing by choice. F5, F6 and F7 rerun the ECO stage and everything
after it on R4's routed block. F5's and F7's figures are sign-off's; F6 stopped
in its recovery, and its figures are the recovery's extraction. R1's figures are those of its bounded repair with global-route
parasitics; its last incremental route overflowed (GRT-0116), and the stage
wrote no database. S2 gives synthesized cells with the size check's logic
cells in brackets. R2's figures are extracted before the Vt recovery, F1's
are sign-off's own (its DRC count is the markers of rules that stock blocks
do not break, its cells those of the placement check, with their area in
um2 in brackets). C4b ran the tree stage again on P4 with the mended scan
reorder and proved equal to the synthesized netlist; its hold figure is
the repair's last. From S2 on the netlist is the smaller datapath. Runs C3
and C3b started from the placement of P3. C3 (marked ``*``) ran
the first form of the trunk change of 10e9d0e, without its gate moves and
tree chains, and its figures are after repair with placement parasitics.
C3b tried the whole change in a scratch folder, and its WNS is the setup
repair's last figure. Runs P1, P2 and C1 used the RTL of commit 63b205f (LANES 2) copied aside,
because the RTL changed during them. Hold is before hold repair. C1 was
stopped in its repair by the scan_en budget described in its record, C2 by
the skew between the ``clk`` and ``axil_clk`` trees; neither kept a
database.
