==========================
Noctule-WCP specification
==========================

1 Design
========

Noctule-WCP predicts the uplink channel of four users one SRS period ahead.
It is one flat block, ``noctule_wcp``, that sits in the strip between the
channel estimator and the precoder of a massive-MIMO baseband chip. The chip
carries 16 instances, and each tracks four users of a 64-antenna cell in a
four-beam domain.

For every user and subcarrier group the block keeps the last five SRS
occasions. From them it tracks a 20-dimension joint beam-time covariance per
user, and after each occasion it solves a 16x4 Wiener predictor. On request it
applies a user's predictor to the four newest occasions of each of the 16
groups and streams four predicted beams per group to the precoder.

Data flows from the SRS input through the history, the covariance update and
the solver into the weight store. This refresh path runs once for each
committed occasion, one user at a time in commit order. The prediction path
runs on request. Both read the history. The stages are listed below.

+-------------------+-----------------------------+------------------------+---------------------+
| Stage             | Reads                       | Writes                 | Runs                |
+===================+=============================+========================+=====================+
| SRS ingest        | ``srs_*`` beats             | history slot of (user, | every accepted beat |
|                   |                             | group), group mask     |                     |
+-------------------+-----------------------------+------------------------+---------------------+
| Covariance update | history ages 0 to 4,        | covariance             | once per committed  |
|                   | covariance                  |                        | occasion            |
+-------------------+-----------------------------+------------------------+---------------------+
| Solver            | covariance                  | factor store, inactive | after each update   |
|                   |                             | weight bank            |                     |
+-------------------+-----------------------------+------------------------+---------------------+
| Predictor         | active weight bank, history | ``pred_*`` beats       | once per accepted   |
|                   | ages 0 to 3                 |                        | request             |
+-------------------+-----------------------------+------------------------+---------------------+

The block is built on ASAP7 and closes at 1.0625 GHz at the SS corner
(0.63 V, 100 C). It holds six memories, built from ten SRAM macros, and about
80,000 placed cells (the requirement's estimate of 48,000 is corrected in
section 2.1). Figures in this specification are plans and estimates
unless they are called measured, and all figures that rest on the SRAM
abstracts are estimates.

2 Units
=======

The block has eight units. Each is a separate module tree with a clock
gate (``wcp_clock_gate``, a wrapper of ``ICGx2_ASAP7_75t_R``).

+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| Unit                      | Function                                 | Datapath                         | Cells,   | Cells,      |
|                           |                                          |                                  | plan     | synthesized |
+===========================+==========================================+==================================+==========+=============+
| ``wcp_srs_ingest``        | accepts beats, writes each at its        | 4-entry skid buffer, group mask  | 1,500    | 3,900       |
| (``u_srs_ingest``)        | group's address, commits an occasion on  | per user                         |          |             |
|                           | ``tlast`` with a full group mask, drops  |                                  |          |             |
|                           | and counts an incomplete one, queues the |                                  |          |             |
|                           | user for refresh                         |                                  |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_history``           | wrapper of ``hist0`` and ``hist1``,      | registered macro pins            | 1,500    | 1,900       |
| (``u_history``)           | per-macro arbitration                    |                                  |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_cov_update``        | group average of zz^H and the            | 4 complex MACs 16x16 to 33 bits, | 15,000   | 43,000      |
| (``u_cov_update``)        | exponential update of R                  | 4 complex accumulators of 40     |          |             |
|                           |                                          | bits                             |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_cov_store``         | wrapper of ``cov0`` and ``cov1``, one    | registered macro pins            | 1,500    | 1,900       |
| (``u_cov_store``)         | client at a time                         |                                  |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_solver``            | block exponent, diagonal load, Cholesky, | 1 complex MAC on two 18x18       | 10,000   | 25,500      |
| (``u_solver``)            | forward and back substitution,           | multipliers with 40-bit          |          |             |
|                           | quantization, owns ``fac``               | accumulation, which also scale   |          |             |
|                           |                                          | the results and form the         |          |             |
|                           |                                          | reciprocal square root, 15-entry |          |             |
|                           |                                          | row cache                        |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_weight_store``      | wrapper of ``wts``, active bank, shifts  | registered macro pins            | 1,500    | 1,900       |
| (``u_weight_store``)      | and weights_valid per user               |                                  |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_predictor``         | applies a user's weights to each group's | 1 complex MAC 16x16 (one lane),  | 8,000    | 14,300      |
| (``u_predictor``)         | newest four occasions                    | one pair of 40-bit adders for    |          |             |
|                           |                                          | the four beam sums               |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| ``wcp_ctrl`` (``u_ctrl``) | AXI4-Lite registers, reset pipelines,    | control only                     | 2,500    | 2,500       |
|                           | command crossing, refresh queue and      |                                  |          |             |
|                           | sequencer, status and counters           |                                  |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+
| Top level                 | logic of ``wcp_history``,                |                                  |          | 1,300       |
|                           | ``wcp_cov_store`` and                    |                                  |          |             |
|                           | ``wcp_weight_store`` outside their SRAM  |                                  |          |             |
|                           | wrappers, which synthesis merged into    |                                  |          |             |
|                           | the top                                  |                                  |          |             |
+---------------------------+------------------------------------------+----------------------------------+----------+-------------+

The plan column sums to 41,500 cells. Repair, hold buffering and the clock
tree add about 6,000, which gives the placed target of about 48,000. The size
limit is 64,000 cells. The size check's ceiling of 1.5 times (96,000
synthesized cells, buffers and ties aside) is then twice the estimate, which
allows for synthesis settings alone moving the count by about half.

The requirement names the predictor's number of complex MAC lanes as the
parameter that moves area most. It plans two lanes and accepts one to three
after trial synthesis, a group then taking ceil(64/lanes) cycles. The first
synthesis gave 102,721 logic cells at two lanes and 94,620 at one, about twice
the plan, because each 16x16 complex product mapped to about 5,000 ASAP7
cells. One lane was therefore chosen, and the predictor is built for one lane
without a lane parameter. With the Booth multipliers and the ABC area script
that the flow needs for timing, the count then rose to 115,620.

The datapath was then made smaller, with the same results and prediction rate.
Each 16x16 complex product sums both products of a part in one carry-save tree
(section 7). The solver's complex MAC runs on two 18x18 multipliers, which
also scale its results and form the reciprocal square root, so a refresh takes
about 5,770 cycles (section 3.6). The predictor reads its weights straight
from the weight store and writes its beams straight into ``pred_tdata``. On
the present RTL the size check measured 70,289 logic cells (74,619
synthesized), within the ceiling but still about 1.7 times the plan's 41,500.
The last column gives the cells of each unit from a synthesis with the same
settings that keeps the unit boundaries, 96,146 in all. Flat synthesis
optimizes across the boundaries and gives fewer cells.

2.1 Corrected planned size
--------------------------

The requirement's 48,000 placed cells was an estimate, made before any
product was mapped. The plan is corrected to the size of the design as it
is, neither padded nor cut:

+-------------------------------+----------------------------------------------+-------------+
| Quantity                      | Derivation                                   | Cells       |
+===============================+==============================================+=============+
| Requirement's estimate        | plan column 41,500 + 6,000 for repair, hold  | about       |
|                               | and the clock tree                           | 48,000      |
+-------------------------------+----------------------------------------------+-------------+
| Synthesized logic, one lane   | size check of the frozen RTL with the flow's | about       |
|                               | settings (69,799 in run F9); each 16x16      | 70,000      |
|                               | complex product maps to about 5,000 ASAP7    |             |
|                               | cells                                        |             |
+-------------------------------+----------------------------------------------+-------------+
| Added by the flow             | scan, clock tree, clock gates' buffers,      | about       |
|                               | timing and hold repair, ECO (80,200 - 69,799 | 10,000      |
|                               | in run F9, 15% of the logic)                 |             |
+-------------------------------+----------------------------------------------+-------------+
| Corrected plan, placed cells  | 70,000 + 10,000                              | about       |
|                               |                                              | 80,000      |
+-------------------------------+----------------------------------------------+-------------+

The size ceiling of 96,000 synthesized cells (buffers and ties aside) is
unchanged, and the outline follows the synthesized netlist at 52%
utilization (section 8.1), so the corrected size needs no other change.

3 Operation and timing
======================

3.1 SRS ingest
--------------

Beats enter a four-entry skid buffer. The beat at its head is written into the
history at its group's address in the user's write slot, and the group's bit
is set in the user's 16-bit group mask. The head waits, and the stream stalls
behind it, in two cases:

* The user has a refresh queued, or its update has not yet read the last
  history word it needs.
* The target slot is one of the four slots latched by an unfinished
  prediction of the same user.

On ``tlast`` the occasion is committed if the mask is full. The write slot
then becomes the newest slot, the depth becomes min(depth + 1, 5), the next
slot becomes the write slot and the mask is cleared. The user joins the
refresh queue at the next edge, so a beat of the user that leaves the skid
buffer at that edge is still written, into the new write slot. If the mask
is not full, the occasion is dropped and counted
(``OCC_DROPPED``) and the mask is cleared. The history and depth are left as
they were, because a dropped occasion was written only into the free write
slot.

3.2 Refresh
-----------

The refresh queue holds users in commit order, each at most once, because a
user's next beats wait until its update has read the history. A refresh of
user u runs these steps:

1. Copy K and LOAD into the core shadow registers.
2. Update the covariance (section 5.2).
3. Find the block exponent, then factor and solve for the weights
   (sections 5.3 to 5.7).
4. Quantize and write eight words into the inactive bank (section 5.8).
5. Flip the active bank, set ``weights_valid``, and raise ``REFRESH_DONE``,
   ``REFRESH_COUNT`` and ``REFRESH_LATENCY_u``.

