==================================
Run M1: coverage and mutants
==================================

``signoff run signoff/noctule_wcp.toml --only mutants,coverage`` was run on
commit 9942da8 (LANES 1) and again after the bench was tightened. Coverage
passed both times (lines and branches of every module at or above 90%, 40
points in constant functions not counted). Mutants passed the bars both
times.

.. table:: Mutants caught

   =====================  ==============  ==================  ============================================
   Bench                  all (bar 26)    control (bar 14)    survivors
   =====================  ==============  ==================  ============================================
   first                  27 of 30        15 of 20            18, 23, 24, 93, 99, 100, 106, 110
   tightened              27 of 30        17 of 20            15, 18, 23, 93, 100, 106
   freeze candidate       28 of 30        18 of 20            15, 29, 100, 106
   =====================  ==============  ==================  ============================================

Mutant 24 (an address bit of the per-user waiting time behind
REFRESH_LATENCY_u) is now caught by an exact latency window in the
workload. Mutant 99 (the exponent scan's wait count) is caught by a
covariance whose largest entry lies in the last word of the scan. The mix
of drawn mutants moves a little between runs because some equivalence
proofs time out under load.

The survivors left were examined one by one. None can be seen at the ports
within what the specification states.

* 15, the reset of the active shift lost: the shift is read only while
  weights_valid is 1, and both are written together at the first commit
  after a reset.
* 18 and 23, clock-gate enables stuck at 1: only pipelines with constant or
  unused inputs keep clocking, and they are refilled before their next use.
* 93, ``req_valid`` stuck at 1 in the predictor's accept: the gate opens with
  ``req_ready`` high only in the one cycle between the two reset pipeline
  stages, and the next edge resets the predictor before any output moves.
* 100, the reset of the solver's quantization pipe lost: the pipe fills with
  zeros during the forced-open reset edges and is flushed at the next start.
* 106, the last-read flag of the update stuck: the user's SRS hold then ends
  at the end of the update instead of at its last history read. The
  specification gives only an approximate release time, so no check of it
  is written; stating the release point exactly would let a test catch it.

The freeze candidate, with the smaller datapath, was run with
``signoff run signoff/noctule_wcp.toml -j 2 --only mutants,coverage``.
Coverage reached 99.66% of lines and 99.27% of branches. The benches caught
93.3% of all mutants (28 of 30) and 90% of those in control logic (18 of 20),
so both bars passed. None of the four survivors can be seen at the ports
within what the interface states, so no test was added for them.

* 15 (``wcp_weight_store.sv`` line 91), the reset of ``active_shift`` lost:
  the shift is read only while weights_valid is 1, and both are written
  together at the end of the user's first refresh after a reset.
* 29 (``wcp_solver.sv`` line 202), bit 0 of the constant in the compare
  behind ``ws_commit`` inverted: the bank commit fires one cycle late, in
  ``S_DONE``, so the new weights become valid one edge later, still before
  REFRESH_DONE is set and inside the 8 cycles in which a request may see
  either set of weights.
* 100 (``wcp_solver.sv`` line 1023), the reset of ``quant_pipe`` lost: the
  pipe only selects which lane of the weight word to load, and the one bit
  that it can keep from before a reset leaves it early in the next solve,
  long before the eight lanes of a word are loaded for a write.
* 106 (``wcp_cov_update.sv`` line 241), the row term of ``rq_final`` stuck at
  0: the user's SRS hold then ends at the end of the update instead of at its
  last history read, and the interface gives that release only as about
  1,300 cycles after the update starts.

The clean-checkout runs F12 and F13 (``runs/route_seventh.rst`` sections
10 and 11) ran sign-off on the same sources and drew two different sets,
which share 29 of their 30 mutants in the whole design. F12 caught 29 of
30 and 18 of 20. F13 drew survivor 15 of the freeze candidate again,
where F12 had drawn another mutant of the same register (a constant bit
of the user compare, caught by ``test=registers``), and caught 28 of 30
and 18 of 20. Both pass the bars. Sign-off reported 15 as a survivor and
not as proved equivalent, so its proof did not decide it within its time.
The reasoning above still holds, and no test can catch it.
The release run on F13's database drew F12's set again and caught 29 of
30 and 18 of 20.
