==================================
Noctule-WCP design review record
==================================

1 Findings
==========

The architecture of the block was reviewed before design work by reviewers who
had no part in it. They worked concrete cases through it by hand and reported
only faults that they could show. Rows R1 to R13 are the findings of the
design review, and rows S1 to S4 the findings of a second review. The later
datapath change (solver multipliers shared with the scaling and the
reciprocal square root, a carry-save 16x16 complex multiplier, a one-lane
predictor and port registers on the free clock) was reviewed in the same way
against the requirements and the specification, and rows D1 to D4 are its
findings. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the run that covers it.

The last column names what covers a finding, not its result. ``test=...``
names a run of the testbench, ``signoff ...`` a check of the sign-off
command, and ``flow ...`` a script of the flow.

+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none                 | Covered by                      |
+=====+==========+==========================================+========================================+=================================+
| R1  | serious  | Synchronous resets sit behind per-unit   | A domain's reset opens every clock     | ``signoff gatesim``,            |
|     |          | clock gates, so an idle unit gets no     | gate of that domain. The minimum reset | ``test=resets``,                |
|     |          | clock edge during reset. From a random   | lengths follow from the reset          | ``test=reset_phases``           |
|     |          | start, ``pred_tvalid`` can stay 1 after  | pipeline, the gate latch and one edge. |                                 |
|     |          | reset and offer random data.             |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R2  | serious  | Committing an occasion on a count of 16  | A 16-bit group mask per user. Each     | ``test=occasion_faults``,       |
|     |          | beats mixes occasions. A lost group 5    | beat is written at its group's         | ``test=resets``                 |
|     |          | makes the next occasion's group 0 the    | address, an occasion commits on        |                                 |
|     |          | 16th beat, and the user runs on mixed    | ``tlast`` only with a full mask, and   |                                 |
|     |          | data until reset. A repeated group, or a | an incomplete one is dropped and       |                                 |
|     |          | core reset after group 6, does the same. | counted.                               |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R3  | serious  | K and the load were read live. A write   | Each refresh copies K and LOAD into    | ``test=config_live``,           |
|     |          | of K between two block rows of one       | core shadow registers when it starts.  | ``test=resets``                 |
|     |          | update leaves R indefinite (R_00 = R_01  | Writes and AXI4-Lite resets take       |                                 |
|     |          | = P/4, R_11 = P/64), and results cannot  | effect at the next refresh.            |                                 |
|     |          | be bit-exact. A reset of the AXI4-Lite   |                                        |                                 |
|     |          | domain alone does the same.              |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R4  | moderate | Four users back to back at 3,700 cycles  | No design change. The requirement's    | ``test=workload`` (refresh      |
|     | to       | each finish 3,700, 7,384, 11,068 and     | 26.4 us for four users is 4 x 7,000    | figures and per-user latency),  |
|     | serious  | 14,752 cycles after their own last       | cycles, which fixes the reading as a   | ``signoff goals``               |
|     |          | beats, so a literal reading of the       | service time. A literal reading would  |                                 |
|     |          | 7,000-cycle bound fails for the second   | need four users within about 7,050     |                                 |
|     |          | to fourth user.                          | cycles, which the single-port factor   |                                 |
|     |          |                                          | store cannot give. The four-user limit |                                 |
|     |          |                                          | is tightened from 28,050 to 28,000     |                                 |
|     |          |                                          | cycles, and the specification states   |                                 |
|     |          |                                          | the reading and the back-to-back       |                                 |
|     |          |                                          | figures.                               |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R5  | moderate | A request for a user without weights     | 16 beats of zeros with ``tlast`` on    | ``test=no_weights``             |
|     |          | that returns no beats hangs a precoder   | the last, the ``NO_WEIGHTS`` event and |                                 |
|     |          | that waits for ``tlast``, after every    | a counter.                             |                                 |
|     |          | core reset.                              |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R6  | moderate | A request for user 2 accepted at cycle 0 | The request latches the newest slot    | ``test=commit_during_predict``  |
|     |          | and a commit of user 2 at cycle 250 give | and the depth along with the bank.     |                                 |
|     |          | groups 0 to 7 from occasions n-3 to n    |                                        |                                 |
|     |          | and groups 8 to 15 from n-2 to n+1.      |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R7  | moderate | With the largest entry leading at bit    | The block exponent puts the largest    | ``test=full_scale``             |
|     |          | 16, a diagonal of 126,000 plus a load of | magnitude at bit 15, and the load is   |                                 |
|     |          | 8,192 saturates at 131,071, so the       | below 2^16.                            |                                 |
|     |          | solver factors a matrix that is not A +  |                                        |                                 |
|     |          | dI. Rounding can saturate before the     |                                        |                                 |
|     |          | load is added.                           |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R8  | moderate | The update reads both history macros     | Fixed priority of ingest, then         | ``test=workload``,              |
|     |          | every cycle in six of its blocks. During | predictor, then update. The whole      | ``test=backpressure``           |
|     |          | an SRS burst either ingest stalls for up | update pipeline holds when it loses a  |                                 |
|     |          | to 60 cycles, or the update loses cycles | grant, and the cycle budget includes   |                                 |
|     |          | that its count does not allow for and    | the lost cycles.                       |                                 |
|     |          | predictions lose their rate.             |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R9  | minor    | An ``axil_clk`` strobe is high for two   | Events, status and counters live in    | ``test=status_clear``,          |
|     |          | ``clk`` cycles, so a clear of a sticky   | the ``clk`` domain. Commands cross as  | ``test=registers``              |
|     |          | status bit can wipe an event flagged in  | toggles that act once, and an event in |                                 |
|     |          | the first of them.                       | the cycle of its clear is kept.        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R10 | serious  | A cell limit of 96,000 lets the size     | The limit is 64,000 cells, so the      | ``signoff size``                |
|     |          | check pass 144,000 synthesized cells,    | ceiling of 1.5 times is twice the      |                                 |
|     |          | three times the estimate.                | estimate. One predictor lane, chosen   |                                 |
|     |          |                                          | at trial synthesis, and a smaller      |                                 |
|     |          |                                          | datapath bring the synthesized count   |                                 |
|     |          |                                          | within the ceiling.                    |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R11 | serious  | At about 3.2 W/mm2 and a staggered 50 um | Two rows of each rail over the strip,  | ``flow ir_floorplan``,          |
|     |          | bump array with one row for each rail,   | each bump modelled as its pad on the   | ``signoff ir``                  |
|     |          | each bump feeds 15 mA, and the drop      | M9 straps, and M8 and M9 sized by an   |                                 |
|     |          | reads about 3.4% with pad feeds and 7%   | IR run on the floorplan grid before    |                                 |
|     |          | with point feeds, against 3%.            | placement. The bump map is stated as   |                                 |
|     |          |                                          | an assumption in the integration       |                                 |
|     |          |                                          | notes.                                 |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R12 | moderate | A buffered trunk from the west edge      | The clock is carried unloaded to the   | ``signoff clocks``              |
|     |          | costs about 55 ps per 100 um and spreads | middle of the strip, and a balanced    |                                 |
|     |          | the port registers (x from 45 to 300 um) | tree reaches both ends.                |                                 |
|     |          | by about 140 ps, against a window of 94  |                                        |                                 |
|     |          | ps.                                      |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| R13 | minor    | The prediction goal of 32 cycles is the  | The goal is to be reset to             | ``signoff goals``               |
|     |          | two-lane figure. At one lane a correct   | ceil(64/lanes) once trial synthesis    |                                 |
|     |          | design fails it, and at three it is too  | fixes the lane count. One lane was     |                                 |
|     |          | easy.                                    | chosen, which gives 64 cycles, and the |                                 |
|     |          |                                          | locked goal of 32 is listed as open    |                                 |
|     |          |                                          | until it is reset.                     |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| S1  | serious  | Occasions 0 to 4 fill the five slots. A  | A sixth history slot, so that an       | ``test=commit_during_predict``, |
|     |          | prediction latches occasions 1 to 4,     | occasion being received has a free     | ``test=backpressure``           |
|     |          | sends group 0, and then waits on         | slot. Ingest also holds a beat whose   |                                 |
|     |          | ``pred_tready``. Occasion 5 replaces     | slot is among the four latched by an   |                                 |
|     |          | occasion 0, its update ends the only     | unfinished prediction of the same user |                                 |
|     |          | stall on that user's beats, and occasion | until the prediction's last beat.      |                                 |
|     |          | 6 is written over occasion 1, which      |                                        |                                 |
|     |          | groups 1 to 15 then read. Short          |                                        |                                 |
|     |          | back-pressure does not show it.          |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| S2  | serious  | The solver's number formats were open.   | Binary points, exponents and rounding  | ``test=full_scale``,            |
|     |          | With one beam, a small load and          | points of r, L, Y and W are fixed      | ``test=workload``               |
|     |          | occasions of 1,000 and then 8,000 in     | bit-exactly. W is held at a working    |                                 |
|     |          | every group, the weight is about 8. Read | exponent set by the load, which covers |                                 |
|     |          | as a fraction, the normalized matrix     | the smallest load before the final     |                                 |
|     |          | clips it just below 2. Read as integers, | 16-bit quantization, and a clipped     |                                 |
|     |          | it gives 8 in steps of 1/256. The shared | weight is flagged.                     |                                 |
|     |          | exponent comes after all 64 results, too |                                        |                                 |
|     |          | late to undo clipping, so a model and    |                                        |                                 |
|     |          | RTL written apart disagree or share the  |                                        |                                 |
|     |          | fault.                                   |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| S3  | serious  | The 84 um tall 256x128 macros were to    | Macros stand upright only, in R0 or    | ``flow floorplan check``        |
|     |          | lie on their side in the 66 um strip.    | MY. Each 256x128 memory is built from  |                                 |
|     |          | ASAP7 is a FinFET process with fins and  | two 256x64 halves in one wrapper, and  |                                 |
|     |          | gates in one direction, so a rotated     | every macro takes an x range of its    |                                 |
|     |          | SRAM cannot be made, although its        | own. The floorplan script places every |                                 |
|     |          | abstract passes placement, routing, DRC  | macro in R0 or MY, and the floorplan   |                                 |
|     |          | and LVS.                                 | check accepts only these two.          |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| S4  | moderate | After one clear, the ``axil_clk`` toggle | While either reset is active, the      | ``test=resets``,                |
|     |          | and the core's copy are both 1. A reset  | core's copy is loaded from the toggle  | ``test=reset_phases``,          |
|     |          | of ``axil_rst_n`` alone returns the      | and no command is issued. The          | ``test=status_clear``           |
|     |          | toggle to 0, and the core performs a     | AXI4-Lite slave accepts no new address |                                 |
|     |          | second clear that software never issued. | from edge 5 or 6 of a core reset until |                                 |
|     |          | A reset of ``rst_n`` alone does the      | it sees the reset end.                 |                                 |
|     |          | reverse. After an even number of         |                                        |                                 |
|     |          | commands both cases pass.                |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| D1  | minor    | The interface gave one beat every 64     | The interface gives 64 cycles a beat   | ``test=no_weights``,            |
|     |          | cycles for every request while           | for a request with valid weights and 2 | ``test=workload``               |
|     |          | ``pred_tready`` stays 1. A request for a | cycles for zero beats. The testbench   |                                 |
|     |          | user without weights, transferred at     | checks the gap between the beats of    |                                 |
|     |          | cycle 11, returns its zero beats at      | every prediction while ``pred_tready`` |                                 |
|     |          | cycles 14, 16, ..., 26, one every 2      | is 1.                                  |                                 |
|     |          | cycles.                                  |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| D2  | minor    | The workload reported 5,711 cycles as    | The case generator labels each timed   | ``test=workload`` (refresh      |
|     |          | the longest refresh that started with    | refresh from its own commands. A       | figure), ``signoff goals``      |
|     |          | the engine free. The first refresh of    | refresh counts as single when the end  |                                 |
|     |          | each queued-user order, 5,738 cycles     | of every earlier refresh was waited    |                                 |
|     |          | (user 3) and 5,795 cycles (user 0), also | for before its beats were sent. The    |                                 |
|     |          | started with no refresh queued or        | figure now reads 5,795 cycles.         |                                 |
|     |          | running, but was counted as back to      |                                        |                                 |
|     |          | back.                                    |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| D3  | minor    | The worst-case refresh gave 300 cycles   | The budget counts 304 cycles of lost   | ``test=workload`` (refresh      |
|     |          | for 48 ingest writes and 256 predictor   | history grants and 8 cycles of weight  | figures with SRS bursts and     |
|     |          | reads, which are 304, and left out the   | write waits, 6,082 of 7,000 cycles in  | predictions during refreshes)   |
|     |          | solver's 8 weight writes, each of which  | all.                                   |                                 |
|     |          | waits one cycle when it meets a          |                                        |                                 |
|     |          | predictor read.                          |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| D4  | minor    | The clock tree section listed the port   | ``srs_tready`` is added to the list.   | ``signoff clocks`` (skew at the |
|     |          | registers on the ungated ``clk`` without |                                        | port registers)                 |
|     |          | ``srs_tready``, which also runs on       |                                        |                                 |
|     |          | ``clk``, so the list did not match the   |                                        |                                 |
|     |          | RTL.                                     |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+