A refresh starts two ``clk`` cycles after its commit, or two cycles after the
end of the refresh before it if that is later, and copies the K and LOAD
that took effect before that edge. Register writes therefore reach the core
at the start of a refresh and not inside one. The edges at which the
registers of step 5 change are given in the interface specification, section
5.2.

3.3 Prediction
--------------

A request is accepted when the predictor is idle. It latches the user, the
user's active bank and shift X, ``weights_valid``, the newest slot and the
depth. For each group 0 to 15 the predictor reads ages 0 to 3 from the history
(ages at or beyond the depth are taken as zero) and the eight weight words,
and makes 64 complex MACs on its one lane (section 2). A group therefore
takes 64 cycles in steady state, and a request of 16 groups 1,024.

The complex MAC takes one product a cycle. Product n = 4i + c of a group takes
weight n mod 8 of word n div 8 straight from the read data register of the
weight store, which holds a word until the next read. The next word is read
with product 4 of the current one and arrives after its product 7 has been
issued. History words pass a buffer of two words. Products arrive in the order
of n, so the four beam sums rotate through one pair of 40-bit adders (real and
imaginary), and one pair of narrowing circuits rounds each sum once its
product of i = 15 has been added. Each beam is written straight into
``pred_tdata``, and the beat becomes valid with beam 3.

Product 60 of a group, the first that completes a beam, is not issued while
the previous beat still waits at the port. While ``pred_tready`` is held low
the predictor therefore stops four products before the end of the next
group, and continues when the waiting beat is taken. The rate at
``pred_tready`` = 1 is not affected.

A request for a user without valid weights returns 16 beats of zeros and
raises ``NO_WEIGHTS``.

3.4 Arbitration
---------------

Each history macro serves one access a cycle, in the fixed priority ingest
write, then predictor read, then update read. Update reads come in pairs (the
two words of one MAC cycle), and a pair is granted only when both macros are
free of the other clients and the two words lie in different macros. Slot s
of group g lies in macro (s + g) mod 2, and age a lies in slot
(newest - a) mod 6. Because six is even, two ages share a macro when they
have equal parity, in all groups alike. The update reads those pairs, the
off-diagonal blocks (0,2), (0,4), (1,3) and (2,4), in two cycles. A diagonal
block needs one word a cycle. The whole update pipeline, accumulators
included, holds when it loses a grant.

The covariance store serves the update or the solver, chosen by the refresh
sequencer. The weight store serves a predictor read first. A solver write is
granted only in a cycle without a predictor read, and not to the bank that
an unfinished prediction of the same user has latched.

3.5 Pipeline
------------

The stages below set the latencies that the cycle budget uses.

+------------------------------------------+--------------------------------------------------+
| Element                                  | Timing                                           |
+==========================================+==================================================+
| SRAM wrapper read                        | request in cycle t, read data valid in cycle t+3 |
+------------------------------------------+--------------------------------------------------+
| 16x16 complex multiplier (update,        | 2 pipeline stages, one product a cycle           |
| predictor)                               |                                                  |
+------------------------------------------+--------------------------------------------------+
| 18x18 complex multiplier (solver)        | 3 pipeline stages, one product every second      |
|                                          | cycle, imaginary part one cycle after the real   |
|                                          | part                                             |
+------------------------------------------+--------------------------------------------------+
| Group accumulator (update)               | 1 cycle, 40 bits, adds back to back              |
+------------------------------------------+--------------------------------------------------+
| Reciprocal square root (table and Newton | 11 cycles, its three products on the solver's    |
| step)                                    | multipliers                                      |
+------------------------------------------+--------------------------------------------------+
| Solver sum to its scaled result          | 16 cycles from the last term to the write into   |
|                                          | ``fac``                                          |
+------------------------------------------+--------------------------------------------------+
| Cholesky column recurrence               | the last term of each sum that needs the         |
|                                          | column's reciprocal square root issues at least  |
|                                          | 10 cycles after the pivot's last term            |
+------------------------------------------+--------------------------------------------------+
| Predictor                                | 64 cycles a group in steady state (one lane)     |
+------------------------------------------+--------------------------------------------------+
| Weight write path, solver to ``wts``     | 2 register stages                                |
+------------------------------------------+--------------------------------------------------+

3.6 Refresh cycle budget
------------------------

The cycle estimate for one user's refresh is below. Counts of MACs are exact.
Drain, latency and lost-grant allowances are estimates.

+---------------------------+----------------------------------------------------+----------------+
| Phase                     | Work                                               | Cycles         |
+===========================+====================================================+================+
| Update                    | 960 MAC cycles, 256 more for the four off-diagonal | 1,300          |
|                           | blocks whose ages share a macro, row write-back    |                |
+---------------------------+----------------------------------------------------+----------------+
| Exponent scan             | 60 covariance words read for the block exponent,   | 70             |
|                           | with a and b normalized as the factorization reads |                |
|                           | them                                               |                |
+---------------------------+----------------------------------------------------+----------------+
| Cholesky                  | 680 complex MACs and 136 initial terms, one every  | 1,850          |
|                           | second cycle, waits for 16 reciprocal square roots |                |
+---------------------------+----------------------------------------------------+----------------+
| Substitution              | 2 x 480 complex MACs and 128 initial terms, one    | 2,450          |
|                           | every second cycle, 120 row cache fills, row       |                |
|                           | latency                                            |                |
+---------------------------+----------------------------------------------------+----------------+
| Quantization and write    | 64 results read back, quantized and packed into 8  | 100            |
|                           | writes                                             |                |
+---------------------------+----------------------------------------------------+----------------+
| Total without lost grants |                                                    | 5,770          |
+---------------------------+----------------------------------------------------+----------------+
| Lost history grants       | up to 48 ingest writes and 256 predictor reads     | 304            |
+---------------------------+----------------------------------------------------+----------------+
| Weight write waits        | 8 solver writes, each held one cycle by a          | 8              |
|                           | predictor read of the weight store                 |                |
+---------------------------+----------------------------------------------------+----------------+
| Worst case                |                                                    | 6,082 of 7,000 |
+---------------------------+----------------------------------------------------+----------------+

The update makes 960 MAC cycles (15 blocks, 4 rows and 16 groups), with the
group innermost so that each accumulator adds back to back. The Cholesky
factorization needs 120 pivot terms and 560 off-diagonal terms. Each
substitution needs 480 MACs (120 per right-hand column). Every sum of the
solver also starts with one initial term, which passes the complex MAC like
a product. The solver's multipliers also scale each of the 248 results, which
holds the complex MAC for about one cycle each. Lost grants are bounded by the
other three users' beats (48) and by the predictor's four reads a group during
up to four requests (256). A solver write into the weight store waits while
the predictor reads it (section 3.4). The predictor reads one weight word
every 8 products and never in two cycles running, so each of the 8 writes
waits at most one cycle.

The solver takes the forward substitution of row j in the same pass as
column j of the factor, so that both use the cached row. The table splits
that pass by its work. In the workload simulation of the present RTL the
solver's phases took the same time in every refresh: 65 cycles for the
exponent scan, 2,994 for the factor pass with the forward substitution,
1,288 for the back substitution and its drain, and 113 for quantization and
write. The update took 1,236 to 1,325 cycles at full depth. The workload run
reports 5,795 cycles for the longest refresh that started with no other
refresh queued or running (``FIGURE refresh_cycles``), counted from the
user's last beat to the register read that saw the refresh end. That refresh
ran while a prediction of the same user read the history.

3.7 Reading of the refresh bound
--------------------------------

The bound of 7,000 cycles is read as a service time. A user's refresh finishes
within 7,000 cycles of its last SRS beat when the refresh engine is free and
the history grants that it loses stay within the budget of section 3.6, and
four users committed back to back finish within 28,000 cycles of the first
user's last beat. The requirement fixes this reading with its figure for four
users, because 26.4 us for four users is 4 x 7,000 cycles at 1.0625 GHz (26.35
us).

Measured from the last beat of each user, the back-to-back case does not meet
7,000 cycles for the second to fourth users, and this is a stated limitation.
With last beats 16 cycles apart and a refresh of T cycles, user n (0 to 3)
finishes (n + 1) T - 16 n cycles after its last beat. The design review
computed this at 3,700 cycles a refresh, which gives about 3,700, 7,384,
11,068 and 14,752 cycles. At the estimate of section 3.6 (5,770 cycles) it
gives about 5,770, 11,524, 17,278 and 23,032 cycles, and all four users finish
within about 23,100 cycles of the first last beat. The workload run measured
5,711, 11,439, 17,167 and 22,895 cycles, and 22,943 cycles from the first last
beat (``FIGURE refresh_all_cycles``). A literal reading would need
four users within about 7,050 cycles, which the single-port factor store
cannot give.

The workload run prints ``FIGURE refresh_cycles`` (the largest single-user
refresh), ``FIGURE refresh_all_cycles`` (four users back to back) and
``FIGURE predict_group_cycles`` (steady cycles a beat), and one latency line
per user. The bound assumes that the precoder takes prediction beats. While
``pred_tready`` is held low, a refresh can wait for the bank of an unfinished
prediction (section 3.4).

4 Memories
==========

4.1 Macros
----------

The six memories sit behind three wrapper modules. A 256x128 memory is built
from two ``fakeram_256x64`` halves, ``u_lo`` for bits 63:0 and ``u_hi`` for
bits 127:64, which share address and control. The memories are listed below.

