==========================================================
r38  Equivalence proofs of all five surviving mutants
==========================================================

r38 analysed the frozen RTL and built no layout. Until r38,
``scripts/mutant_proofs.sh`` proved three of the five mutants that survive
the benches (lane 13, top 100 and 103), and lane 7 and top 18 were argued in
the Dahlonega-VSE Specification, section 15, as resting on timing that a
proof without delays could not represent. r38 represents that timing by the
order of clock edges and proves both.

1. Top Mutant 18
================

The mutant clears ``request_address[0]`` in the APB slave at every apb_clk
edge after the setup edge. The slave alone shows it at its outputs (the
earlier module-level run found a counterexample at step 2), so the proof runs
on the slave joined to the top registers as ``dvse_top`` joins them
(``tests/mutant_proofs/dvse_apb_csr_pair.sv``), with the crossing reset
synchronizers, the APB protocol, the lanes' register handshake and a bound on
the clock ratio as input rules (``tests/mutant_proofs/dvse_apb_csr_pair_proof.sv``).

Plain attempts did not decide: PDR on the joined miter ran out of its 30
minutes at 11 and at 4 core_clk edges per apb_clk period, and PDR on the
capture lemma alone had not converged when it was stopped. The proof that
decides runs in two stages, both by k-induction at depth 8:

* The capture lemma, on the unchanged design: whenever the CSR reads the
  request fields that it captured last (in any access state but idle, or at
  a lane's take), they were captured before the apb_clk edge after their
  setup edge. Invariants of the reset sequence and of the toggle handshake
  make it inductive; they are proved with it.
* The comparison, which assumes the lemma and asserts every register but the
  request address and the captured fields equal in both copies
  (``scripts/mutant_miter.py --equal-state``).

While the invariants were written, one induction counterexample showed
behaviour that the earlier argument in section 15 left out: in an APB
crossing reset the CSR captures the request fields again at each core_clk
edge while its synchronizer still shows the old toggle, because the reset
clears ``request_seen`` but not the synchronizer. With the mutant these
captures take the cleared bit. The proof shows that each is replaced by the
next request's capture before any decode or lane take reads it.

The proof holds for any clocks with at least 3 core_clk edges in each
apb_clk period; the specified ones give 11. With 2 the lemma fails (control
run ``bad_ratio``), as does the comparison with a slave that clears the bit
at the setup edge itself (``bad_apb_address``). The cover run reaches a
register read after the mutant's address has differed, a lane take, a stale
capture in a reset and a read after it, within 40 steps.

2. Lane Mutant 7
================

The mutant runs record row 4's clock gate on the inverted lane clock. The
record FIFO's rows run on gated clocks through the gate's latch, so the proof
models every clock as a signal (sby ``multiclock``): each flop loads at a
rising edge of its own clock net and each latch follows its input while
open. ``scripts/mutant_miter.py --signals`` exposes every flop and latch,
starts both copies from one arbitrary state and asserts every register but
row 4 and its latch equal in every step.

PDR on this model did not decide in 40 minutes (earlier in the session, with
each copy from a power-up state of its own); its control, a row gate with
its test enable held high, found no counterexample in 30 minutes either. The
proof that decides is k-induction at depth 8 with invariants that keep the
pointers and their synchronized copies in order once both sides of the FIFO
have been cleared, and that allow row 4 to differ only while it holds no
record waiting to be read; in each low phase the mutant's row already holds
the record that the original writes at the next edge.

The proof holds with ``scan_en`` low (the functional modes), with a core_clk
edge between any two lane_clk_free edges (core_clk never stops and is not
slower), and with two lane edges in each reset after the core side's reset
(eight in the design). The cover run reaches the mutant's early write with
both sides out of reset and a record read from row 4. The changed row gate
(``bad_lane_row_gate.patch``) fails in the base case at step 2.

3. Result
=========

``scripts/mutant_proofs.sh`` at commit 54beb2c, 434 s with three proofs at
once (full output in ``runs/excerpts/r38_mutant_proofs.txt``; a run on the
same files before the commit took 446 s with the same verdicts):

=======  =====  ==========  ==================================================
Level    No.    Verdict     Engine and time
=======  =====  ==========  ==================================================
lane     7      proved      k-induction, depth 8, 388 s
lane     13     proved      PDR: handshake lemma 88 s, comparison 121 s
top      18     proved      k-induction, depth 8: lemma 28 s, comparison 34 s
top      100    proved      PDR, 50 s
top      103    proved      PDR: handshake lemma 88 s, comparison 125 s
=======  =====  ==========  ==================================================

Six changed designs or rules fail as required, and the three cover runs
reach every case. A control fails at the first assertion that the engine
reaches, which for ``bad_apb_address``, ``bad_ratio`` and
``bad_lane_row_gate`` is one of the proof's own invariants rather than an
output comparison.

The sign-off command's own mutation check does not use these proofs; in its
counts the five stay survivors.
