=====================================================
Run R5: register arrays mapped word by word (trial)
=====================================================

Run F2's proof against the RTL (sign-off's ``rtl`` check) left 1,657
registers unproved, with 932 RTL registers and 796 netlist registers
without a partner. The points list showed why: the synthesized netlist
names the 540 flip-flops of the solver's row cache (``cache[0:14]``, 36
bits) ``cache[0][0..287]`` and ``cache[1][0..251]``, because Yosys's
memory passes widened and merged the words of the register array before
the flow named the flip-flops after their wires. ``depth``, ``write_slot``,
``jb_dest`` and other unpacked arrays fared alike.

1 Change
========

``flow/synth_canonical.tcl``, sourced by the flow's synthesis after the
design is read (``SYNTH_CANONICALIZE_TCL``), runs ``procs``,
``memory_collect``, ``memory_map`` and ``opt_clean``, so that each array
becomes one flip-flop word per element before any memory pass. The SRAM
macros are instances and are not touched.

2 Proof on the synthesized netlist
==================================

``signoff run signoff/noctule_wcp.toml --only rtl -D results=<folder>``,
with the synthesized netlist standing in for the final one (its
``1_synth.odb`` copied as ``6_final.odb``):

.. table:: Proof against the RTL, synthesized netlists

   ===========================  ======================  ======================
   Figure                       stock synthesis         arrays mapped first
   ===========================  ======================  ======================
   Registers differing          1,654 of 8,266          2 of 9,182
   Macro inputs differing       148 of 940              0
   RTL registers, no partner    932                     1
   Time                         326 s                   174 s
   ===========================  ======================  ======================

The one register without a partner is ``u_solver.u_rsqrt.seed_q[16]``:
every entry of the seed table has bit 16 set (65,794 to 130,060), so
synthesis ties it to 1. It has no reset, so it differs from the RTL only
before its first load, and the two registers that differ
(``u_cmac.x_first[16]``, ``u_rsqrt.mantissa[16]``) are fed through it.
Sign-off's ``[[retimed]]`` entry is meant for such registers.

The trial synthesis of the table ran without the project's dont-use list
(71,273 cells, 17,382 um2); with it, in run R5, synthesis gave 74,040
cells and 16,812 um2 (74,556 and 16,844 um2 with the stock passes).

3 Flow
======

Run R5 (branch commit 92e36b6, ``make signoff`` in an empty build folder)
reached detailed routing:

.. table:: Run R5 against run R4 (same flow, stock synthesis)

   ============================  ============  ============
   Figure                        R4            R5
   ============================  ============  ============
   Setup after the tree          -35.9 ps      -164.2 ps
   Hold buffers at the tree      4,706         4,101
   GRT repair, start (GRT RC)    -265.9 ps     -217.8 ps
   After the second route        -50.4 ps      -197.4 ps
   TNS after the second route    -0.65 ns      -3.38 ns
   Overflow                      0             0
   ============================  ============  ============

In both runs the worst path after the tree ends at the ingest clock
gate's enable (``u_srs_ingest.u_gate.u_icg/ENA``), which starts at the
reset synchronizer ``u_ctrl.rst_core_n`` 155 um away and reaches a gate
whose clock arrives about 430 ps before the registers' clocks; in R5 it
read -101 ps with placement parasitics after global routing.

R5's detailed route was ended by the kernel's out-of-memory killer 42
minutes in (signal 9), while sign-off run F3 ran beside it: the two
needed more than the machine's 47 GB. The run was not repeated in this
session, and the change is not in the flow: ``flow/synth_canonical.tcl``
is committed for the next run, and ``flow/config.mk`` does not name it.

4 Runs R6 and R7
================

Run R6 repeated R5 on the branch commit 20614ec (the same synthesis
change on the flow of this session) in a build folder of its own, to
global routing only. It gave R5's figures to the digit (-164.2 ps after
the tree, -197.4 ps and -3.38 ns after the second route), so the flow
repeats exactly at eight threads. Its global-route repair left one
endpoint, the ingest clock gate's enable:

.. code-block:: text

   final |   5 |  223 |  45 | 0 | 11 | +0.0% | -134.990 | -51775.6 | -135.0 | 1 | u_srs_ingest.u_gate.u_icg/ENA
   final |   0 | 1399 |   0 | +0.6% | 10.006 | 0.000 | u_srs_ingest.fifo_data[2][86]$_DFFE_PP_/D

The placed database shows why. The gate's enable logic (an ``OR5x1``) sat
at x = 39 um, near the ingest control registers, the reset synchronizer
``u_ctrl.rst_core_n`` at x = 101 um, and the middle of the gate's 787
registers at x = 237 um. The clock tree step moves each gate to the middle
of its registers, so the enable path ran 60 um west and 200 um east, into
a gate whose clock leads the registers by its subtree.

Run R7 (branch commit 31e5eb1) kept each gate within 100 um of its enable
driver on the way to its registers' middle (the ingest and update gates
moved 100 um, the others as before), and gave each SRAM clock pin a
buffer of its own. The enable path was mended, but the second global
route moved the ingest gate's subtree about 100 ps later:

.. table:: Runs R6 and R7 against R4, global route

   ==============================  ============  ============  ============
   Figure                          R4            R6            R7
   ==============================  ============  ============  ============
   Setup after the tree            -35.9 ps      -164.2 ps     -20.5 ps
   GRT repair, setup end           n/a           -135.0 ps     -0.1 ps
   Hold buffers at global route    n/a           1,399         747
   After the second route, setup   -50.4 ps      -197.4 ps     -104.3 ps
   After the second route, hold    -22.7 ps      -20.2 ps      -110.8 ps
   TNS after the second route      -0.65 ns      -3.38 ns      -7.49 ns
   ==============================  ============  ============  ============

R7's worst hold paths run from the ungated ingest port registers
(``in_user``, ``in_data``) into the gated ``fifo_user`` and ``fifo_data``
registers, and its worst setup paths from ingest into the update engine:
the gated ingest subtree, which now begins with 100 um of clock wire after
the gate, arrived late once the whole block was routed again. Neither run
went on to detailed routing, and the synthesis change stays out of the
flow. The next attempt keeps the gate at its registers and registers the
reset term of the enable near the gate, or balances the gated subtrees
again on routed parasitics in the ECO stage, as is now done for the
ungated leaves.
