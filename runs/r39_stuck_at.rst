==========================================================
r39  Stuck-at fault coverage of the lane and the top
==========================================================

r39 builds no layout. It reads the routed, final netlists of the release
layouts and their scan descriptions as ``make handoff`` writes them to
``build/handoff/``: the lane of run r34 (``dvse_lane.v``, ``dvse_lane.scan``)
and the top of run r36 (``dvse_top.v``, ``dvse_top.scan``). It gives the
first stuck-at figure of either level. The open-source ATPG tool fault-dft
could not serve (section 3.1), so the figures come from the project's own
tool, ``scripts/stuck_at.sh`` with ``scripts/atpg/``. Every result lies in a
work folder outside the repository.

1. Results
==========

The lane is taken alone, with its ports as primary inputs and outputs. The
top is taken flat with the r34 lane netlist inside each of its eight lane
instances, and its fault list holds the top's own cells only, since the
lane's faults are counted in the lane's figure. The SRAMs are black boxes at
the top. Both levels are listed below, uncollapsed and, in parentheses,
collapsed to one fault per equivalence class.

=====================================================  ====================  ====================
Class                                                  Lane                  Top (own cells)
=====================================================  ====================  ====================
Total faults                                           91,606 (56,571)       154,572 (68,473)
Detected by capture patterns                           86,738 (54,185)       80,653 (33,141)
Detected by the chain flush                            4,304 (2,084)         21,570 (8,410)
Untestable, never activated                            443 (232)             385 (200)
Untestable, activated but never observed               48 (31)               206 (102)
Blocked by left-out flops (X)                          73 (39)               15,004 (5,251)
Exposed only at the SRAMs                              0 (0)                 36,730 (21,358)
Aborted (SAT time-out of 60 s)                         0 (0)                 24 (11)
SAT pattern not confirmed by fault simulation          0 (0)                 0 (0)
Fault coverage, detected / total                       99.38% (99.47%)       66.13% (60.68%)
Test coverage, detected / (total - untestable)         99.92% (99.93%)       66.39% (60.95%)
Patterns (random kept + SAT)                           2,031 (1,278 + 753)   651 (468 + 183)
Engine time, 6 threads                                 142 s                 682 s
=====================================================  ====================  ====================

Detected counts both the capture patterns and the chain flush. Untestable
counts both untestable classes, and only these leave the test coverage's
denominator. Faults blocked by the left-out flops or exposed only at the
SRAMs stay in it as not detected. The whole command, with the self-test and
the lane's cross-check, took 906 s of wall time.

The pattern count is that of the patterns kept, with no compaction beyond
dropping random patterns that detect nothing new. It can differ by a few
patterns from one run to the next (2,028, 2,031 and 2,033 on the lane),
because the SAT solver's answers depend on what each thread's context held
before; the lane's classes came out the same in every run.

The lane's faults that are not detected all belong to the clock mux and to
the scan-enable and ``scan_mode`` trees. The never-activated faults are
stuck-at 0 on the ``scan_en`` buffers and the clock gates' test enables and
stuck-at 1 on the ``scan_mode`` buffers, which the capture settings hold at
those values. The activated but unobserved faults are the mux's leg-1 clear
and force logic and the ``core_rst_n`` and ``pin_rst_n`` input buffers that
feed it, whose only loads are the asynchronous set pins of the left-out mux
flops.
The faults blocked by X are the select synchronizer logic and those flops.

The top's figure is set by its test access rather than by its logic. A
quarter of its faults (36,730) can be exposed only at the SRAMs: the
decoder's write path into the sixteen banks and the fail log, and the read
path out of them to the lanes, which the capture model can neither observe
nor control, since the block has no memory bypass or memory test. A tenth
(15,004) sit behind the left-out flops. Of these the stall controller's
reset synchronizer (``u_stall_ctrl.u_sel_reset_sync``) reaches the most,
some 20,600 nodes of the flat model, and the datapath reset synchronizer
1,292; a test setup that first releases the resets for two capture clocks
would make their outputs known, which this model does not assume. The
figures of the top are thus a lower bound for the stated model.

The top's 24 aborted faults (11 classes) reached the 60 s limit in all three
SAT calls or in the first. They are on the scan inverters of the core_clk
and pin_clk test clock muxes, the second stage of the stall controller's
reset synchronizer, and buffers of wide nets (``wire3168`` to ``wire3176``,
``max_length3177``, ``rebuffer15585``, ``_20534_``). They stay undecided, so
the top's result fails the rule that no fault may be left undecided
(section 6).

2. Model
========

The model is one capture cycle of the full-scan design, as the Dahlonega-VSE
Specification, section 14 sets the modes. ``scan_mode`` is held at 1 and
``scan_en`` at 0. Every chained flop is a pseudo input (its state) and a
pseudo output (the state after the capture pulse). The primary outputs are
compared before the pulse. At the lane the pulse is applied to core_clk and
pin_clk together, as the top's test clock muxes do in shift. At the top it
is applied to scan_clk, with core_clk, pin_clk and apb_clk held low.