The reviews found no fault in the macro area of 7,876 um2, the SRAM read
budget of 240 ps after derating, or the prediction equation, which trains
W = A^-1 B on ages 1 to 4 and applies it as W^H x to ages 0 to 3.

2 Review of release 1.1
=======================

The compact outline (specification section 8.6) was reviewed against the
requirements, the specification of release 1.0 and its budgets by a
reviewer who had no part in it, who worked the numbers by hand. Rows C1 to
C4 are its findings. Row H1 is a fault of release 1.0's hand-off views.

+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none                 | Covered by                      |
+=====+==========+==========================================+========================================+=================================+
| C1  | serious  | The base's bands (130/394 to 300/394 of  | Bands sized from the cells that each   | ``flow floorplan`` log          |
|     |          | the width) give a 170.3 um memory band   | holds at the mean density, measured    | (``FLW-0904``), ``flow          |
|     |          | at 394.7 um. Two groups of 80.88 um      | per unit: 8, 69, 232 and 85 um. The    | floorplan check`` (channel      |
|     |          | leave 8.55 um, which passes the fit      | floorplan script stops, and the        | between groups), placement      |
|     |          | check of 8.0 um, and a 4.27 um gap       | floorplan check fails, when the        | picture                         |
|     |          | between the groups with 0.27 um of rows. | channel between the groups is under    |                                 |
|     |          | ``hist1.u_hi``'s read data faces         | 14.7 um. It is 35.2 um.                |                                 |
|     |          | ``cov0.u_lo``'s write data across it.    |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| C2  | serious  | The mean row density is 63%, not 59%,    | Density restated at 63% with the       | global route of the derivative  |
|     |          | once the keep-outs (1,235 um2) are taken | keep-outs taken; bands sized by their  | (overflow, congestion map)      |
|     |          | from the rows. It is above               | cells; ``PLACE_DENSITY`` 0.75 in the   |                                 |
|     |          | ``PLACE_DENSITY`` 0.60, and with the     | derivative.                            |                                 |
|     |          | base's bands the memory band's cells     |                                        |                                 |
|     |          | need 105% of its rows.                   |                                        |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| C3  | serious  | Requirement 13 fixes the outline at a    | The compact outline is a derivative    | CI on the base, the             |
|     |          | starting utilization of 52%. Moving the  | beside the base, built with            | derivative's floorplan check,   |
|     |          | block to 65.7% changes a requirement,    | ``OUTLINE=compact``, with its own      | a clean-clone ``make signoff``  |
|     |          | and the floorplan check (52.0 +/- 1.0)   | sign-off configuration and floorplan   | of each outline                 |
|     |          | would fail in CI on every landing.       | targets. The base keeps its outline,   |                                 |
|     |          |                                          | the default build and its sign-off.    |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| C4  | minor    | The flow rounds the core height down to  | The core is 243 rows (65.61 um). The   | ``flow floorplan`` log          |
|     |          | whole rows: 243 (65.61 um), not 244.     | flow also snaps the lower-left corner  | (``IFP-0001``, ``IFP-0101``)    |
|     |          |                                          | by 0.08 um, so 65.7% gives 242 rows,   |                                 |
|     |          |                                          | and the utilization is set to 65.6%.   |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
| H1  | serious  | The hand-off SDC views were copies of    | ``make handoff`` writes one SDC view   | ``make handoff_check``, a       |
|     |          | the committed constraints, which source  | per mode from the session that read    | session that reads only the     |
|     |          | the sign-off command's helper by its     | the signed-off database and its        | hand-off folder                 |
|     |          | installed path and call                  | extraction, with the port budgets      |                                 |
|     |          | ``at_mean_arrival``. A chip-level timing | resolved. The committed constraints    |                                 |
|     |          | run that reads them stops at that line.  | keep the helper, which sign-off needs. |                                 |
+-----+----------+------------------------------------------+----------------------------------------+---------------------------------+
