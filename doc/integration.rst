================================
Noctule-WCP integration notes
================================

1 Block
=======

``noctule_wcp`` is one flat block on ASAP7 for the strip between the channel
estimator and the precoder. Its core is 443.0 x 73.7 um. SRS input comes
in on the north long edge, requests and predictions leave on the south long
edge, and AXI4-Lite, clocks, resets and scan sit on the west short edge.
Signals use M1 to M7. M8 and M9 carry power, and the block's supply pins
(VDD, VSS) are its M9 straps. The ports, registers and reset behaviour are
given in the interface specification, and the design in the specification.

2 Clocks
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

3 Resets
========

Each reset is synchronous to its clock and active low. ``rst_n`` must
be held for at least 4 ``clk`` cycles and ``axil_rst_n`` for at least 2
``axil_clk`` cycles. Either may be asserted alone. A core reset cuts a
prediction in progress without ``tlast``, so the precoder must discard a
partial prediction or be reset with the core. The AXI4-Lite master must be
reset with ``axil_rst_n``.

4 Port budgets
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

5 Power
=======

5.1 Estimate
------------

The power estimate is about 86.5 mW at the typical corner, 36.5 mW of it in
the SRAMs and about 50 mW in the logic, which is about 3.3 W/mm2 over the
core. Each ``fakeram_256x64`` is taken at 3.5 mW and the
``fakeram7_64x256`` at 5 mW. These figures are estimates.

5.2 Bump map
------------

The block's IR budget rests on the following bump map, which is an
assumption. The chip must provide these bumps, or the block's grid must be
checked again against the chip's map.

+-----------+-----------------------------------------------------------------------+
| Item      | Assumption                                                            |
+===========+=======================================================================+
| Rows      | two rows along the strip, 50 um apart and symmetric about the middle  |
|           | of the core                                                           |
+-----------+-----------------------------------------------------------------------+
| Pitch     | each rail's bumps are 50 um apart along a row, and the VSS bumps sit  |
|           | 25 um east of the VDD bumps                                           |
+-----------+-----------------------------------------------------------------------+
| Positions | VDD at x = 25 + 50k um and VSS at x = 50 + 50k um from the west die   |
|           | edge, as far as the core reaches; ``signoff/noctule_wcp.power.toml``  |
|           | lists the feed points of the current floorplan                        |
+-----------+-----------------------------------------------------------------------+
| Count     | 18 VDD and 16 VSS bumps on the 443 um core                            |
+-----------+-----------------------------------------------------------------------+
| Pads      | 16 x 16 um, each landing on the M9 straps of its own rail             |
+-----------+-----------------------------------------------------------------------+

5.3 IR share
------------

Static IR drop inside the block is held to 3% of the supply per rail, which
is 21 mV at 0.7 V, from the bump pads on the M9 straps to the cell pins. The
drop of the chip's supply network up to those pads adds to it. Whatever total
the chip allows, 21 mV of it per rail is spent inside the block, and the
chip keeps the rest for its supply network.

6 Hand-off views
================

The hand-off will hold the views below, built from the signed-off database.
None of them exists yet.

+---------+------------------------------------------------------------+
| View    | Contents                                                   |
+=========+============================================================+
| GDS     | layout of the block                                        |
+---------+------------------------------------------------------------+
| LEF     | abstract with pins, obstructions and the M9 supply straps  |
+---------+------------------------------------------------------------+
| Liberty | timing model, one file per corner, each written in its own |
|         | session                                                    |
+---------+------------------------------------------------------------+
| Netlist | final Verilog netlist                                      |
+---------+------------------------------------------------------------+
| SPEF    | extracted parasitics per corner                            |
+---------+------------------------------------------------------------+
| SDC     | constraints, one set per mode (``func``, ``shift``)        |
+---------+------------------------------------------------------------+

7 Estimates
===========

The SRAMs are ``fakeram`` macros with abstract layouts and typical-only
timing at 0.7 V. The block times them with a 10% derate, which gives 240 ps
of clock-to-output for their 218 ps, and takes their power from the figures
above. All timing, area and power figures that rest on them are estimates,
and a production SRAM of another outline, pin edge or timing will change the
floorplan and the budgets. The macros are placed upright, as a FinFET process
requires, and a production SRAM must allow the same orientations. Cell counts
are estimates until the first synthesis.
