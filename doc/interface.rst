========================
Noctule-WCP interface
========================

1 Overview
==========

Noctule-WCP takes SRS beats from the channel estimator on an AXI4-Stream
slave, accepts prediction requests on a valid/ready port and returns
predictions to the precoder on an AXI4-Stream master. Software controls it
through a 32-bit AXI4-Lite slave on ``axil_clk``. The other ports are on
``clk``.

Each input is sampled at the rising edge of its clock and drives a register
through at most one gate. Each output comes straight from a register, with
``scan_out`` as the only exception. No path runs from an input to an output
in one cycle, and a ready does not depend on the valid of the same cycle. No
port accepts a transfer while the logic behind it is in reset.

2 Ports
=======

The block has the following ports. Widths are in bits.

+--------------------+-----+-------+--------------+-------------------------------------------------+
| Port               | Dir | Width | Clock        | Description                                     |
+====================+=====+=======+==============+=================================================+
| ``clk``            | in  | 1     |              | core clock, 941 ps                              |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``axil_clk``       | in  | 1     |              | ``clk`` divided by two outside, rising edges    |
|                    |     |       |              | aligned with every second ``clk`` edge          |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``rst_n``          | in  | 1     | ``clk``      | core reset, active low, synchronous             |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``axil_rst_n``     | in  | 1     | ``axil_clk`` | AXI4-Lite reset, active low, synchronous        |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``srs_tvalid``     | in  | 1     | ``clk``      | SRS beat valid                                  |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``srs_tready``     | out | 1     | ``clk``      | SRS beat taken                                  |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``srs_tdata``      | in  | 128   | ``clk``      | four beams, section 3                           |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``srs_tuser``      | in  | 6     | ``clk``      | user and group, section 3                       |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``srs_tlast``      | in  | 1     | ``clk``      | last beat of the user's occasion                |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``req_valid``      | in  | 1     | ``clk``      | prediction request valid                        |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``req_ready``      | out | 1     | ``clk``      | request taken                                   |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``req_user``       | in  | 2     | ``clk``      | user to predict                                 |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``pred_tvalid``    | out | 1     | ``clk``      | prediction beat valid                           |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``pred_tready``    | in  | 1     | ``clk``      | prediction beat taken                           |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``pred_tdata``     | out | 128   | ``clk``      | four predicted beams, section 3                 |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``pred_tuser``     | out | 6     | ``clk``      | user and group, section 3                       |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``pred_tlast``     | out | 1     | ``clk``      | group 15                                        |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_awvalid`` | in  | 1     | ``axil_clk`` | write address valid                             |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_awready`` | out | 1     | ``axil_clk`` | write address taken                             |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_awaddr``  | in  | 12    | ``axil_clk`` | write byte address                              |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_awprot``  | in  | 3     | ``axil_clk`` | ignored                                         |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_wvalid``  | in  | 1     | ``axil_clk`` | write data valid                                |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_wready``  | out | 1     | ``axil_clk`` | write data taken                                |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_wdata``   | in  | 32    | ``axil_clk`` | write data                                      |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_wstrb``   | in  | 4     | ``axil_clk`` | ignored, whole-word writes                      |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_bvalid``  | out | 1     | ``axil_clk`` | write response valid                            |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_bready``  | in  | 1     | ``axil_clk`` | write response taken                            |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_bresp``   | out | 2     | ``axil_clk`` | always OKAY (0)                                 |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_arvalid`` | in  | 1     | ``axil_clk`` | read address valid                              |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_arready`` | out | 1     | ``axil_clk`` | read address taken                              |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_araddr``  | in  | 12    | ``axil_clk`` | read byte address                               |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_arprot``  | in  | 3     | ``axil_clk`` | ignored                                         |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_rvalid``  | out | 1     | ``axil_clk`` | read data valid                                 |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_rready``  | in  | 1     | ``axil_clk`` | read data taken                                 |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_rdata``   | out | 32    | ``axil_clk`` | read data                                       |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``s_axil_rresp``   | out | 2     | ``axil_clk`` | always OKAY (0)                                 |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``scan_en``        | in  | 1     |              | 1 in mode shift, 0 in func                      |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``scan_in``        | in  | 8     |              | scan chain inputs                               |
+--------------------+-----+-------+--------------+-------------------------------------------------+
| ``scan_out``       | out | 8     |              | scan chain outputs, 0 in RTL and rewired by the |
|                    |     |       |              | flow                                            |
+--------------------+-----+-------+--------------+-------------------------------------------------+