The clock network is evaluated twice, before and during the pulse, with the
data inputs shared. A flop captures when its clock pin sees a rising edge
and holds its state otherwise. Each clock gate passes the pulse when its
enable or test enable is high, which models the kit's latch for a gate whose
clock is low before the pulse. The tool checks in every simulated pattern
that each gate's clock and each scan flop's clock are low before the pulse,
and stops if one is not. A scan flop's capture takes its Liberty next-state
function of D, SE and SI, so a stuck scan-enable buffer shows as SI
captured in place of D.

The 4 lane flops and 14 top flops that the scan descriptions list as left
out (the clock mux enable and synchronizer flops and the reset
synchronizers) have unknown outputs (X), and their D pins are not observed.
The SRAM outputs are X and their inputs are not observed. Simulation and SAT
use the same pessimistic three-valued logic, in which a fault counts as
detected only where the good value is known and the faulty value is its
complement.

The fault universe is stuck-at 0 and 1 on every input and output pin of the
combinational cells, on the clock gates' ENA and SE pins, and on the D and
QN pins of every flop, chained or not. The counts left out are listed below.

=====================================================  ==========  ==========
Left out                                               Lane        Top
=====================================================  ==========  ==========
Clock network cells (buffers, inverters, mux gates)    659         2,211
Their pin faults                                       2,218       8,420
Clock gate CLK and GCLK pin faults                     100         112
Scan flop CLK, SE and SI pin faults                    28,542      33,432
Left-out flop CLK, set and reset pin faults            16          76
Tie cells                                              2           62
SRAM pins                                              0           4,539
=====================================================  ==========  ==========

The clock network is every cell reached forward from a clock port through
combinational cells and clock gates, up to the flops' and SRAMs' clock pins.
The mux select, force and test-gating cells whose inputs are data nets stay
in the fault list as logic. No clock net reaches a data pin or an output
port, which the tool checks.

Faults are collapsed by two rules: an input fault that forces the cell's
output to a constant joins that output fault, and a net with one load
joins its driver's output fault to that load's input fault. Each class is
simulated once and its status applies to every member.

A fault counts as detected by the chain flush when it lies on the serial
scan path and no capture pattern detects it. The path is traced back from
each chained flop's SI pin and each scan_out port through single-input
buffers and inverters to the previous flop's QN pin or the scan_in port; a
stuck-at there stops the flush of that chain. This credit is structural and
was not simulated (section 5).

3. Tools
========

3.1 fault-dft
-------------

fault-dft 0.9.4 (a Swift program with pyverilog 1.3.0 and Icarus Verilog)
was installed from PyPI in a venv outside the repository in 22 s. Its
``fault cut`` step turned the lane's flops into ports in 17 s, with a
configuration that names the kit's flops and their D, QN and CLK pins. Its
``fault atpg`` step did not give a figure:

* On a four-cell ASAP7 netlist it ran with its default batch of 100
  vectors; with ``-v 16 -m 0`` it stopped with an illegal instruction in
  its compaction step (``Compaction.swift:83``), having simulated nothing.
* On the lane it writes one 12.8 MB testbench for each vector and starts 30
  Icarus processes at once with no option to limit them, so it was confined
  to six cores with ``taskset``.
* With the netlist as written, Icarus stopped after 17 minutes with 1,022
  elaboration errors, because the testbench names escaped instances that
  contain dots without escaping them (``Could not find variable
  uut.u_clock_mux.u_force_inverter.Y``).
* With every escaped name made a simple one, compiling the first 15
  testbenches took 39 minutes, and none had finished simulating when the
  run was stopped at its 40-minute limit. At that rate the first batch of
  100 vectors alone would take hours on six cores.

The effort was stopped there, after about 77 minutes including the
install.

3.2 Project tool
----------------

