=============================================================
r39  Stuck-at fault coverage of the routed netlists
=============================================================

r39 gives the block its first stuck-at coverage figures, from the routed
netlists of the release layouts (the lane of r34 and the top of r36, as
``make handoff`` writes them to ``build/handoff``). The machine has no
installed ATPG tool. The open-source ``fault-dft`` (version 0.9.4, from
PyPI, in a virtual environment outside the repository) was tried first on
the lane and could not serve, so the figures come from the project's own
stuck-at generator, ``scripts/stuck_at.sh``.

1. fault-dft
============

Two attempts on the lane netlist, with the kit's cell models, are listed
below. Neither gave a pattern or a coverage figure.

=======  ==========================================  ===========================================
Attempt  Setting                                     Outcome
=======  ==========================================  ===========================================
1        ``fault atpg`` on the cut netlist           1,022 elaboration errors in its generated
                                                     testbench (net names such as
                                                     ``uut.u_vector_fifo.g_row[7].u_row_gate.u_gate.ENA``
                                                     not found), after 17 minutes
2        simplified names, ``--clock core_clk``,     still simulating at the 40-minute limit, one
         ``--bypassing scan_en=0 scan_mode=1``       Icarus compile a fault batch, and Icarus
                                                     rejects the kit's ``ifnone`` edge paths
=======  ==========================================  ===========================================

2. Method
=========

``scripts/atpg/stuck_at_model.py`` reads the netlist and the kit's Liberty
functions and builds a full-scan capture model. Every chain flop is a
pseudo input and output, and a flop behind a clock gate holds unless the
gate's enable or test enable is high. Clocks are modeled in their low and
pulsed phases. The lane pulses core_clk and pin_clk with scan_en at 0 and
scan_mode at 1. The top, flat with the lane netlist in all eight places,
pulses scan_clk with core_clk, pin_clk and apb_clk quiet, under the same
settings, and counts faults on its own cells alone. Flops left out of the
chains (clock mux and reset synchronizer flops) give unknown values (X),
and the SRAMs are black boxes whose outputs are X and whose inputs are
observed only as a class of their own. The fault list holds stuck-at 0 and
1 on every input and output pin of the logic cells, and on the flops' D
and Q. It leaves out the clock network, the tie cells, the flops' clock,
scan enable and scan input pins, and the clock gates' clock pins (counts
in the excerpt). Equivalent faults are collapsed. Faults on buffers and
inverters of the serial scan path are counted as detected by the chain
flush (``scripts/scan_shift_sim``, every chain at both levels).

``scripts/atpg/stuck_at_engine.cpp`` (g++ 12, ``-O2``, Z3 4.13.3 as a
library) simulates 64 random patterns at a time with fault dropping, then
asks Z3 for a pattern for each fault that is left, with 60 s for each call.
A found pattern is simulated again to drop other faults, and one that does
not detect its own fault in simulation is counted apart. An unsatisfiable
miter is a proof of untestability. A time-out counts as aborted, never as
untestable or detected. The command fails when any fault is aborted or
unverified.

The command was::

    scripts/stuck_at.sh --lane build/handoff/dvse_lane/dvse_lane.v build/handoff/dvse_lane/dvse_lane.scan \
                        --top build/handoff/dvse_top/dvse_top.v build/handoff/dvse_top/dvse_top.scan \
                        --jobs 6 --out OUT

It ran in 934 s at six threads and exited with FAIL, since faults stayed
undecided at both levels (``runs/excerpts/r39_stuck_at.txt``).

3. Results
==========

The classes of both levels are listed below, uncollapsed with collapsed
counts in parentheses.

==================================================  ==================  ===================
Class                                               Lane                Top own cells
==================================================  ==================  ===================
detected by capture patterns                        86,738 (54,185)     80,647 (33,140)
detected by the chain flush                         4,304 (2,084)       21,570 (8,410)
untestable, never activated                         443 (232)           385 (200)
untestable, activated but never observed            48 (31)             206 (102)
blocked by left-out flops (X)                       71 (38)             15,002 (5,250)
exposed only at the SRAMs                           0                   36,730 (21,358)
aborted (SAT time-out)                              2 (1)               26 (12)
SAT pattern that did not detect in simulation       0                   6 (1)
total                                               91,606 (56,571)     154,572 (68,473)
fault coverage, detected / total                    99.38%              66.13%
test coverage, detected / (total - untestable)      99.92%              66.38%
patterns (random + SAT)                             2,022               652 (468 + 184)
==================================================  ==================  ===================

The lane is near complete. The top's figure is set by its test access, not
by its logic: a quarter of its faults are seen only at SRAM pins, since the
block has no memory bypass or built-in self-test, and a tenth sit behind
the left-out flops. These are the clock mux flops and the reset
synchronizers, which drive the resets of the top's and the lanes'
registers. A synchronizer's first stage has a tied D input and settles
during the load, so a generator that learns such constants would count
some of those faults as testable. This one does not, and the top's figure
is therefore a lower bound under the stated model.

4. Checks of the Generator
==========================

* Self-test: ``tests/cases/stuck_at/stuck_at_case.v``, a 13-cell netlist
  with a redundant consensus term, a flop outside the chain and a clock
  gate, gives every fault the class listed in ``expected.tsv``. With one
  expected class changed (``u_consensus Y 0`` as detected) the comparison
  printed ``self-test: FAIL, 1 faults in another class than expected`` and
  exited with status 1.
* Cross-check: 24 detected faults of the lane, drawn at random, were
  injected into the gate netlist and their patterns simulated in Icarus
  with the kit's cell models (``scripts/atpg/stuck_at_cross_check.py``).
  All 24 gave the good value on the fault-free netlist and the other value
  with the fault, at the reported flop.
* Bad inputs: a lane netlist with one cell renamed to a master that the kit
  lacks (``INVx9_ASAP7_75t_R``) stopped with ``stuck_at_model: FAIL (cells
  without a Liberty model: INVx9_ASAP7_75t_R)``, one with an ``assign``
  line stopped with ``only named connections are supported``, and a
  missing netlist with ``stuck_at: FAIL (/nonexistent.v not found)``, each
  with status 1.

5. Open and Not Checked
=======================

* The run fails. At the lane one fault class (2 faults) and at the top 12
  classes (26 faults, among them the test clock muxes' scan inverters and a
  reset synchronizer's second stage) reached the 60 s SAT limit. The time
  limit is wall-clock, so the count of aborted faults changes with the
  machine's load: an earlier run of the same command
  aborted none at the lane and 13 classes at the top, with the same
  detected counts.
* At the top one fault class (the six pin faults of cell ``_18742_``) got
  a SAT pattern that the simulator does not see detect it. The generator's
  two models of that cone disagree, and the cause was not found in this
  run, so the class stays unverified.
* Only lane faults were cross-checked in Icarus. The top's patterns, the
  untestable proofs and the X classes were not simulated independently.
* Patterns are capture patterns of one cycle. No pattern file is written
  for a tester, and transition faults were not run.