3 Beat formats
==============

Both streams carry one subcarrier group a beat, as four beams of signed
16-bit I and Q. The data word is laid out as follows, beam 0 in the low bits.

+-----------+-----------+
| Bits      | Content   |
+===========+===========+
| [15:0]    | beam 0, I |
+-----------+-----------+
| [31:16]   | beam 0, Q |
+-----------+-----------+
| [47:32]   | beam 1, I |
+-----------+-----------+
| [63:48]   | beam 1, Q |
+-----------+-----------+
| [79:64]   | beam 2, I |
+-----------+-----------+
| [95:80]   | beam 2, Q |
+-----------+-----------+
| [111:96]  | beam 3, I |
+-----------+-----------+
| [127:112] | beam 3, Q |
+-----------+-----------+

``tuser`` has the same layout on both streams.

+-------+---------------------------+
| Bits  | Content                   |
+=======+===========================+
| [5:4] | user, 0 to 3              |
+-------+---------------------------+
| [3:0] | subcarrier group, 0 to 15 |
+-------+---------------------------+

On the SRS stream ``tlast`` marks the last beat of the named user's
occasion. On the prediction stream it marks group 15, the last beat of a
prediction. Neither stream has ``tkeep``, ``tstrb``, ``tid`` or ``tdest``.

4 Handshakes
============

4.1 Streams
-----------

A beat is transferred at a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both 1. ``pred_tvalid`` does not depend on ``pred_tready``, and
once it is 1 the beat (``tdata``, ``tuser``, ``tlast``) holds until it is
transferred. The beats of one prediction are groups 0 to 15 in order. The
block takes an SRS beat only in a transfer cycle. The channel estimator must
follow the AXI4-Stream rules as well, and keep a beat stable while it waits.

4.2 Requests
------------

A request is transferred at a rising edge at which ``req_valid`` and
``req_ready`` are both 1, and ``req_user`` is sampled at that edge.
``req_ready`` is 1 while the predictor is idle and the core is out of reset.
It falls in the cycle after a transfer and stays 0 until the last beat of
that prediction has been transferred. The next request is accepted no
earlier than the edge after that last beat. ``req_valid`` and ``req_user``
must hold until the request is transferred.

4.3 AXI4-Lite
-------------

The slave follows AXI4-Lite with a 12-bit byte address and 32-bit data.

* It serves one write and one read at a time. A new address is accepted only
  after the previous response of its kind has been transferred.
* It may accept the write address and write data in the same cycle or in
  different cycles. A master must not wait for one ready before raising the
  other valid.
* A write takes effect at the ``axil_clk`` edge after the one at which the
  later of its address and data is accepted. A read samples its register at
  the ``axil_clk`` edge after the one at which its address is accepted.
* ``wstrb``, ``awprot`` and ``arprot`` are ignored, and a write always
  replaces the whole word. Address bits 1:0 are ignored.
* All responses are OKAY (``bresp`` and ``rresp`` = 0).
* The response to a write of STATUS or COMMAND is sent only after the
  ``clk`` domain has acted on it, so a read issued after ``bvalid`` sees the
  result.
* ``awready``, ``wready`` and ``arready`` are 0 from the second
  ``axil_clk`` edge of an AXI4-Lite reset until it ends. In a core reset
  the slave can accept a new address up to edge 5 or 6 of the reset, and
  none after that until it sees the reset end (section 7.2).

5 Operation
===========

5.1 SRS occasions
-----------------

The channel estimator sends one beat per group per SRS occasion, 16 beats for
a user, with ``tlast`` on the last. The groups may come in any order, and the
beats of different users may be interleaved, because each user has a separate
16-bit group mask and write slot. Each beat is written at its group's address
and sets its group's bit. When a beat with ``tlast`` finds the user's mask
full, the occasion is committed and the user's depth grows by one up to 5.
Otherwise the occasion is dropped and counted. Either way the mask is
cleared. An occasion is committed or dropped when its ``tlast`` beat leaves
the skid buffer, which for a beat that does not wait is within 8 cycles of
its transfer. At the edge after a commit a refresh of the user is queued and
USER_STATE bit 6 is set, so a beat of the user that leaves the skid buffer
at that edge is still written, into the free write slot.