``scripts/atpg/stuck_at_model.py`` reads the netlists, the scan descriptions
and the cell functions from the kit's SS Liberty files of the L, R and SL
flavours in ``$FLOW_HOME/platforms/asap7/lib/NLDM`` (and
``fakeram_256x128.lib`` for the SRAM's pin directions). It writes the
capture model and the collapsed fault list. ``scripts/atpg/stuck_at_engine.cpp``
is built by the command with g++ 12.4 (``-std=c++17 -O2``) and linked with
Z3 4.13.3. It simulates 64 patterns at a time in three-valued logic with
fault dropping and event-driven single-fault propagation. Random patterns
run until 16 batches together detect fewer than one fault in 5,000, or to
32,768 patterns. Each fault left then goes to Z3 with a 60 s limit: first
whether its site can take the other value at all (never activated), then a
miter of its fanout cone against the good circuit behind it. A pattern found
is simulated against every open fault; a fault without one is tried again
with the left-out flops free and observed (blocked by X if it is then
detected), and then with the SRAMs free and observed (SRAM class if it is
then detected, untestable if not). The report step gives the tables and a
status for every uncollapsed fault.

4. Commands
===========

The copies of the hand-off files used here lie in ``/var/cache/dvse/atpg/inputs``,
since this checkout's ``build/handoff/`` has not been made; the command reads
``build/handoff/`` unless told otherwise. The run was this one command:

.. code-block:: sh

   scripts/stuck_at.sh --lane inputs/dvse_lane.v inputs/dvse_lane.scan \
       --top inputs/dvse_top.v inputs/dvse_top.scan --jobs 6 --out /var/cache/dvse/atpg/r39

It runs the self-test, the lane with its cross-check and the top in that
order. Its output is excerpted in ``runs/excerpts/r39_stuck_at.txt``.

5. Checks
=========

The three checks and their outcomes are listed below.

====  ==============================================================  ==========================
No.   Check                                                           Outcome
====  ==============================================================  ==========================
a     ``tests/cases/stuck_at/stuck_at_case.v``: 13 cells, one         pass, every one of the 64
      redundant consensus term, one clock gate, two chained flops,    faults in its expected
      one left-out flop. Every fault must fall in the class of        class
      ``expected.tsv``, all others detected
b     24 detected lane faults, drawn at random with one per pin,      24 of 24 confirmed
      each tied in a rewrite of the netlist and simulated with its
      pattern in Icarus 13 with the kit's cell models (flops wrapped
      to load their state through SI and to delay their output by
      10 ps); the good response must equal the tool's good value and
      the faulty one its complement
c     the command on a missing netlist, on a netlist with an          all three exit 1 with the
      unknown cell and on one with an unparsed statement              message below
====  ==============================================================  ==========================

In check a the redundant term's output stuck-at 0 and its equivalents came
out untestable (4 faults), the left-out flop's faults and those of the AND
behind it came out blocked by X (9), the gate's test enable stuck-at 0 came
out never activated (1) and the buffer on the shift path came out detected
by the chain flush (4). In check b the sample held 2 faults whose patterns
came from SAT, 22 from random patterns, and all 24 were observed at flops
after the capture pulse. The three runs of check c gave these lines:

.. code-block:: text

   missing netlist      exit 1  stuck_at: FAIL (/var/cache/dvse/atpg/bad/missing.v not found)
   unknown cell         exit 1  stuck_at_model: FAIL (cells without a Liberty model: INVx9_ASAP7_75t_R)
   unparsed statement   exit 1  stuck_at_model: FAIL (bad/unparsed_line.v:60000: only named connections are supported)

The self-test's own comparison fails as it should when an expected class is
wrong: with the gate's test enable listed as untestable rather than never
activated, ``stuck_at_model.py compare`` printed ``self-test: FAIL, 1 faults
in another class than expected`` and the command exited 1.

6. Not covered
==============

* The chain flush credit (lane 4,304 faults, top 21,570 (8,410)) rests on the
  traced scan path and the flush runs of r17 and r36, not on a simulation
  of these faults in shift.
* Check b covers the lane alone, and no sample fell on a primary output.
  The top's detections were not replayed in Icarus.
* The X model is pessimistic: a fault listed as blocked by X might be
  detected by an exact analysis, and the left-out flops are never
  initialized by a setup sequence. The reset synchronizers could be
  initialized by holding their reset inputs released for two capture
  clocks; the figures do not assume it.
* Faults on SI, SE and CLK pins of the flops, and the clock network, are
  outside the universe; transition and path-delay faults were not analysed.
* The run's verdict line printed PASS. The report step then counted only an
  unconfirmed SAT pattern or an untried fault as undecided; it now counts
  an aborted fault too, and rerun on the same engine results it gives
  ``report: FAIL, 24 faults undecided`` for the top and PASS for the lane
  and the self-test. The command as it stands therefore fails on this
  input until the 11 aborted classes are decided (a longer limit, or a
  smaller cone for the test clock muxes' inverters).
* Two faults of the tool were found and fixed in r39. Z3 leaves out of its
  model the variables that its simplifier removed, and random values there
  undid some SAT patterns; every free source behind the cone is now read
  from the model with completion. The fault simulator stopped at the first
  output that differed in any of the 64 patterns, and then dropped the
  difference when it lay in bits outside the batch; an earlier run of the
  command left one top class (the six faults of ``_18742_``) with a SAT
  pattern not confirmed for that reason. With both fixes no pattern is
  left unconfirmed.

7. Lane Rerun
=============

The lane was run again at commit 130e8d2 on the lane netlist that the
rebuild of that session wrote to ``build/handoff/`` (the layout of r34),
with ``--levels 'case lane' --jobs 4``, while the top's build and the lane's
sign-off ran beside it (load average about 20 on 15 cores). The self-test
and the cross-check (24 of 24) passed again, and every class count but one
came out as above. One fault, ``u_clock_mux.u_leg_0_test`` pin B stuck-at 0,
which r39 counted as blocked by X, reached the 60 s SAT limit, so the run
ended with ``report: FAIL, 1 faults undecided`` and ``stuck_at: FAIL`` in
269 s. The limit is wall-clock time, so a loaded machine turns slow calls
into aborted faults; this is listed in the README.