+------------------------+---------------------------+------------+-----------------------------------+
| Memory                 | Wrapper and macros        | Words used | Contents                          |
+========================+===========================+============+===================================+
| ``u_history.hist0``,   | ``wcp_sram_256x128``, 2 x | 192 of 256 | six occasion slots per (user,     |
| ``hist1``              | ``fakeram_256x64`` each   | each       | group), one beat a word as        |
|                        |                           |            | received                          |
+------------------------+---------------------------+------------+-----------------------------------+
| ``u_cov_store.cov0``,  | ``wcp_sram_256x128``, 2 x | 240 of 256 | one row of a 4x4 block a word,    |
| ``cov1``               | ``fakeram_256x64`` each   | each       | real parts in ``cov0``, imaginary |
|                        |                           |            | in ``cov1``                       |
+------------------------+---------------------------+------------+-----------------------------------+
| ``u_solver.fac``       | ``wcp_sram_256x64``, 1 x  | 200 of 256 | solver scratch: a and L, b, Y and |
|                        | ``fakeram_256x64``        |            | W of the user being solved        |
+------------------------+---------------------------+------------+-----------------------------------+
| ``u_weight_store.wts`` | ``wcp_sram_64x256``, 1 x  | 64 of 64   | 2 banks x 4 users x 8 words of    |
|                        | ``fakeram7_64x256``       |            | eight weights                     |
+------------------------+---------------------------+------------+-----------------------------------+

4.2 Word maps
-------------

Each memory holds its words as follows. The covariance block index b runs over
the 15 age pairs of section 5.2.

+------------+------------------------------------------+--------------------------------------+
| Memory     | Address                                  | Word                                 |
+============+==========================================+======================================+
| ``hist0``, | slot s of (u, g) in hist[(s + g) mod 2]  | the 128-bit beat as received         |
| ``hist1``  | at {u[1:0], g[3:0], s[2:1]}              |                                      |
+------------+------------------------------------------+--------------------------------------+
| ``cov0``,  | u x 60 + b x 4 + i (row i of block b)    | entry j at [32j+31:32j], 32-bit real |
| ``cov1``   |                                          | part in ``cov0``, imaginary part in  |
|            |                                          | ``cov1``                             |
+------------+------------------------------------------+--------------------------------------+
| ``fac``    | a or L entry (u >= v) at u(u+1)/2 + v (0 | [17:0] real, [35:18] imaginary       |
|            | to 135), b, Y or W entry (u, c) at 136 + |                                      |
|            | 4u + c (136 to 199)                      |                                      |
+------------+------------------------------------------+--------------------------------------+
| ``wts``    | bank x 32 + user x 8 + w, w = 0 to 7     | weight n = 8w + e (n = 4i + c) at    |
|            |                                          | [32e+15:32e] (I) and [32e+31:32e+16] |
|            |                                          | (Q)                                  |
+------------+------------------------------------------+--------------------------------------+

4.3 History slots
-----------------

Each (user, group) has six slots, one more than the five occasions kept. An
occasion that is being received therefore has a free slot, and a dropped
occasion does not damage the history. The write slot is always the slot
after the newest (modulo 6), which holds age 5 and is read by nobody. A core
reset sets the newest slot to 0 and the write slot to 1, and on commit the
write slot becomes the newest and the slot after it the next write slot.
A prediction at depth 0 therefore latches slots 0, 5, 4 and 3, and a user's
first occasion after a reset goes into slot 1, which it does not latch. An
update reads ages 0 to 4, and a
prediction ages 0 to 3 as latched at its accept. During one prediction the
first two occasions committed are written into slots that it does not read.
The third would overwrite its oldest slot, so ingest stalls it (section 3.1).

4.4 Per-user state
------------------

The per-user state is held in flip-flops and is reset with the core. Its
fields and reset values are listed below.

+---------------+-------+-------+------------------------+--------------------------------------------+
| State         | Bits  | Reset | Held in                | Meaning                                    |
+===============+=======+=======+========================+============================================+
| newest slot   | 3     | 0     | ``wcp_srs_ingest``     | slot of age 0 (0 to 5)                     |
+---------------+-------+-------+------------------------+--------------------------------------------+
| write slot    | 3     | 1     | ``wcp_srs_ingest``     | slot of the occasion being received (0 to  |
|               |       |       |                        | 5), the slot after the newest              |
+---------------+-------+-------+------------------------+--------------------------------------------+
| depth         | 3     | 0     | ``wcp_srs_ingest``     | committed occasions kept (0 to 5)          |
+---------------+-------+-------+------------------------+--------------------------------------------+
| group mask    | 16    | 0     | ``wcp_srs_ingest``     | groups received of the current occasion    |
+---------------+-------+-------+------------------------+--------------------------------------------+
| cov_valid     | 1     | 0     | ``wcp_refresh_seq``    | R holds at least one update                |
+---------------+-------+-------+------------------------+--------------------------------------------+
| weights_valid | 1     | 0     | ``wcp_weight_store``   | the active bank holds weights              |
+---------------+-------+-------+------------------------+--------------------------------------------+
| active bank   | 1     | 0     | ``wcp_weight_store``   | bank read by predictions                   |
+---------------+-------+-------+------------------------+--------------------------------------------+
| shift X       | 4     | 0     | ``wcp_weight_store``   | shared weight shift of the active bank     |
+---------------+-------+-------+------------------------+--------------------------------------------+

SRAM contents are not reset. Nothing reads a word that the valid state does
not cover, an age at or beyond the depth reads as zero, and a user's first
update starts from R = 0.

4.5 Wrapper behaviour
---------------------

All wrappers have the inputs ``ce``, ``we``, ``addr`` and ``wdata`` and the
output ``rdata``. A request made in cycle t is registered into the macro's
input flops at edge t+1, the macro reads or writes at edge t+2, and the
registered ``rdata`` is valid in cycle t+3 and holds until the next read. A
write replaces the whole word. The kit's behavioural model ORs write data
into the word, and no wrapper, model or test may rely on that. The kit ships
no working model of ``fakeram7_64x256``, and the project supplies one with
this behaviour. ``ce`` is raised only for a real access.

5 Arithmetic
============

This section is bit-exact. The reference model and the RTL implement it, and
the testbench compares the block with the model beat by beat. All
narrowings round half up and saturate.

5.1 Notation
------------

The functions and complex products used below are defined here. Complex values
are narrowed with the real and imaginary parts taken separately.

+------------------+--------------------------------------------------------------+
| Term             | Definition                                                   |
+==================+==============================================================+
| rsh(x, s)        | floor((x + 2^(s-1)) / 2^s) for s > 0, and x for s = 0 (round |
|                  | half up, arithmetic)                                         |
+------------------+--------------------------------------------------------------+
| sat(x, n)        | x clamped to [-2^(n-1), 2^(n-1) - 1]                         |
+------------------+--------------------------------------------------------------+
| rnd_sat(x, s, n) | sat(rsh(x, s), n)                                            |
+------------------+--------------------------------------------------------------+
| bitlen(x)        | number of bits of x >= 0, with bitlen(0) = 0                 |
+------------------+--------------------------------------------------------------+
| a x conj(b)      | re = ar br + ai bi, im = ai br - ar bi                       |
+------------------+--------------------------------------------------------------+
| a x b            | re = ar br - ai bi, im = ar bi + ai br                       |
+------------------+--------------------------------------------------------------+

5.2 Covariance update
---------------------

z[u][g][age][beam] holds 16-bit I and Q, where age 0 is the newest committed
occasion and ages at or beyond depth(u) read as zero. The joint vector is
x = [z_age0 (beams 0 to 3), z_age1, ..., z_age4], with index p = 4 age + beam
(0 to 19).