``srs_tready`` is 0 only in the cases listed below. A waiting beat blocks
the beats of all users behind it.

+--------------------------------------------------------+------------------------------------+
| Cause                                                  | srs_tready returns to 1            |
+========================================================+====================================+
| The core is in reset.                                  | at edge r3 after the reset         |
|                                                        | (section 7.4)                      |
+--------------------------------------------------------+------------------------------------+
| The skid buffer holds four beats, or three while       | two edges after that update has    |
| ``srs_tready`` was 1 in the cycle before, because the  | read its last history word. With   |
| beat at its head belongs to a user whose refresh is    | the lost history grants of the     |
| queued, or whose update has not yet read the last      | specification, section 3.6, this   |
| history word it needs.                                 | is at most 1,524 cycles after the  |
|                                                        | user's refresh starts (section     |
|                                                        | 5.2), and 1,526 cycles after the   |
|                                                        | commit when no other refresh is    |
|                                                        | queued or running.                 |
+--------------------------------------------------------+------------------------------------+
| The skid buffer holds four beats, or three while       | once that prediction's last beat   |
| ``srs_tready`` was 1 in the cycle before, because the  | has been transferred               |
| beat at its head targets one of the four slots latched |                                    |
| by an unfinished prediction of the same user.          |                                    |
+--------------------------------------------------------+------------------------------------+

5.2 Refresh
-----------

Each commit queues one refresh of its user, and refreshes run one at a time
in commit order. A refresh starts two ``clk`` cycles after its commit, or two
cycles after the end of the refresh before it if that is later, and copies
the K and LOAD that took effect before that edge (specification, section
3.2). It ends when the user's new weights become valid. At that point
``weights_valid`` is set and the active bank flips. One edge later
REFRESH_LATENCY_u takes the number of ``clk`` cycles from the commit to that
point and USER_STATE bit 6 clears, unless the user has another refresh
queued. One edge after that ``REFRESH_DONE`` is set and REFRESH_COUNT
counts.

A refresh finishes within 7,000 ``clk`` cycles of its ``tlast`` beat when no
other refresh is queued or running and ``pred_tready`` is not held low, with
no more than the other three users' occasions and four requests arriving
during it (specification, section 3.6). Four users committed back to back
all finish within 28,000 cycles of the first user's ``tlast`` beat. The
arithmetic of a refresh is given in the specification, section 5.

5.3 Predictions
---------------

An accepted request returns 16 beats, groups 0 to 15, with ``tuser`` =
{user, group} and ``tlast`` on group 15. Each beat holds pred_c for beams
c = 0 to 3, computed as in the specification, section 5.9, from the weights
and the history as they stood in the accept cycle, which is the cycle after
the edge at which the request is transferred. All beats of a prediction
use the same weights and the same four occasions. Ages at or beyond the
user's depth read as zero. While ``pred_tready`` stays 1, the beats follow one
another every 64 cycles, which is ceil(64/lanes) for the block's one complex
MAC lane. SRS beats are written into the history ahead of the predictor's
reads (section 8), so a gap can be longer while SRS beats arrive, but never
shorter. The delay from the accept to the first beat is not specified.

A request for a user whose weights are not valid in the accept cycle returns
16 beats with ``tdata`` = 0, the same ``tuser`` and ``tlast``, and raises
``NO_WEIGHTS``. These beats read no memory, and while ``pred_tready`` stays 1
they follow one another every 2 cycles. A user's weights become valid at the
end of its first refresh and stay valid until the core is reset.

5.4 Events
----------

Events set sticky bits in STATUS, and some of them count. ``OCC_DROPPED``
is set and DROP_COUNT counts one edge after the drop, which is made at the
edge at which the ``tlast`` beat leaves the skid buffer. ``NO_WEIGHTS`` is
set and NOWEIGHTS_COUNT counts two edges after the request's transfer.
``REFRESH_DONE`` and REFRESH_COUNT follow the end of a refresh as section
5.2 gives. The events are listed below.

