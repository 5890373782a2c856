================================
Noctule-WCP integration notes
================================

These notes describe the block for chip integration. The block is signed
off, and its release 1.1 is the commit tagged ``v1.1``, whose block run F21
built from a clean checkout to SIGNOFF PASS (section 11). The views of section 9 are written
by ``make signoff`` from the database that sign-off judged. Every figure
that rests on the SRAM views is an estimate: their timing is typical-only
(0.7 V) and derated by 10%, their layout is an abstract, and their power is
the specification's estimate.

1 Block
=======

``noctule_wcp`` is one flat block on ASAP7 for the strip between the channel
estimator and the precoder. Its die is 444.802 x 75.815 um (33,723 um2) and
its core 442.7 x 73.7 um. SRS input comes in on the north long edge,
requests and predictions leave on the south long edge, and AXI4-Lite,
clocks, resets and scan sit on the west short edge. Signals use M1 to M7.
M8 and M9 carry power, and the block's supply pins (VDD, VSS) are its M9
straps, 1.6 um wide, running north to south at 8 um pitch per rail. The
ports, registers and reset behaviour are given in the interface
specification, and the design in the specification.

2 Pins
======

``make pin_table`` writes the pin table (``doc/pins.rst``) from the final
database: for each port or bus its edge, its layer, the span of its pins
along the edge (x from the west die edge on the north and south edges, y
from the south die edge on the west edge) and its pin count. The table is
committed as written from the final database of run F21, and is written
again from the database of record. There, the SRS bus sits on M5 of the
north edge at x = 237.4 to 250.5 um, with its valid and ready at x = 241.4
and 245.2 um. The request and prediction ports sit on M5 of the south edge
(the prediction data at x = 86.9 to 99.1 um, the rest at x = 240.5 to
247.9 um). The AXI4-Lite port, both clocks, both resets and ``scan_en``
sit on M4 of the west edge at y = 63 to 75 um, except for the read data
and read response (y = 47.6 to 68.2 um), one write response bit
(y = 15.0 um) and the scan chain inputs and outputs, which spread down to
y = 1.9 um.

3 Clocks
========

The block has two clock inputs, which must come from one source.

+--------------+-----------------------+--------------+--------------------------------------+
| Port         | func period           | shift period | Relation                             |
+==============+=======================+==============+======================================+
| ``clk``      | 941 ps (1.0625 GHz)   | 10 ns        | source                               |
+--------------+-----------------------+--------------+--------------------------------------+
| ``axil_clk`` | 1,882 ps (531.25 MHz) | 10 ns        | ``clk`` divided by two, rising edges |
|              |                       |              | aligned                              |
+--------------+-----------------------+--------------+--------------------------------------+

``axil_clk`` is ``clk`` divided by two outside the block, with its rising
edges aligned to every second rising edge of ``clk``. The two are related and
timed together, and the block has no synchronizer between them. The chip must
therefore deliver them with that phase at the block's pins. Any offset between
the two at the pins comes on top of the skew inside the block, and is covered
only by flat timing across the hierarchy. In mode ``shift`` both run at 100
MHz. Setup uncertainty is 28 ps and hold uncertainty 8 ps. Inside the block,
``axil_clk`` is carried alongside the ``clk`` trunk so that the two insertion
delays match at the registers that cross between them.

4 Resets
========

Each reset is synchronous to its clock and active low. ``rst_n`` must be
held for at least 4 ``clk`` cycles and ``axil_rst_n`` for at least 2
``axil_clk`` cycles (interface specification, section 7.1). Either may be
asserted alone or both together, in either order, at any time; no order is
required at power-up, but both must be asserted once before the first
transfer. A core reset cuts a prediction in progress without ``tlast``, so
the precoder must discard a partial prediction or be reset with the core.
The AXI4-Lite master must be reset with ``axil_rst_n``.

5 Port budgets
==============

Port budgets are external delays, counted from the mean clock arrival at the
block's port registers, which lie within 5% of the period of that mean. Each
port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