A refresh of user u visits the 15 blocks (a, a') with a <= a' in the order
below (block index b), and within each block the rows i = 0 to 3 and the
columns j = 0 to 3.

+---------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+
| b       | 0   | 1   | 2   | 3   | 4   | 5   | 6   | 7   | 8   | 9   | 10  | 11  | 12  | 13  | 14  |
+=========+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+=====+
| (a, a') | 0,0 | 0,1 | 0,2 | 0,3 | 0,4 | 1,1 | 1,2 | 1,3 | 1,4 | 2,2 | 2,3 | 2,4 | 3,3 | 3,4 | 4,4 |
+---------+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+-----+

For each entry:

.. math::

   acc &= \sum_{g=0}^{15} z[g][a][i] \cdot \overline{z[g][a'][j]}
   \quad \text{(exact, fits 40 bits)} \\
   S &= \mathrm{sat}(\mathrm{rsh}(acc, 4), 32) \\
   d &= S - R_{old} \quad \text{(33 bits)} \\
   R_{new} &= \mathrm{sat}(R_{old} + \mathrm{rsh}(d, k), 32)

R_old is the stored entry, or 0 while cov_valid(u) = 0, and k is the shadow
of K (2 to 6). The entry R[4a+i][4a'+j] takes R_new, and cov_valid(u) is set
after the write-back. Diagonal blocks are stored in full (all 16 entries).

5.3 Solver input
----------------

A is 16x16, with indices u, v = 0 to 15 that stand for ages 1 to 4.
A_uv = R[4+u][4+v] for u <= v, read from the stored upper triangle, and
A_vu = conj(A_uv). A diagonal entry uses only its real part (imaginary part
taken as 0). B is 16x4, with B_uc = conj(R[c][4+u]), which is stored in block
(0, 1 + u/4), row c, column u mod 4.

The block exponent is taken over the user's whole R. M is the largest
magnitude of a real or imaginary part over all 240 stored entries of the 15
blocks, the imaginary parts of diagonal entries included. Block (0,0) is
included so that the newest occasion's power bounds the weights.

.. math::

   e &= \mathrm{clamp}(\mathrm{bitlen}(M) - 16,\ -16,\ 16) \\
   \mathrm{norm}(x) &= \begin{cases}
     \mathrm{rnd\_sat}(x, e, 18) & e > 0 \\
     \mathrm{sat}(x \cdot 2^{-e}, 18) & e \le 0 \end{cases} \\
   a_{uv} &= \mathrm{norm}(A_{uv}) \quad \text{(int18, value} = a / 2^{16}) \\
   a_{uu}.re &= \mathrm{norm}(R[4+u][4+u].re) + LOAD, \quad a_{uu}.im = 0 \\
   b_{uc} &= \overline{\mathrm{norm}(R[c][4+u])}

LOAD is the shadow of the LOAD register, unsigned 16 bits (0 to 65535). The
largest normalized magnitude leads at bit 15. A diagonal plus the load
therefore stays within 2^17 - 1 and is not saturated.

5.4 Reciprocal square root
--------------------------

The input d is a positive 40-bit integer with scale 2^32.

.. math::

   p &= \mathrm{bitlen}(d) - 1, \quad q = p \gg 1
   \quad (d = f \cdot 4^q,\ f \in [1, 4)) \\
   F &= \lfloor d \cdot 2^{16 - 2q} \rfloor
   \quad \text{(18 bits unsigned, } 2^{16} \le F < 2^{18}) \\
   idx &= \begin{cases}
     \{1, F[16:12]\} & F[17] = 1 \\
     \{0, F[15:11]\} & F[17] = 0 \end{cases}

F is d shifted right by 2q - 16 when 2q >= 16, and left by 16 - 2q otherwise.
The 64-entry table holds the seed T[idx] = round_half_up(2^17 / sqrt(f_mid)),
with f_mid = 1 + (idx + 0.5)/32 for idx < 32 and
f_mid = 2 + (idx - 32 + 0.5)/16 for idx >= 32. The table is computed in exact
integer arithmetic as T = (isqrt(floor(2^36 / f_mid)) + 1) >> 1, where
f_mid = (65 + 2 idx)/64 for idx < 32 and (2 idx + 1)/32 otherwise. Its 64
values, which the RTL holds as constants, are listed below (row base plus
column gives idx).

+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| idx | +0     | +1     | +2     | +3     | +4     | +5     | +6     | +7     |
+=====+========+========+========+========+========+========+========+========+
| 0   | 130060 | 128104 | 126234 | 124443 | 122727 | 121079 | 119496 | 117974 |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 8   | 116508 | 115096 | 113734 | 112419 | 111149 | 109921 | 108732 | 107582 |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 16  | 106467 | 105386 | 104337 | 103319 | 102331 | 101370 | 100435 | 99526  |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 24  | 98642  | 97780  | 96941  | 96123  | 95325  | 94547  | 93787  | 93046  |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 32  | 91966  | 90583  | 89261  | 87995  | 86781  | 85616  | 84497  | 83420  |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 40  | 82384  | 81385  | 80422  | 79492  | 78594  | 77726  | 76885  | 76072  |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 48  | 75283  | 74519  | 73778  | 73058  | 72359  | 71679  | 71019  | 70376  |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+
| 56  | 69750  | 69141  | 68548  | 67969  | 67405  | 66855  | 66318  | 65794  |
+-----+--------+--------+--------+--------+--------+--------+--------+--------+

One Newton step follows, in unsigned integers:

.. math::

   G_0 &= T[idx] \quad (g_0 = 2/\sqrt{f} \text{, scale } 2^{16}) \\
   SQ &= (G_0 \cdot G_0 + 2^{15}) \gg 16 \\
   P &= (F \cdot SQ + 2^{15}) \gg 16 \\
   TT &= 12 \cdot 2^{16} - P \quad \text{(signed, positive in range)} \\
   G_1 &= (G_0 \cdot TT + 2^{18}) \gg 19 \\
   m &= \min(G_1, 2^{17} - 1), \quad er = 15 - q

The result stands for 1/sqrt(d / 2^32) ~ (m / 2^16) 2^er. For d < 2^34, er
lies in [-1, 15].

5.5 Cholesky factorization
--------------------------

A = L L^H with L lower, taken column by column, j = 0 to 15. The pivot is

.. math::

   acc = a_{jj}.re \cdot 2^{16} - \sum_{k<j} (L_{jk}.re^2 + L_{jk}.im^2)

If acc <= 0, acc is set to 1 and ``PIVOT_CLAMPED`` is raised. Then
(m_j, er_j) = rsqrt(acc). For i = j+1 to 15:

.. math::

   acc &= \overline{a_{ji}} \cdot 2^{16}
          - \sum_{k<j} L_{ik} \cdot \overline{L_{jk}}
   \quad (\overline{a_{ji}} = A_{ij} \text{ for } i > j) \\
   t &= \mathrm{rnd\_sat}(acc, 16 - er_j, 18) \\
   L_{ij} &= \mathrm{rnd\_sat}(t \cdot m_j, 16, 18)

t and L are narrowed with real and imaginary parts separately, and m_j is
real. L_jj itself is not stored, and (m_j, er_j) is kept instead.

5.6 Forward substitution
------------------------

L Y = B is solved for i = 0 to 15 and c = 0 to 3:

.. math::

   acc &= b_{ic} \cdot 2^{16} - \sum_{k<i} L_{ik} \cdot y_{kc} \\
   t &= \mathrm{rnd\_sat}(acc, 16 - er_i, 18), \quad
   y_{ic} = \mathrm{rnd\_sat}(t \cdot m_i, 16, 18)

5.7 Back substitution
---------------------

L^H W = Y is solved for i = 15 down to 0 and c = 0 to 3. W is held as int18
with scale 2^(16 - ew), where the working exponent ew follows from the load:

.. math::

   ew &= \begin{cases}
     9 - (\lfloor \log_2 LOAD \rfloor \gg 1) & LOAD \ge 1 \\
     9 & LOAD = 0 \end{cases} \\
   acc &= y_{ic} \cdot 2^{16 - ew} - \sum_{k>i} \overline{L_{ki}} \cdot W_{kc} \\
   t &= \mathrm{rnd\_sat}(acc, 16 - er_i, 18), \quad
   W_{ic} = \mathrm{rnd\_sat}(t \cdot m_i, 16, 18)

ew lies in [2, 9]. For LOAD >= 1 a weight's magnitude stays below 2^ew,
because in exact arithmetic it is at most 1/sqrt(LOAD / 2^16). If the
narrowing of t or of W_ic clips, in the real or the imaginary part,
``WEIGHT_SATURATED`` is raised.

5.8 Weight quantization
-----------------------

After all 64 W:

.. math::

   MW &= \max(|W_{ic}.re|, |W_{ic}.im|) \text{ over all } i, c \\
   sh &= \max(0, \mathrm{bitlen}(MW) - 15) \quad (0 \text{ to } 3) \\
   Q_{ic} &= \mathrm{rnd\_sat}(W_{ic}, sh, 16) \\
   X &= 16 - ew - sh \quad (4 \text{ to } 14)

With sh = 0, Q is W saturated to 16 bits. Weight n = 4i + c goes into word
w = n div 8 at position e = n mod 8 (section 4.2). The user's active bank
then flips to the bank just written, the user's shared shift X (4 bits)
takes the new value with it, and weights_valid(u) is set. Only the active
bank's shift is kept, because a prediction latches its shift at the accept.

5.9 Prediction
--------------

For a request of user u and each group g = 0 to 15, x_i = z[u][g][age][beam]
with i = 4 age + beam, for ages 0 to 3 of the history as latched at the
accept (newest slot and depth).

.. math::

   sum_c &= \sum_{i=0}^{15} \overline{Q_{ic}} \cdot x_i
   \quad \text{(exact, 40 bits)} \\
   pred_c &= \mathrm{rnd\_sat}(sum_c, X, 16)

If weights_valid(u) = 0 at the accept, the request gives 16 beats of zeros
with tuser = {u, g} and ``tlast`` on g = 15, and raises ``NO_WEIGHTS``.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks. Both enter on the west edge.

+--------------+-----------+-------------+--------+----------------------------------------------+
| Port         | Domain    | func period | shift  | Notes                                        |
|              |           |             | period |                                              |
+==============+===========+=============+========+==============================================+
| ``clk``      | core      | 941 ps      | 10 ns  | 1.0625 GHz, rounded down to 941 ps           |
+--------------+-----------+-------------+--------+----------------------------------------------+
| ``axil_clk`` | AXI4-Lite | 1,882 ps    | 10 ns  | divided by two from ``clk`` outside, rising  |
|              |           |             |        | edges aligned with every second ``clk`` edge |
+--------------+-----------+-------------+--------+----------------------------------------------+

The clocks are related and timed together, so the register interface crosses
by ordinary timed paths and no synchronizer exists. Setup uncertainty is 28 ps
and hold uncertainty 8 ps in both modes. Events, status bits, counters and the
per-user state live in the ``clk`` domain, and ``axil_clk`` logic reads them
directly. K and LOAD live in the ``axil_clk`` domain, and each refresh copies
them into ``clk`` shadow registers when it starts.

A command from ``axil_clk`` (a STATUS clear or ``CLEAR_COUNTERS``) crosses as
a toggle with held data. The ``clk`` side keeps a copy of the toggle and acts
once when the two differ. While either reset is active (``axil_rst_q`` is seen
through a ``clk`` register), the copy is loaded from the toggle and no command
is issued. A reset of one domain thus issues no command to the other.

6.2 Resets
----------

Both resets are synchronous and active low. Flip-flops have a synchronous
reset or none, because no ASAP7 scan flip-flop has an asynchronous reset.
Each clock gate has ENA = enable | domain reset and SE = ``scan_en``. A
domain's reset thus opens all gates of that domain and reaches the registers
of idle units. The ``clk`` gates take the reset from ``gate_open``, a
register loaded from ``rst_meta_n`` like ``rst_core_n``, so that it equals
``core_rst`` on every edge but drives the eight gate enables only. The two
reset pipelines are as follows.

+----------------+-----------------------------------------+--------------------------------------+
| Reset          | Pipeline                                | Resets                               |
+================+=========================================+======================================+
| ``rst_n``      | ``rst_meta_n``, then ``rst_core_n`` (no | all ``clk`` flops; ``gate_open``     |
|                | reset of their own), ``core_rst`` the   | opens all ``clk`` gates              |
|                | inverse of ``rst_core_n``; beside it    |                                      |
|                | ``gate_open`` from ``rst_meta_n``       |                                      |
+----------------+-----------------------------------------+--------------------------------------+
| ``axil_rst_n`` | ``axil_rst_q``                          | all ``axil_clk`` flops (the domain   |
|                |                                         | has no clock gate)                   |
+----------------+-----------------------------------------+--------------------------------------+

The minimum lengths (4 ``clk`` cycles for ``rst_n``, 2 ``axil_clk`` cycles
for ``axil_rst_n``), their derivation and what each reset does at the ports
are given in the interface specification, section 7.

6.3 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
(10 ns) and ``scan_en`` is left free, since it switches between shift and
capture at that rate: its paths to the SE pin of every scan flip-flop and to
the test enable of every clock gate are timed there, setup and hold, with
3.0 ns of input budget. ``func`` holds ``scan_en`` at 0. Scan is full, with eight chains, each inside
one clock domain. The flow swaps flip-flops for ``SDFHx*`` and stitches the
chains by location, one clock gate's flip-flops after another. Once the
clock tree is built, each chain takes its flip-flops leaf by leaf, the latest
leaf first, so that a shift step never goes to a later clock, and the two
flip-flops nearest the clock's mean arrival take the chain's ends, which are
port registers. ASAP7's scan flip-flop has only QN, so the chains invert.
The RTL declares ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` and ties
``scan_out`` to 0, and the flow rewires it.

6.4 Threshold voltages
----------------------

Synthesis maps flip-flops and clock buffers to LVT, and logic to LVT, RVT
and SLVT, with SLVT at most 32% of cells at every stage. After routing, a
recovery stage first swaps to SLVT the cells on the worst path of each
endpoint under 10 ps of setup, other than cells on a clock net; a swapped
cell goes back where it takes the hold of its outputs under 5 ps and lower
than before. It then swaps cells to RVT by slack until RVT is at least 35%
of cells, with setup at SS and hold at FF met on a fresh extraction in
which every net is annotated. A cell swapped to RVT goes back when a pin
that it drives passes 290 ps of slew (the limit is 320 ps). Only
footprint-equal masters change, and the routing is kept.

7 Timing budget
===============

The budget is taken at SS with a period of 941 ps, 28 ps of setup
uncertainty and a 5% late derate on cells and nets. The fakeram views are
typical-only (0.7 V), so they carry a 10% derate, which turns their 218 ps
clock-to-output into 240 ps. Their setup and hold are 50 ps. A scan
flip-flop (``SDFHx1``, LVT, SS, 20 ps slew, 3 fF) gives about 70 ps
clock-to-output and 40 ps setup, and the clock gate about 58 ps of enable
setup. A local skew allowance of 30 ps is kept on all paths. These cell
figures are estimates read from the Liberty tables at one slew and load. The
path classes get the following time.

+-------------------------------+----------------------------------------+--------------------------+
| Path class                    | Derivation                             | Available                |
+===============================+========================================+==========================+
| Register to register          | (941 - 28 - 40 - 30) / 1.05 - 70       | 733 ps of logic and wire |
+-------------------------------+----------------------------------------+--------------------------+
| SRAM read, macro to wrapper   | (941 - 28 - 40 - 30 - 240) / 1.05      | 574 ps of wire, no logic |
| register                      |                                        |                          |
+-------------------------------+----------------------------------------+--------------------------+
| SRAM write, wrapper register  | (941 - 28 - 50 - 30) / 1.05 - 70       | 723 ps of wire, no logic |
| to macro                      |                                        |                          |
+-------------------------------+----------------------------------------+--------------------------+
| Clock-gate enable (gate clock | (941 - 28 - 58 - 100 - 30) / 1.05 - 70 | 620 ps                   |
| about 100 ps ahead of its     |                                        |                          |
| leaves, estimate)             |                                        |                          |
+-------------------------------+----------------------------------------+--------------------------+
| Between ``clk`` and           | nearest edges 941 ps apart             | as register to register  |
| ``axil_clk``                  |                                        |                          |
+-------------------------------+----------------------------------------+--------------------------+

Each input drives a register through at most one gate, and each output comes
straight from a register. Port delays count from the mean clock arrival at the
port registers, which may spread by 5% of the period (47 ps on ``clk``, 94 ps
on ``axil_clk``) about that mean, and the window is taken off each port budget.
Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. The port
budgets leave the following time inside the block.

+-----------------------+--------------+-----------+----------+-------------+
| Ports                 | Clock        | Budget in | Input to | Register to |
|                       |              | and out   | register | output      |
+=======================+==============+===========+==========+=============+
| ``srs_*``             | ``clk``      | 376 ps    | 429 ps   | 397 ps      |
+-----------------------+--------------+-----------+----------+-------------+
| ``req_*``             | ``clk``      | 329 ps    | 473 ps   | 441 ps      |
+-----------------------+--------------+-----------+----------+-------------+
| ``pred_*``            | ``clk``      | 376 ps    | 429 ps   | 397 ps      |
+-----------------------+--------------+-----------+----------+-------------+
| ``s_axil_*``,         | ``axil_clk`` | 941 ps    | 742 ps   | 710 ps      |
| ``axil_rst_n``        |              |           |          |             |
+-----------------------+--------------+-----------+----------+-------------+
| ``rst_n``, ``scan_*`` | ``clk``      | 470 ps    | 339 ps   | 307 ps      |
| (func)                |              |           |          |             |
+-----------------------+--------------+-----------+----------+-------------+
| ``*`` (shift)         | both         | 3,000 ps  | ample    | ample       |
+-----------------------+--------------+-----------+----------+-------------+

The multipliers are built as listed below. Their stages keep every path
within the register-to-register budget.

+----------------+-------------------------+-------+-------------------------------------------+-------------------+
| Module         | Used in                 | Count | Structure                                 | Stages            |
+================+=========================+=======+===========================================+===================+
| ``wcp_cmac16`` | ``cov_update`` (4),     | 5     | each part of a x conj(b) is the sum of    | 2                 |
|                | ``predictor`` (1)       |       | two radix-4 Booth products, reduced in    |                   |
|                |                         |       | one carry-save tree of 17 rows to three   |                   |
|                |                         |       | rows, which are registered. The second    |                   |
|                |                         |       | stage adds them with one carry-propagate  |                   |
|                |                         |       | adder a part.                             |                   |
+----------------+-------------------------+-------+-------------------------------------------+-------------------+
| ``wcp_mul18``  | ``solver``, inside      | 2     | three 18x6 partial products, registered,  | 3, with the       |
|                | ``wcp_cmac18``          |       | then their sum                            | operand registers |
+----------------+-------------------------+-------+-------------------------------------------+-------------------+

The solver's complex MAC (``wcp_cmac18``) forms x_re y_re and x_im y_im in
one cycle and x_im y_re and x_re y_im in the next, by swapping the x
operands between its two multipliers. It therefore takes a new operand pair
every second cycle, and its real part leaves one cycle before its imaginary
part. One adder combines the two products of each part, and one 40-bit
subtractor accumulates the real and the imaginary sum in turn. In the cycles
between products, the same two multipliers scale each result by its
reciprocal pivot, both parts at once, and form the three products of the
reciprocal square root. One narrowing path after the accumulator handles the
real and then the imaginary part of each sum.

The group accumulator is a one-cycle 40-bit loop (an adder and its hold
multiplexer), which must fit the register-to-register budget in one cycle. The
reset ``core_rst`` reaches all ``clk`` flops in a full cycle through a buffer
tree. The gate enables cannot wait for that tree, because a gate's clock
arrives a whole subtree ahead of its registers: in run R4 the path from
``rst_core_n`` through the tree to the ingest gate's enable was the worst
after the clock tree (-193 ps). ``gate_open`` drives the gate enables
instead.

Hold at the macro inputs sets the count of hold buffers. At FF the register's
clock-to-output is about 35 ps against the macro's 50 ps of hold and 8 ps of
hold uncertainty, so each input needs about 25 ps more, plus any skew between
the register and the macro clock pin. That is three to five buffers of 10 to
14 ps. With 930 macro inputs (74 on each ``fakeram_256x64``, 264 on the
``fakeram7_64x256``) this gives 2,800 to 4,700 hold buffers, which the 6,000
cells allowed for repair and the clock tree must absorb (estimate).

Wire delays come from one extraction of the routed layout with the kit's
extraction rules, which describe typical wire resistance and capacitance
only. The same parasitics are therefore read at SS, TT and FF, and the
corners differ in their cells, not in their wires. A process with RC
corners would extract cmax and cmin separately and read each with the
scenario that it hurts ("SPEF file in VLSI", section "Corners: why you have
many SPEFs, not one"). Here that spread is not modelled, so the setup margin
at SS and the hold margin at FF are margins on typical wires.

8 Floorplan
===========

8.1 Core size
-------------

The core is sized from the macros and the synthesized logic at 52%
utilization and an aspect of about 6:1. The flow derives it from the netlist
of each run, and the figures below are those of run S2.

+---------------------+----------------------------------------------+---------------------------+
| Quantity            | Derivation                                   | Value                     |
+=====================+==============================================+===========================+
| Macro area          | 9 x 16.72 x 42 + 33.25 x 46.8 = 6,320.2 +    | 7,876 um2                 |
|                     | 1,556.1                                      |                           |
+---------------------+----------------------------------------------+---------------------------+
| Logic area          | synthesized cells of run S2                  | 9,135 um2                 |
+---------------------+----------------------------------------------+---------------------------+
| Core area           | (9,135 + 7,876) / 0.52                       | 32,713 um2                |
+---------------------+----------------------------------------------+---------------------------+
| Core at 6:1         | height sqrt(32,713 / 6), width 6 x height    | 443.0 x 73.8 um           |
+---------------------+----------------------------------------------+---------------------------+
| Core on the grid    | 273 rows of 0.27 um                          | 443.0 x 73.7 um (32,651   |
|                     |                                              | um2, 6.01:1)              |
+---------------------+----------------------------------------------+---------------------------+
| Free area           | 32,651 - 7,876                               | 24,775 um2                |
+---------------------+----------------------------------------------+---------------------------+
| Mean logic density  | 9,135 / 24,775                               | 37%                       |
+---------------------+----------------------------------------------+---------------------------+
| Band beside a 42 um | 73.7 - 42                                    | 31.7 um                   |
| macro               |                                              |                           |
+---------------------+----------------------------------------------+---------------------------+
| Band beside ``wts`` | 73.7 - 46.8                                  | 26.9 um                   |
+---------------------+----------------------------------------------+---------------------------+

The first estimate (5,600 um2 of logic, a 395.0 x 65.6 um core) set the
zones of section 8.5.

8.2 Macro orientation
---------------------

All macros are placed upright, in R0 or MY, and none is turned by 90
degrees. ASAP7 is a FinFET process, in which fins and gates run in one
direction across the die. A macro turned by 90 degrees would have its bit
cells' gates at right angles to all other logic and could not be
manufactured, although the abstract views would pass placement, routing, DRC
and LVS. The floorplan script places each macro by instance name in R0 or
MY, and the floorplan check accepts only these two.

A ``fakeram_256x128`` is 84 um tall and does not fit upright in the 73.7 um
core, so each 256x128 memory is built from two ``fakeram_256x64`` halves
(16.72 x 42 um). A north and a south macro cannot share an x range, because
42 + 42 um exceeds the height. All ten macros therefore take x ranges of
their own, flush with a long edge, so that no short row segment is left
between a macro and the core edge.

Both macro types have all signal pins on the west edge of their outline on
M4, with read data in the lowest 19 um, write data above it and address and
control at the top. R0 keeps the pins on the west edge, and MY puts them on
the east edge. The two halves of a memory stand back to back, the low half
in R0 and the high half in MY, so that their pins face outwards. The two
memories of a group face each other across a 14 um channel that holds the
registers of the two facing halves. The middle third of that channel is
kept free of cells, so that the buses leave through it. Neither orientation
flips a macro vertically, so the read data pins lie towards the middle of
the strip in the north macros and along the south edge in the south macros.

8.3 Placement
-------------

The units follow the data flow from west to east. The floorplan script
divides the core into four bands, with edges at 45, 130 and 300 um of a
394 um strip scaled to the core length, and places the macros by them. The
pins follow the macros (section 8.4), and the cells are placed freely. The
bands of the block are listed below in die coordinates, on the core of
442.800 x 73.71 um whose lower-left corner is at (1.026, 1.080) (run F14), with the
units that each band is drawn for.

+---------------------+-------------------+------------------------+------------------------+------------------------+
| Band                | x (um)            | North edge             | South edge             | Units                  |
+=====================+===================+========================+========================+========================+
| Control             | 1.03 to 51.60     |                        |                        | ``ctrl``               |
+---------------------+-------------------+------------------------+------------------------+------------------------+
| Predictor           | 51.60 to 147.13   |                        | ``wts`` (51.60 to      | ``predictor``,         |
|                     |                   |                        | 84.85), prediction     | ``weight_store``       |
|                     |                   |                        | data pins              |                        |
+---------------------+-------------------+------------------------+------------------------+------------------------+
| Memories and update | 147.13 to 338.18  | history group (154.45  | request and other      | ``srs_ingest``,        |
|                     |                   | to 235.33), SRS pins   | prediction pins,       | ``history``,           |
|                     |                   |                        | covariance group       | ``cov_update``,        |
|                     |                   |                        | (249.98 to 330.86)     | ``cov_store``          |
+---------------------+-------------------+------------------------+------------------------+------------------------+
| Solver              | 338.18 to 443.83  |                        | ``fac`` (382.65 to     | ``solver``             |
|                     |                   |                        | 399.37)                |                        |
+---------------------+-------------------+------------------------+------------------------+------------------------+

The history group stands north at the west end of the memory band and the
covariance group south at its east end, so that no north macro shares an x
range with a south one. The two groups of 80.88 um leave 29.29 um of the
band. Half of it is the channel between the groups (14.65 um), which the
update engine and the ingest fill, and a quarter lies at each end. ``wts``
stands south at the west end of the predictor band, with its pins facing
east to the predictor, and ``fac`` south in the middle of the solver band,
with its pins facing west to the solver.

The macros are placed as follows. Coordinates are the lower-left corner of
the placed outline in die coordinates. North macros lie flush with the top
of the core, and south macros with its bottom, each to within one M4 track.

+------------------------------+-------------+---------+--------+----------+
| Instance                     | Orientation | x (um)  | y (um) | Pin edge |
+==============================+=============+=========+========+==========+
| ``u_weight_store.wts.u_ram`` | MY          | 51.600  | 1.104  | east     |
+------------------------------+-------------+---------+--------+----------+
| ``u_history.hist0.u_lo``     | R0          | 154.451 | 32.784 | west     |
+------------------------------+-------------+---------+--------+----------+
| ``u_history.hist0.u_hi``     | MY          | 171.171 | 32.784 | east     |
+------------------------------+-------------+---------+--------+----------+
| ``u_history.hist1.u_lo``     | R0          | 201.891 | 32.784 | west     |
+------------------------------+-------------+---------+--------+----------+
| ``u_history.hist1.u_hi``     | MY          | 218.611 | 32.784 | east     |
+------------------------------+-------------+---------+--------+----------+
| ``u_cov_store.cov0.u_lo``    | R0          | 249.979 | 1.104  | west     |
+------------------------------+-------------+---------+--------+----------+
| ``u_cov_store.cov0.u_hi``    | MY          | 266.699 | 1.104  | east     |
+------------------------------+-------------+---------+--------+----------+
| ``u_cov_store.cov1.u_lo``    | R0          | 297.419 | 1.104  | west     |
+------------------------------+-------------+---------+--------+----------+
| ``u_cov_store.cov1.u_hi``    | MY          | 314.139 | 1.104  | east     |
+------------------------------+-------------+---------+--------+----------+
| ``u_solver.fac.u_ram``       | R0          | 382.645 | 1.104  | west     |
+------------------------------+-------------+---------+--------+----------+

The longest buses run between the history channels and the update (about 45
to 90 um) and between the update and the covariance channels (about 45 to
90 um), each registered at both ends. The solver reaches ``wts`` over 250 to
360 um through two register stages, which is acceptable because it carries
eight words a refresh.

8.4 Pins
--------

The ports are placed by edge. The flow confines each group of ports to a
stretch of its edge between two macro edges, less 2 um at each end, and the
pin placer places them inside it. The placed spans below are those of the
final database of release 1.0, as the pin table of the integration notes
(section 2) gives them.

+-------+----------------------------+--------------+--------------------------------+--------------------------------+
| Edge  | Ports                      | Pins         | Stretch allowed                | Placed                         |
+=======+============================+==============+================================+================================+
| North | ``srs_*``                  | 137          | x 237.31 to 328.82 um, from    | x 237.3 to 276.8 um, with      |
|       |                            |              | the history group to the east  | data, user and last at 237.3   |
|       |                            |              | end of the covariance group    | to 250.2 um                    |
+-------+----------------------------+--------------+--------------------------------+--------------------------------+
| South | ``req_*``, ``pred_*``      | 4 + 137      | x 86.84 to 247.94 um, from     | x 86.9 to 99.1 um              |
|       |                            |              | ``wts`` to the covariance      | (``pred_tdata``) and 243.0 to  |
|       |                            |              | group                          | 247.9 um (the rest)            |
+-------+----------------------------+--------------+--------------------------------+--------------------------------+
| West  | ``s_axil_*``, ``clk``,     | 112 + 4 + 17 | full height                    | y 1.5 to 75.0 um               |
|       | ``axil_clk``, ``rst_n``,   |              |                                |                                |
|       | ``axil_rst_n``, ``scan_*`` |              |                                |                                |
+-------+----------------------------+--------------+--------------------------------+--------------------------------+

8.5 Margins
-----------

The table gives the logic density of each zone as first estimated, on the
395.0 um core with 5,600 um2 of logic shared out in proportion to the unit
estimates of section 2. The placed runs (``runs/``) replace it with the
measured placement.

+------------------+-----------------+----------------------------------------+---------+
| x (um)           | Free area (um2) | Logic (um2)                            | Density |
+==================+=================+========================================+=========+
| 0 to 20          | 1,312           | 337 (``ctrl``)                         | 26%     |
+------------------+-----------------+----------------------------------------+---------+
| 20 to 63.25      | 1,282           | 405 (``srs_ingest``, ``weight_store``) | 32%     |
+------------------+-----------------+----------------------------------------+---------+
| 63.25 to 150.13  | 2,891           | 1,282 (``predictor``, ``history``)     | 44%     |
+------------------+-----------------+----------------------------------------+---------+
| 150.13 to 281.88 | 5,835           | 2,227 (``cov_update``, ``cov_store``)  | 38%     |
+------------------+-----------------+----------------------------------------+---------+
| 281.88 to 395.01 | 6,720           | 1,349 (``solver``)                     | 20%     |
+------------------+-----------------+----------------------------------------+---------+

Horizontal routing across a macro zone has M6 over the macros (656 tracks on
42 um) and M4 and M6 in the 23.61 um band (492 and 369 tracks), about 1,500
in all. The heaviest crossing, between the update and the covariance
channels, carries about 800 bus wires, about half of them. Over the macros
M1 to M4 are blocked.

8.6 Compact outline
-------------------

A derivative of the block, ``compact``, is built by the same flow with
``OUTLINE=compact``. It is not part of a release. It has the netlist, ports, pin edges,
clocks, modes, constraints and limits of the base, in a shorter strip whose
die is held to at most 27,000 um2 (the base's is 33,723 um2). The base
outline of section 8.1 stays the default build. The derivative's core is
sized from the same netlist, at the utilization that gives 243 rows. The
figures below are those of release 1.0's netlist. With the repaired ingest
(section 4.4) the floorplan has the same 243 rows and a die of 396.266 x
67.724 um (26,837 um2).

+---------------------+----------------------------------------------+---------------------------+
| Quantity            | Derivation                                   | Value                     |
+=====================+==============================================+===========================+
| Design area         | 9,120.2 um2 of synthesized cells (74,177) +  | 16,996.5 um2              |
|                     | 7,876.3 um2 of macros                        |                           |
+---------------------+----------------------------------------------+---------------------------+
| Core at 65.6%, 6:1  | 16,996.5 / 0.656 = 25,909 um2, height        | 394.2 x 65.72 um          |
|                     | sqrt(25,909 x 0.1667)                        |                           |
+---------------------+----------------------------------------------+---------------------------+
| Core on the grid    | lower-left corner snapped to (1.026, 1.080), | 394.2 x 65.61 um          |
|                     | 243 rows of 0.27 um                          | (25,863 um2, 6.01:1)      |
+---------------------+----------------------------------------------+---------------------------+
| Utilization         | 16,996.5 / 25,863                            | 65.7%                     |
+---------------------+----------------------------------------------+---------------------------+
| Die                 | core with margins of 1.0 um                  | 396.24 x 67.72 um         |
|                     |                                              | (26,833 um2)              |
+---------------------+----------------------------------------------+---------------------------+
| Rows beside the     | 25,863 - 7,876 - 1,235 of keep-outs          | 16,752 um2                |
| macros              |                                              |                           |
+---------------------+----------------------------------------------+---------------------------+
| Mean cell density   | 10,580 um2 of cells after the flow (release  | 63% (45% in the base)     |
| after the flow      | 1.0) / 16,752                                |                           |
+---------------------+----------------------------------------------+---------------------------+
| Band beside a 42 um | 65.61 - 42.0                                 | 23.61 um                  |
| macro               |                                              |                           |
+---------------------+----------------------------------------------+---------------------------+
| Band beside ``wts`` | 65.61 - 46.8                                 | 18.81 um                  |
+---------------------+----------------------------------------------+---------------------------+

The snap of the lower-left corner takes 0.08 um from the height. At 65.7%
the core is 242 rows (65.34 um) tall, and any utilization from 65.2% to
65.6% gives 243 rows. The highest of them is used.

The bands of section 8.3 are fractions of a strip drawn before the macros
were upright halves. At this length they would leave 4.3 um between the
history and covariance groups, with 0.3 um of rows once the keep-outs are
taken. The derivative's bands are therefore sized from the cells that each
holds at the mean density of 63%. The cell area of each unit was measured
on the routed netlist of release 1.0, with every cell counted in the unit
whose registers or macro pins it drives, because the flow grows the units
unevenly (9% in the datapaths, 45 to 80% in the memory wrappers and the
ingest). A band's length is its cells over 0.63, plus its macros and their
keep-outs, over the core height.

+----------------------+------------------------+------------+-------------------+----------+
| Band                 | Units                  | Cells      | Macros and        | Length   |
|                      |                        | (um2)      | keep-outs (um2)   | (um)     |
+======================+========================+============+===================+==========+
| Control              | ``ctrl``               | 335.0      | 0                 | 8        |
+----------------------+------------------------+------------+-------------------+----------+
| Predictor            | ``predictor``,         | 1,740.4    | 1,780.5 (``wts``) | 69       |
|                      | ``weight_store``       |            |                   |          |
+----------------------+------------------------+------------+-------------------+----------+
| Memories and update  | ``srs_ingest``,        | 5,543.5    | 6,439.7 (eight    | 232      |
|                      | ``history``,           |            | halves)           |          |
|                      | ``cov_update``,        |            |                   |          |
|                      | ``cov_store``          |            |                   |          |
+----------------------+------------------------+------------+-------------------+----------+
| Solver               | ``solver``             | 2,961.2    | 891.0 (``fac``)   | 85       |
+----------------------+------------------------+------------+-------------------+----------+

The memory band then holds two groups of 80.88 um with 70.2 um to spare.
Half of it is the channel between the history and covariance groups (35.2
um, against 14.64 um in release 1.0), and a quarter lies at each end. The
floorplan script stops when the channel is under 14.7 um, and the floorplan
check tests it again on the placed block. The bands place the macros and
the pins only, and the cells are placed freely. The placement density
target is 0.75, above the mean row density of 63%. At 0.70 every unit
spread over the strip, and at 0.80 the packed units left no site for
their hold buffers.

The cells take two thirds of the free rows, so the derivative's flow
makes room for repair in two ways. Hold is repaired once, on the
global-route parasitics, and not also on the placement estimates of the
tree step. After the hold buffers are legalized, setup is repaired by
swaps between masters of one footprint, which move no cell. The outline
does not yet close at global route (``runs/compact_first.rst``).

The macros keep the placement rules of the base (upright in R0 or MY, flush
with a long edge, each on an x range of its own, pairs back to back with
their pins outwards, the two pairs of a group facing each other across 14
um). Their places are given below, as lower-left corners in die
coordinates.

+------------------------------+-------------+---------+-------+
| Instance                     | Orientation | x (um)  | y (um)|
+==============================+=============+=========+=======+
| ``u_weight_store.wts.u_ram`` | MY          | 9.030   | 1.104 |
+------------------------------+-------------+---------+-------+
| ``u_history.hist0.u_lo``     | R0          | 95.655  | 24.672|
+------------------------------+-------------+---------+-------+
| ``u_history.hist0.u_hi``     | MY          | 112.375 | 24.672|
+------------------------------+-------------+---------+-------+
| ``u_history.hist1.u_lo``     | R0          | 143.095 | 24.672|
+------------------------------+-------------+---------+-------+
| ``u_history.hist1.u_hi``     | MY          | 159.815 | 24.672|
+------------------------------+-------------+---------+-------+
| ``u_cov_store.cov0.u_lo``    | R0          | 211.713 | 1.104 |
+------------------------------+-------------+---------+-------+
| ``u_cov_store.cov0.u_hi``    | MY          | 228.433 | 1.104 |
+------------------------------+-------------+---------+-------+
| ``u_cov_store.cov1.u_lo``    | R0          | 259.153 | 1.104 |
+------------------------------+-------------+---------+-------+
| ``u_cov_store.cov1.u_hi``    | MY          | 275.873 | 1.104 |
+------------------------------+-------------+---------+-------+
| ``u_solver.fac.u_ram``       | R0          | 344.344 | 1.104 |
+------------------------------+-------------+---------+-------+

The pins follow the macros as in the base (section 8.4): ``srs_*`` on the
north edge between the history group and the east end of the covariance
group, ``req_*`` and ``pred_*`` on the south edge between ``wts`` and the
covariance group, and the rest on the west edge.

The heaviest crossing, about 800 bus wires between the update engine and
the covariance channels, has about 1,516 horizontal tracks beside and over a
42 um macro (M4 491, M6 369 and 656), so it takes about half of them. The
drop rises with the current density on the same grid and bump pitch. The
bump map of section 9.3 follows the die and gives 16 VDD and 14 VSS bumps.

9 Power grid and IR drop
========================

9.1 Grid
--------

Signals use M1 to M7, and M8 and M9 carry power. M1 and M2 rails follow the
rows. Vertical M5 straps (0.12 um, 10.8 um apart) pick the rails up, and over
each macro a macro grid of M5 straps picks up the macro's horizontal M4 supply
rails, with M6 straps tying them together. Via stacks join the M5 straps to
the main mesh of M8 (horizontal) and M9 (vertical), 1.6 um wide and 8 um
apart for each rail; M6 and M7 carry no core straps and are left to the
signals. The block's supply pins are its M9 straps. A via stack from M5 to M8
has at most 8 rows of cuts at 78 nm, so that its M6 pad stands 600 nm tall,
within the deck's largest vertical M6 width of 640 nm (M6.W.2). The widths
and pitches of M8 and M9 were set by an IR run on the floorplan grid with the
planned power, before placement.

9.2 Power estimate
------------------

The grid is sized for the following power, all of it an estimate.

+----------------------------------+---------------+
| Consumer                         | Power         |
+==================================+===============+
| 9 x ``fakeram_256x64`` at 3.5 mW | 31.5 mW       |
+----------------------------------+---------------+
| 1 x ``fakeram7_64x256``          | 5.0 mW        |
+----------------------------------+---------------+
| Logic                            | about 50 mW   |
+----------------------------------+---------------+
| Total                            | about 86.5 mW |
+----------------------------------+---------------+

The requirement takes 6 mW for a 256x128 memory. Sign-off adds 3.5 mW to
each ``fakeram_256x64`` instance. A two-half memory then counts 7 mW, and the
grid is sized for 36.5 mW of macro power. Over the core of 25,917 um2 this is
about 3.3 W/mm2, or 124 mA per rail at 0.7 V.

9.3 Bump map and IR budget
--------------------------

The supplies are fed at the chip's bumps. The bump map is an assumption of
this block, stated for the chip in the integration notes, section 5.2. It has
two rows of each rail along the strip, with each rail's bumps 50 um apart and
the two rails offset by 25 um, and it models each bump as its pad footprint on
the M9 straps of its rail. With 16 bumps per rail each bump feeds about
7.7 mA. Static drop is held to
3% of the supply per rail, which is 21 mV at the typical 0.7 V, from the bump
pads to the cell pins. The budget is shared as follows as a guide for sizing.
The IR runs judge the total only.

+---------------------------------------+-------+
| Part of the path                      | Share |
+=======================================+=======+
| Pad footprint into the M9 and M8 mesh | 8 mV  |
+---------------------------------------+-------+
| M7 to M5 straps and their via stacks  | 6 mV  |
+---------------------------------------+-------+
| M2 and M1 rails to the cell pins      | 4 mV  |
+---------------------------------------+-------+
| Reserve for power above the estimate  | 3 mV  |
+---------------------------------------+-------+
| Total (3% of 0.7 V)                   | 21 mV |
+---------------------------------------+-------+

10 Clock tree
=============

``clk`` enters at the west edge and is carried unloaded, through buffers
without sinks, to the middle of the core (x = 222.4 um). From there a
balanced tree reaches both ends, about 221 um each way, so the leaves at either
end have the same insertion delay. A trunk costs about 55 ps per 100 um
(estimate), and the unloaded part adds about 110 ps to all leaves alike.

The port registers must lie within 5% of the period (47 ps) of the mean
arrival of all the clock's registers, from which the port budgets count.
The ``clk`` port registers spread over x = 0 to 150 um. A buffered trunk from
the west edge feeding them in passing would spread them by about 80 ps, which
the balanced tree avoids, leaving only local skew.

Each unit's clock gate sits near the middle of its unit, and the tree below it
is balanced with the rest of the tree. The SRAM clock pins are taken off the
tool's separate macro tree and hung on the register tree of the unit that owns
them (history, covariance store, solver and weight store), next to the wrapper
registers, so that a macro and its registers are clocked together. Each pin
gets a ``BUFx12f`` of its own beside the pin, driven from the net that feeds
the leaf buffer of the nearest register below the same gate, so that the
pin sits one stage below the same branch as those registers. Hung on a
register leaf itself, as before run R8, two history pins lengthened one
leaf to 70 um, with 238.6 ps of clock slew at TT (run F7, limit 60 ps).

A gate's clock arrives a whole subtree ahead of the registers that it
drives, so a path into a gate enable has that much less time than one into a
register. No input port therefore reaches a gate enable. The port registers
of ``srs_ingest`` (``srs_tready``, ``in_valid``, ``in_data``, ``in_user`` and
``in_last``) and of the predictor's request port (``req_ready``, ``accepted``
and ``accepted_user``) run on the ungated ``clk``, and the gate enables of
both units read no input.

The ungated registers share the trunk net with the eight gates, which spread
over the whole strip. Left to the tool, the ``srs_tdata`` registers along the
north edge hung on leaves up to 140 um away (run R3: 131.6 ps of clock slew
at TT against 60 ps, and a late, spread arrival). Before the tree is built,
each group of up to 16 ungated registers within 12 um in x therefore gets a
``BUFx12f`` leaf buffer of its own at its middle, and the tree reaches the
group as one sink.

The tool balances the trees below the eight gates only coarsely (their
means lay 85 ps apart in run C3). After the tree is built, a chain of
``BUFx4f`` in front of each early gate, and in front of the branches that
carry the ungated registers, brings every tree's mean arrival to the latest
one (within 10 ps in run C4). Each gate is also moved to the middle of its
registers before the tree is built, which shortens its output wire. A gate's
enable driver that feeds only the gate then moves to the median of the gate
and the drivers of its inputs. Left where the placer put it beside the
gate's first place, the solver's enable crossed the strip twice (run F14,
-162.9 ps after the tree step).

``axil_clk`` also enters at the west edge and clocks only the ``ctrl``
registers of its domain (x = 0 to 20 um). The crossing paths are timed as
ordinary paths, so any difference between the two insertion delays at the
``ctrl`` registers becomes skew on them. ``axil_clk`` is therefore carried
beside the ``clk`` trunk to its own trunk buffer in the middle, and after
the tree a chain of ``BUFx4f`` in front of that buffer brings its mean
arrival to that of ``clk`` (20 buffers, 7.8 ps apart in run C4). Its port
registers must lie within 94 ps of their mean.

The chains balance placement estimates, and the routed tree differs from
them. On the routed block of run R4 the ungated port registers arrived up to
52 ps before the mean of all ``clk`` registers, and the ``axil_clk``
registers 34 ps after the ``clk`` registers that meet them. The ECO stage
therefore takes the arrivals again on the extracted parasitics before it
repairs timing. Each ungated leaf whose port registers are on average more
than half a buffer early gets ``BUFx4f`` delay buffers in front of its leaf
buffer, in two rounds. Any other leaf buffer that drives a port register
more than 39 ps early gets one delay buffer, unless that would take
another of its port registers more than 39 ps late. The scan-chain ends
count as port registers, since they launch to ``scan_out``. Buffers come
out of the ``axil_clk`` chain while that brings the offset nearer to zero,
each counted with its routed delay. While a port register lies more than
39 ps after the mean, the delay buffer nearest above it comes out of the
tree, unless a port register below that buffer would then lie more than
39 ps before the mean, or a setup check below it would lose its positive
slack (run F8: two ungated leaves 57 to 67 ps late, 35.9 ps after two
buffers came out; run F14: a removal that ignored setup took
``srs_tready`` from +19.5 to -38.8 ps). Where no buffer can come out, the
late register alone moves up its own branch to the input net of the
nearest clock buffer at which it lies within 27 ps of the mean, within
30 um of it. Its setup slack must cover the move, with the hold buffers
in front of its worst data pin taken out as far as its gain in hold pays
for them. Before the late port registers are read, a tree net whose
loads see more than 260 ps is split by x into groups of at most 8 loads
behind ``BUFx12f`` buffers, with ``BUFx4f`` delay buffers meant to keep
the registers' arrivals, and a register clock pin over 45 ps gets a
buffer beside it. The delay buffers rest on placement estimates, which
read 16 to 50 ps early once routed (run F16), so a pass that splits is
carried to a second pass unjudged. The second pass sets each group's
chain on the routed delay of a chain buffer to the mean arrival that its
loads had before the split, keeps each chain's head and the root net
that drives it, and then moves a group by one buffer while that gains
2 ps on the worst setup path (run F18: the ingest's groups within half a
buffer, except one 26 ps late whose chain is its head alone).
Before the repair, a net on a path under the setup margin whose wire
takes more than 50 ps, with every load more than 60 um from its driver,
gets a repeater halfway (run F18: one such net, 138 um on M2, moved the
ingest's worst paths by 23 ps from one route to the next).
After the repair the ECO takes every wire off and routes the
block again in detail along its global routes, since a route of the
changed nets alone did not converge (run F14b: 411 markers). A kept ECO
result goes through the ECO a second time on its own extraction where its
setup or hold is under 3 ps, and a kept second pass a third time, since
the repair judges the nets that it changes on estimates (run F8: +15.1 ps
on estimates, -20.9 ps routed; run F18: +15.1 ps and -6.5 ps in its
second pass, +15.1 ps and -19.7 ps in its third, which its verdict
rejected).

11 Targets
==========

The targets of the block are listed below. The sign-off configuration holds
those that the sign-off command judges, and scripts of the project check the
rest.

+----------------------------------+-------------------------------------------------+
| Target                           | Value                                           |
+==================================+=================================================+
| Clock period at SS               | 941 ps (``clk``), 1,882 ps (``axil_clk``)       |
+----------------------------------+-------------------------------------------------+
| Placed cells                     | about 80,000, corrected from the requirement's  |
|                                  | estimate of 48,000 (section 2.1)                |
+----------------------------------+-------------------------------------------------+
| Refresh, one user, engine free   | at most 7,000 cycles                            |
+----------------------------------+-------------------------------------------------+
| Refresh, four users back to back | at most 28,000 cycles from the first last beat  |
+----------------------------------+-------------------------------------------------+
| Prediction                       | ceil(64/lanes) cycles a group, 64 at one lane   |
+----------------------------------+-------------------------------------------------+
| SLVT share                       | at most 32% of cells                            |
+----------------------------------+-------------------------------------------------+
| RVT share after recovery         | at least 35% of cells                           |
+----------------------------------+-------------------------------------------------+
| Static IR drop                   | 3% per rail                                     |
+----------------------------------+-------------------------------------------------+
| Port register skew               | 5% of the period about the mean                 |
+----------------------------------+-------------------------------------------------+
| Utilization at start, aspect     | 52%, about 6:1                                  |
+----------------------------------+-------------------------------------------------+
| Die of the compact outline       | at most 27,000 um2 (section 8.6)                |
+----------------------------------+-------------------------------------------------+

The prediction goal of the limits is ceil(64/1) = 64 cycles a group, for
the one lane chosen after trial synthesis.