+----------------------+------------------------------------------+--------+----------------------+
| Event                | Cause                                    | STATUS | Count                |
|                      |                                          | bit    |                      |
+======================+==========================================+========+======================+
| ``OCC_DROPPED``      | a ``tlast`` beat finds its user's group  | 0      | DROP_COUNT           |
|                      | mask not full                            |        |                      |
+----------------------+------------------------------------------+--------+----------------------+
| ``PIVOT_CLAMPED``    | a Cholesky pivot is not positive         | 1      |                      |
|                      | (specification, section 5.5)             |        |                      |
+----------------------+------------------------------------------+--------+----------------------+
| ``WEIGHT_SATURATED`` | a back-substitution value t or W clips   | 2      |                      |
|                      | (specification, section 5.7)             |        |                      |
+----------------------+------------------------------------------+--------+----------------------+
| ``NO_WEIGHTS``       | a request is accepted for a user without | 3      | NOWEIGHTS_COUNT      |
|                      | valid weights                            |        |                      |
+----------------------+------------------------------------------+--------+----------------------+
| ``REFRESH_DONE``     | a refresh ends with the new weights      | 4      | REFRESH_COUNT, and   |
|                      | valid                                    |        | REFRESH_LATENCY_u is |
|                      |                                          |        | written              |
+----------------------+------------------------------------------+--------+----------------------+

6 Registers
===========

6.1 Map
-------

The registers are 32 bits wide at word-aligned byte addresses.

+------------+-------------------+--------+------------+--------------+------------------------------------------+
| Address    | Name              | Access | Reset      | Domain       | Fields                                   |
+============+===================+========+============+==============+==========================================+
| 0x000      | ID                | RO     | 0x57435031 |              | [31:0] identifier ("WCP1")               |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x004      | CONFIG            | RW     | 0x00000004 | ``axil_clk`` | [2:0] K, the update weight 2^-K          |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x008      | LOAD              | RW     | 0x00000100 | ``axil_clk`` | [15:0] diagonal load                     |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x00C      | STATUS            | RW1C   | 0x00000000 | ``clk``      | [0] OCC_DROPPED, [1] PIVOT_CLAMPED, [2]  |
|            |                   |        |            |              | WEIGHT_SATURATED, [3] NO_WEIGHTS, [4]    |
|            |                   |        |            |              | REFRESH_DONE                             |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x010      | COMMAND           | WO     |            | ``clk``      | [0] CLEAR_COUNTERS (write 1), reads 0    |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x014      | DROP_COUNT        | RO     | 0x00000000 | ``clk``      | [15:0] dropped occasions                 |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x018      | NOWEIGHTS_COUNT   | RO     | 0x00000000 | ``clk``      | [15:0] requests without weights          |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x01C      | REFRESH_COUNT     | RO     | 0x00000000 | ``clk``      | [15:0] refreshes ended                   |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x020      | USER_STATE        | RO     | 0x00000000 | ``clk``      | byte u: [2:0] depth, [3] cov_valid, [4]  |
|            |                   |        |            |              | weights_valid, [5] active bank, [6]      |
|            |                   |        |            |              | refresh queued or running (sections 5.1  |
|            |                   |        |            |              | and 5.2)                                 |
+------------+-------------------+--------+------------+--------------+------------------------------------------+
| 0x024 + 4u | REFRESH_LATENCY_u | RO     | 0x00000000 | ``clk``      | [15:0] for u's last refresh, the number  |
|            | (u = 0 to 3)      |        |            |              | of ``clk`` cycles from the commit of its |
|            |                   |        |            |              | occasion to its weights becoming valid,  |
|            |                   |        |            |              | written one edge later (section 5.2)     |
+------------+-------------------+--------+------------+--------------+------------------------------------------+

6.2 Access rules
----------------

* Unmapped addresses (0x034 and above) read 0 and ignore writes.
* A write to a read-only register is ignored.
* CONFIG keeps only K in bits 2:0, and bits 31:3 read 0. A written K below 2
  is stored as 2 and one above 6 as 6 (0 and 1 give 2, and 7 gives 6).