+------------------------------+-------+--------------+-------------+--------------+
| Ports                        | Edge  | Clock        | Input delay | Output delay |
+==============================+=======+==============+=============+==============+
| ``srs_*``                    | north | ``clk``      | 376 ps      | 376 ps       |
+------------------------------+-------+--------------+-------------+--------------+
| ``req_*``                    | south | ``clk``      | 329 ps      | 329 ps       |
+------------------------------+-------+--------------+-------------+--------------+
| ``pred_*``                   | south | ``clk``      | 376 ps      | 376 ps       |
+------------------------------+-------+--------------+-------------+--------------+
| ``s_axil_*``, ``axil_rst_n`` | west  | ``axil_clk`` | 941 ps      | 941 ps       |
+------------------------------+-------+--------------+-------------+--------------+
| ``rst_n``, ``scan_*`` (func) | west  | ``clk``      | 470 ps      | 470 ps       |
+------------------------------+-------+--------------+-------------+--------------+
| all ports (shift)            |       | both         | 3 ns        | 3 ns         |
+------------------------------+-------+--------------+-------------+--------------+

The minimum input and output delays are 0 in both modes.

6 Scan and the shift mode
=========================

Scan is full, with eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
each inside one clock domain: chain 0 holds the 103 flip-flops on
``axil_clk``, and chains 1 to 7 hold 1,247 or 1,248 flip-flops each on
``clk`` (8,834 in all). ASAP7's scan
flip-flop has only QN, so each chain inverts an odd or even number of times
(``build/flow/results/asap7/noctule_wcp/base/scan_chains.txt`` lists every
stage). In the shift mode both clocks run at 10 ns and ``scan_en`` is timed
as a port of ``clk`` with 3.0 ns of input budget to the SE pin of each of
the 8,834 scan flip-flops and to the test enable of each of the 8 clock
gates. ``func`` holds ``scan_en`` at 0; the chip must hold it
at 0 outside test. ``make scan_en_paths`` reports the worst ``scan_en``
paths of the shift mode on the extraction that sign-off judged.

7 Power and drop
================

7.1 Power
---------

Sign-off's power check on the bench's workload (mode ``func``, TT, clk at
0.941 ns and axil_clk at 1.882 ns, 100% of 275,572 pins annotated) read
60.15 mW on the final block of run F21: 44.49 mW in the SRAMs (by the
specification's per-macro estimates, ``fakeram_256x64`` at 3.5 mW and
``fakeram7_64x256`` at 5 mW, within their limits), 6.02 mW in the clock
network, 1.44 mW of leakage, and the rest in the logic. Glitch
power is left out, since the activity comes from a simulation without cell
delays. The plan had been about 86.5 mW. These figures are estimates.

7.2 Bump map
------------

The drop figures rest on the following bump map, which is an assumption.
The chip must provide these bumps, or the block's drop must be judged again
against the chip's map. ``flow/bumps.tcl`` derives the map from the die, and
``signoff/noctule_wcp.power.toml`` lists the feed points that sign-off reads
(written by ``make power_sources`` and checked against the floorplan by
``make power_sources_check``).

+-----------+-----------------------------------------------------------------------+
| Item      | Assumption                                                            |
+===========+=======================================================================+
| Rows      | two rows along the strip, 50 um apart and symmetric about the middle  |
|           | of the die, at y = 12.9 and 62.9 um                                   |
+-----------+-----------------------------------------------------------------------+
| Pitch     | each rail's bumps are 50 um apart along a row, and the VSS bumps sit  |
|           | 25 um east of the VDD bumps                                           |
+-----------+-----------------------------------------------------------------------+
| Positions | VDD at x = 25 + 50k um and VSS at x = 50 + 50k um from the west die   |
|           | edge, while a whole 16 um pad fits on the die                         |
+-----------+-----------------------------------------------------------------------+
| Count     | 18 VDD and 16 VSS bumps, each feeding the two M9 straps of its rail   |
|           | under it                                                              |
+-----------+-----------------------------------------------------------------------+
| Pads      | 16 x 16 um                                                            |
+-----------+-----------------------------------------------------------------------+

