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
   M1      9942da8    1       mutants, coverage   n/a       n/a        n/a       n/a       n/a    n/a                 ``mutants.rst``
   ======  =========  ======  ==================  ========  =========  ========  ========  =====  ==================  ====================================

Runs C3 and C3b started from the placement of P3. C3 (marked ``*``) ran
the first form of the trunk change of 10e9d0e, without its gate moves and
tree chains, and its figures are after repair with placement parasitics.
C3b tried the whole change in a scratch folder, and its WNS is the setup
repair's last figure. Runs P1, P2 and C1 used the RTL of commit 63b205f (LANES 2) copied aside,
because the RTL changed during them. Hold is before hold repair. C1 was
stopped in its repair by the scan_en budget described in its record, C2 by
the skew between the ``clk`` and ``axil_clk`` trees; neither kept a
database.