* LOAD keeps bits 15:0, and bits 31:16 read 0.
* A STATUS write clears each bit written with 1 and leaves the others.
* A COMMAND write with bit 0 set clears DROP_COUNT, NOWEIGHTS_COUNT and
  REFRESH_COUNT. It leaves STATUS and the REFRESH_LATENCY registers. COMMAND
  reads 0.
* The counts and the latencies saturate at 0xFFFF.
* USER_STATE holds one byte per user u at bits 8u+7 to 8u. Bit 7 of each byte
  reads 0.
* A read of ``clk``-domain state is taken at one ``axil_clk`` edge, and a
  multi-bit value is not torn.

7 Resets
========

7.1 Lengths
-----------

Both resets are synchronous and active low. Either may be asserted alone or
both together, at any time. The minimum lengths below cover all stages that
the assertion must pass.

+----------------+--------------+-------------------------------------+-------------------+
| Reset          | Clock        | Pipeline                            | Minimum length    |
+================+==============+=====================================+===================+
| ``rst_n``      | ``clk``      | two flops, then ``core_rst`` to all | 4 ``clk`` cycles  |
|                |              | ``clk`` flops and clock gates       |                   |
+----------------+--------------+-------------------------------------+-------------------+
| ``axil_rst_n`` | ``axil_clk`` | one flop (``axil_rst_q``) to all    | 2 ``axil_clk``    |
|                |              | ``axil_clk`` flops and clock gates  | cycles (4 ``clk`` |
|                |              |                                     | cycles)           |
+----------------+--------------+-------------------------------------+-------------------+

For ``rst_n``, the assertion passes the two reset pipeline flops (edges 1 and
2 of ``clk`` after ``rst_n`` falls), then the clock-gate latches, which open
on ``core_rst`` in the low phase after edge 2, and all ``clk`` flops take
their reset at edge 3. The ``axil_clk`` register through which the AXI4-Lite
slave sees the core reset samples ``core_rst`` at the next ``axil_clk`` edge,
which is edge 3 or 4. Hence 4 ``clk`` cycles. For ``axil_rst_n``, the
assertion passes ``axil_rst_q`` at the first ``axil_clk`` edge and the gate
latches in the following low phase, and all ``axil_clk`` flops take their
reset at the second edge. The ``clk`` register that carries ``axil_rst_q`` to
the command crossing samples it one ``clk`` cycle after the first edge, within
the same two ``axil_clk`` cycles. Hence 2 ``axil_clk`` cycles.

7.2 Core reset alone
--------------------

A reset of ``rst_n`` alone has these effects.

* ``srs_tready`` and ``req_ready`` are cleared from the first reset pipeline
  flop, so they read 0 at edge 3, at which the core takes its reset, and stay
  0 until the reset ends. A transfer at edge 2 is taken and then lost with
  the rest of the core state. ``pred_tvalid`` falls one edge after
  ``core_rst`` rises.
* A prediction in progress ends at once, without its remaining beats and
  without ``tlast``. The precoder must discard it.
* Beats in the skid buffer and the partly received occasions of all users are
  lost. The remaining beats of such an occasion, sent after the reset, end in
  a drop at their ``tlast``.
* All users return to depth 0, cov_valid 0, weights_valid 0 and bank 0
  (specification, section 4.4). The refresh queue is emptied and a running
  refresh is abandoned.
* STATUS, the counts, USER_STATE and the REFRESH_LATENCY registers read 0.
* The memories keep their contents, but nothing reads them until new
  occasions and refreshes have made them valid.
* CONFIG and LOAD keep their values, and the next refresh uses them.
* The AXI4-Lite slave can accept a new address up to the ``axil_clk`` edge
  after the one at which it samples ``core_rst`` (edge 5 or 6), and none
  after that until it sees the reset end. A transaction accepted up to then
  completes with OKAY. A STATUS or COMMAND write waiting for the core
  completes without acting, which loses nothing, because STATUS and the
  counts are reset.
* The reset itself issues no command through the command crossing.

7.3 AXI4-Lite reset alone
-------------------------

A reset of ``axil_rst_n`` alone has these effects.