7.3 Drop
--------

Sign-off's static drop on the workload's power, fed at the 108 VDD and 96
VSS points of the bump map above, read 2.05% on VDD (14.4 mV, worst at the
clock trunk's root buffer near x = 191 um) and 1.94% on VSS (13.6 mV) on
the final block of run F21, against 3%. On the floorplan grid, with the
planned power spread over the cells, the flow's own analysis had read
0.80% and 0.84% (``make ir_floorplan``). Both rest on the SRAMs' estimated
power and are estimates.

Static drop inside the block is held to 3% of the supply per rail, from the
bump pads on the M9 straps to the cell pins. The drop of the chip's supply
network up to those pads adds to it.

8 Threshold voltages
====================

Synthesis and repair choose among LVT, RVT and SLVT cells, with SLVT at
most 32% of cells at every stage; flip-flops and clock buffers are LVT.
After routing, the Vt stage works on a fresh extraction. It first takes
the cells of each path under 10 ps of setup to SLVT, and then returns
cells to RVT by slack, keeping setup at or above the lower of 15 ps and
its setup before the recovery (specification section 6.4). On run F21 it
took one cell to SLVT (setup -6.8 to +1.7 ps) and returned 1,238 cells:
RVT 68.8% to 70.3%, LVT 17.9% to 16.5%, SLVT 13.2% to 13.2% (10,838 to
10,791) of 81,817 cells, against at least 35% RVT and at most 32% SLVT.
The cells' leakage fell from 0.135 to 0.133 mW at TT and from 0.970 to
0.955 mW at SS (``make vt_leakage``); with the SRAMs' 1.289 mW (an
estimate) the block leaks 1.422 mW at TT and 2.244 mW at SS. The
recovery stopped where a further round, at 200 ps of slack, would take
setup below its floor (1.7 ps on F21).

9 Hand-off views
================

``make signoff`` writes the views into ``build/handoff`` from the database,
the netlist and the extraction that sign-off judged, after the sign-off
command; a view that fails to write fails the target. They are not
committed.

+------------------------------+-----------------+---------+-------------------------------------------+
| View                         | Corner          | Mode    | Written by                                |
+==============================+=================+=========+===========================================+
| ``noctule_wcp.gds``          | n/a             | n/a     | the flow's final stage (``6_final.gds``,  |
|                              |                 |         | SRAM abstracts merged as the flow merges  |
|                              |                 |         | them), copied by ``make handoff``         |
+------------------------------+-----------------+---------+-------------------------------------------+
| ``noctule_wcp.lef``          | n/a             | n/a     | ``write_abstract_lef                      |
|                              |                 |         | -bloat_occupied_layers``                  |
|                              |                 |         | (``flow/handoff_view.tcl``): outline,     |
|                              |                 |         | signal pins on their edges and layers,    |
|                              |                 |         | supply pins on M9, obstructions on M1 to  |
|                              |                 |         | M9                                        |
+------------------------------+-----------------+---------+-------------------------------------------+
| ``noctule_wcp_slow.lib``,    | SS, TT, FF, one | ``func``| ``write_timing_model``                    |
| ``noctule_wcp_typical.lib``, | session each    |         | (``flow/handoff_view.tcl``), from the     |
| ``noctule_wcp_fast.lib``     |                 |         | functional constraints without            |
|                              |                 |         | ``set_driving_cell``, clock source        |
|                              |                 |         | latency 0                                 |
+------------------------------+-----------------+---------+-------------------------------------------+
| ``noctule_wcp.v``,           | n/a             | n/a     | ``write_verilog`` and ``write_verilog     |
| ``noctule_wcp_pg.v``         |                 |         | -include_pwr_gnd`` on the final database  |
+------------------------------+-----------------+---------+-------------------------------------------+
| ``noctule_wcp_SS.spef``,     | SS, TT, FF      | n/a     | sign-off's own extraction                 |
| ``noctule_wcp_TT.spef``,     |                 |         | (``build/signoff/full/parasitics``),      |
| ``noctule_wcp_FF.spef``      |                 |         | copied by ``make handoff``                |
+------------------------------+-----------------+---------+-------------------------------------------+
| ``sdc/func.sdc``,            | SS, TT, FF      | each    | ``write_sdc`` (``flow/handoff_sdc.tcl``)  |
| ``sdc/shift.sdc``            |                 |         | in a session that read the final          |
|                              |                 |         | database, the three extractions and the   |
|                              |                 |         | mode's committed constraints as sign-off  |
|                              |                 |         | reads them                                |
+------------------------------+-----------------+---------+-------------------------------------------+