* The slave returns to idle. ``awready``, ``wready``, ``arready``, ``bvalid``
  and ``rvalid`` are 0 until the reset ends, and a transaction that has not
  completed is abandoned without a response. The master must be reset with
  the interface, as AXI requires.
* CONFIG and LOAD return to their reset values (K = 4, LOAD = 0x100). A
  running refresh keeps its shadow copies, and the next refresh uses the reset
  values.
* A STATUS or COMMAND write whose response had not been sent may or may not
  have acted. The order is free. No other command reaches the core, and in
  particular the reset itself issues none.
* The streams, the refreshes, STATUS, the counts and the per-user state are
  not affected.

7.4 First cycles after a reset
------------------------------

Let r1 be the first ``clk`` edge at which ``rst_n`` is sampled high, and A1
the first ``axil_clk`` edge at which ``axil_rst_n`` is sampled high. The
ports then behave as follows.

+----------------------+------------------------------------------+--------------------------------------+
| Signal or state      | After ``rst_n``                          | After ``axil_rst_n``                 |
+======================+==========================================+======================================+
| ``srs_tready``,      | 0 up to edge r3 and 1 after it, unless   | not affected                         |
| ``req_ready``        | held for a reason of section 5.1. The    |                                      |
|                      | first transfer completes at edge r4 at   |                                      |
|                      | the earliest.                            |                                      |
+----------------------+------------------------------------------+--------------------------------------+
| ``pred_tvalid``      | 0 until a request has been accepted      | not affected                         |
+----------------------+------------------------------------------+--------------------------------------+
| AXI4-Lite access     | an access waiting since the reset is     | an access presented in the first     |
|                      | accepted at the fourth ``axil_clk`` edge | cycle after the reset is accepted at |
|                      | at or after r1 at the latest, if         | edge A3 at the latest                |
|                      | ``axil_rst_n`` is high                   |                                      |
+----------------------+------------------------------------------+--------------------------------------+
| Registers            | STATUS, the counts, USER_STATE and the   | CONFIG reads 4 and LOAD 0x100        |
|                      | latencies read 0                         |                                      |
+----------------------+------------------------------------------+--------------------------------------+
| First occasion of a  | commits with depth 1, and its refresh    | not affected                         |
| user                 | starts from R = 0                        |                                      |
+----------------------+------------------------------------------+--------------------------------------+
| Request before a     | 16 zero beats and ``NO_WEIGHTS``         | not affected                         |
| user's first refresh |                                          |                                      |
| has ended            |                                          |                                      |
+----------------------+------------------------------------------+--------------------------------------+
| Both resets together | each row above applies, and the          |                                      |
|                      | AXI4-Lite slave accepts again once it    |                                      |
|                      | sees both resets ended                   |                                      |
+----------------------+------------------------------------------+--------------------------------------+

8 Where requests meet
=====================

Requests can meet on one address or resource in the places listed below.
Each row gives the outcome, or states that the order is free.

+--------------------------------------+--------------------------------------------------------------+
| Case                                 | Outcome                                                      |
+======================================+==============================================================+
| A new occasion of a user whose       | Its beats wait at the head of the skid buffer until that     |
| refresh is queued or whose update is | update has read its last history word. A beat that leaves    |
| still reading the history            | the skid buffer at the edge after the commit is still        |
|                                      | written, because the refresh is queued only at that edge     |
|                                      | (section 5.1). The update uses the history as it stood when  |
|                                      | it started.                                                  |
+--------------------------------------+--------------------------------------------------------------+
| A commit of user u during a          | The prediction uses the four occasions latched at its accept |
| prediction of u                      | for all 16 groups. The first two occasions committed during  |
|                                      | it go into slots that it does not read. A beat of a third    |
|                                      | waits until the prediction's last beat has been transferred, |
|                                      | and the SRS stream stalls behind it.                         |
+--------------------------------------+--------------------------------------------------------------+
| A request and a commit of the same   | A request transferred at the edge at which the commit is     |
| user in the same cycle               | made sees the new state, because its accept cycle follows    |
|                                      | that edge (section 5.3). One transferred at an earlier edge  |
|                                      | sees the state before the commit. A commit is made when the  |
|                                      | ``tlast`` beat leaves the skid buffer, one or more cycles    |
|                                      | after its transfer.                                          |
+--------------------------------------+--------------------------------------------------------------+
| The end of a refresh of user u       | The prediction uses the weights latched at its accept for    |
| during a prediction of u             | all 16 groups. The solver writes the bank that the           |
|                                      | prediction latched only after the prediction's last beat has |
|                                      | been transferred, so a held ``pred_tready`` delays this      |
|                                      | refresh and every refresh behind it.                         |
+--------------------------------------+--------------------------------------------------------------+
| A request and the end of a refresh   | A request transferred at the edge at which the new weights   |
| of the same user in the same cycle   | become valid sees them and the new valid state. One          |
|                                      | transferred at an earlier edge sees those from before that   |
|                                      | refresh.                                                     |
+--------------------------------------+--------------------------------------------------------------+
| A request for a user without valid   | 16 beats of zeros, groups 0 to 15, ``tlast`` on group 15.    |
| weights                              | ``NO_WEIGHTS`` is set and NOWEIGHTS_COUNT counts.            |
+--------------------------------------+--------------------------------------------------------------+
| A request while a prediction is in   | It waits, because ``req_ready`` is 0.                        |
| progress                             |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Ingest, predictor and update on one  | Fixed priority of ingest, then predictor, then update. Only  |
| history macro in one cycle           | timing changes, never a value.                               |
+--------------------------------------+--------------------------------------------------------------+
| A predictor read and a solver write  | The read goes first and the write waits. Only timing         |
| on the weight memory in one cycle    | changes.                                                     |
+--------------------------------------+--------------------------------------------------------------+
| A group missing at ``tlast``         | The occasion is dropped. ``OCC_DROPPED`` is set and          |
|                                      | DROP_COUNT counts. History, depth and weights are unchanged  |
|                                      | and no refresh is queued.                                    |
+--------------------------------------+--------------------------------------------------------------+
| A group repeated within an occasion  | The later beat's data is kept. The occasion commits if all   |
|                                      | 16 groups have arrived by its ``tlast``.                     |
+--------------------------------------+--------------------------------------------------------------+
| Groups out of order                  | The order is free.                                           |
+--------------------------------------+--------------------------------------------------------------+
| ``tlast`` on a beat before all 16    | The occasion is dropped, and the next beat of the user       |
| groups have arrived, for example on  | starts a new one.                                            |
| the first beat                       |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Beats of several users interleaved   | The order across users is free. Each user's occasion commits |
|                                      | on its ``tlast``, and refreshes run in commit order.         |
+--------------------------------------+--------------------------------------------------------------+
| An AXI4-Lite read and write of the   | The read returns the value from before the write.            |
| same address accepted in the same    |                                                              |
| cycle                                |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| A STATUS clear and an event of the   | The bit stays set. An event in an earlier cycle is cleared   |
| same bit in the same ``clk`` cycle   | and one in a later cycle sets the bit. The clear acts        |
|                                      | between the write's acceptance and its response, and for an  |
|                                      | event inside that window the order is free.                  |
+--------------------------------------+--------------------------------------------------------------+
| CLEAR_COUNTERS and a count in the    | The count is kept, and the counter reads 1 afterwards.       |
| same ``clk`` cycle                   |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| A write of CONFIG or LOAD while a    | The running refresh keeps the values it copied at its start. |
| refresh is queued or running         | A refresh copies the values whose writes took effect         |
|                                      | (section 4.3) before the edge at which it starts, two        |
|                                      | ``clk`` cycles after its commit, or two cycles after the end |
|                                      | of the refresh before it if that is later (section 5.2). A   |
|                                      | write that takes effect at that edge or later is first used  |
|                                      | by a refresh that starts after it.                           |
+--------------------------------------+--------------------------------------------------------------+
| An AXI4-Lite access while the core   | An address accepted up to edge 5 or 6 of the reset completes |
| is in reset                          | as section 7.2 gives. After that none is accepted until the  |
|                                      | slave sees the core reset end.                               |
+--------------------------------------+--------------------------------------------------------------+
| A STATUS or COMMAND write waiting    | It completes with OKAY and issues no command. STATUS and the |
| for the core when ``rst_n`` is       | counts are reset in any case.                                |
| asserted                             |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| A STATUS or COMMAND write without a  | It is abandoned, and it may or may not have acted. The order |
| response when ``axil_rst_n`` is      | is free.                                                     |
| asserted                             |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| A reset of one domain with commands  | The reset issues no command to the other domain, whatever    |
| issued before it                     | number of commands came before.                              |
+--------------------------------------+--------------------------------------------------------------+
| ``rst_n`` during an occasion, a      | As section 7.2. The occasion is lost, the prediction ends    |
| prediction or a refresh              | without ``tlast`` and the refresh is abandoned.              |
+--------------------------------------+--------------------------------------------------------------+