The SDC views need no file outside the hand-off folder. The committed
constraints call the sign-off command's helper, which the views do not.
Each port budget in a view counts from the clock pin of one register of
its clock, named with ``-reference_pin`` on every ``set_input_delay`` and
``set_output_delay``. ``make handoff`` picks that register on the
signed-off database, in one session that holds SS, TT and FF, as the
register whose clock arrival is nearest the mean arrival of all that
clock's registers at every corner at once. Sign-off times each corner in a
session of its own and picks the register nearest that corner's mean, so
its reference register can change from corner to corner. Port paths timed
with the views can therefore differ from sign-off's by a few picoseconds
(3.6 ps at most on the database of run F11, setup at FF from
``scan_in[6]``; 0.9 ps at most on run F21's), while paths between
registers are the same. The plain
netlist leaves out the fill, decap and tap cells, which have no timing
view, and the power netlist keeps them.

``make handoff`` ends with ``make handoff_check``, which reads the
hand-off folder alone in ``sta``, one session per mode and corner, with
the kit's Liberty files of that corner: the netlist, the corner's SPEF and
the mode's SDC view. It fails on any warning or error, a name in a view
that matches nothing, a loaded net without parasitics, a view that reads
another file, or a session that does not reach its end. On the database
and extraction of run F11 it passed, with slacks within 3.6 ps of
sign-off's, and it failed on a copy of the folder that held the old
copied constraints (``runs/own_checks.rst``). On run F21's it passed,
with the worst setup and hold of each mode and corner within 0.9 ps of
sign-off's (setup +1.83 ps at SS and hold +7.61 ps at FF in ``func``).

10 Limits of the timing model
=============================

* The Liberty views are of the functional mode only; the shift mode is
  timed inside the block, and the chip times ``scan_*`` at 10 ns against
  the budgets of section 5.
* Each view carries the delays of one corner; the SRAMs inside are timed by
  their typical-only views at every corner, derated by 10%, so the views'
  arcs through them are estimates.
* The clock latency inside the block is part of each arc (source latency
  0); the chip's tree must allow for the block's insertion delay
  (section 3), and the block's registers on port paths lie within 5% of the
  period of their mean arrival.
* ``write_timing_model`` models the boundary paths only; paths inside the
  block are signed off here and are not in the views.
* Sign-off extracts the layout once with the kit's typical extraction
  rules and reads that extraction at every corner, so the three SPEF files
  are the same file and the views carry typical wire delays at SS and FF
  (specification section 7). A chip flow with RC corners cannot take cmax
  or cmin parasitics for the block from these views.

11 Estimates and what is not signed off
=======================================

* The block is signed off by run F21, a clean-checkout build of
  release 1.1's stage inputs (SIGNOFF PASS, ``runs/route_eleventh.rst``
  section 5; ``doc/release.rst`` section 2 gives the commits at which its
  stages ran). Its figures are the ones quoted in this document, except
  where a section names another run. Nothing is pending for the block; the
  compact derivative is not signed off.
* Its margins are thin: setup +1.8 ps at SS and hold +7.6 ps at FF inside
  the block.
* All timing through the SRAMs, their layout (abstracts) and their power
  are estimates (typical-only views, 10% derate).
* The bump map of section 7.2 is an assumption.
* Flat timing of the block inside the chip is not judged here; hold inside
  a block has been seen a few picoseconds worse in flat timing than alone.