9 Checking
==========

A testbench can hold the block to the rules below. The arithmetic that gives
the expected values is in the specification, section 5.

+-------------------+--------------------------------------------------------------------------+
| Item              | Rule                                                                     |
+===================+==========================================================================+
| Prediction values | Bit-exact with the model for the weights and history latched at the      |
|                   | accept.                                                                  |
+-------------------+--------------------------------------------------------------------------+
| Beat order        | Groups 0 to 15 in order, ``tuser`` = {user, group}, ``tlast`` on group   |
|                   | 15 only, 16 beats per accepted request.                                  |
+-------------------+--------------------------------------------------------------------------+
| Weights used      | One whole set. Let t be the edge of the ``tlast`` transfer plus          |
|                   | REFRESH_LATENCY_u. A request accepted at or before t uses the weights    |
|                   | from before that refresh. One accepted 8 or more cycles after t uses the |
|                   | new weights, if the ``tlast`` beat did not wait in the skid buffer. In   |
|                   | between, either set may match.                                           |
+-------------------+--------------------------------------------------------------------------+
| History used      | One state for all 16 groups. A request accepted before the transfer of a |
|                   | user's ``tlast`` beat sees the state before that commit. One accepted 8  |
|                   | or more cycles after the transfer sees the new state, if the beat did    |
|                   | not wait in the skid buffer. In between, either state may match.         |
+-------------------+--------------------------------------------------------------------------+
| K and LOAD of a   | The values at the refresh's start. Where a write took effect while       |
| refresh           | refreshes were queued, each refresh matches the model with either the    |
|                   | old or the new values, and once one refresh has used the new values      |
|                   | every later one does.                                                    |
+-------------------+--------------------------------------------------------------------------+
| Events and counts | Each drop, request without weights and refresh is counted exactly once,  |
|                   | and its STATUS bit is set.                                               |
+-------------------+--------------------------------------------------------------------------+
| USER_STATE        | Depth follows the commits (at most 5). cov_valid is set at a user's      |
|                   | first update, weights_valid at the end of its first refresh, and the     |
|                   | bank flips at every refresh.                                             |
+-------------------+--------------------------------------------------------------------------+
| Refresh time      | At most 7,000 cycles from ``tlast`` for a refresh that starts with no    |
|                   | other refresh queued or running, with ``pred_tready`` high and with no   |
|                   | more than the other three users' occasions and four requests arriving    |
|                   | during it. At most 28,000 cycles from the first ``tlast`` for four users |
|                   | back to back. REFRESH_LATENCY_u reports each.                            |
+-------------------+--------------------------------------------------------------------------+
| Prediction rate   | Two beats of a prediction with valid weights, with ``pred_tready`` 1     |
|                   | from the cycle in which the first becomes valid to the transfer of the   |
|                   | second, are transferred 64 cycles apart. If an SRS beat was transferred  |
|                   | in that time or in the 64 cycles before it, the gap may be longer, but   |
|                   | never shorter. Zero beats of a request without valid weights are 2       |
|                   | cycles apart under the same condition.                                   |
+-------------------+--------------------------------------------------------------------------+
| Reset             | No transfer on any port while the logic behind it is in reset. No        |
|                   | control output is unknown once the reset has acted.                      |
+-------------------+--------------------------------------------------------------------------+
| Left free         | The delay from an accept to the first beat, the exact cycle in which a   |
|                   | STATUS or COMMAND write acts inside its window, and the rise of a ready  |
|                   | signal other than as stated in section 7.4.                              |
+-------------------+--------------------------------------------------------------------------+
