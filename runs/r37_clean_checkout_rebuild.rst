========================================================================
r37  make signoff from a clean checkout on an empty build folder
========================================================================

r37 is the reproduction of release 1.0 that the release asks for: a fresh
clone of commit 307fe0d (whose flow, constraints, RTL and sign-off
configuration are those of the release commit c3d75f4; the later commits
change only documents, run records and analysis scripts), with ``build/``
linked to an empty folder, running::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned thread counts (8 for the lane, 14 for the top). It
started at 14:29 UTC. A working session is shorter than the whole run
(about 9.5 hours: the lane to GDS, then the top to GDS, then the top's
sign-off), so the run was resumed in the same clone, where the content
stamps kept every finished stage. It ran in two parts and passed every
step: both levels give SIGNOFF PASS with ``--release``, every stage, view
and hand-off file of both levels is bit for bit that of the release's
builds, and every figure of the README came out again.

1. Results So Far
=================

* The four RTL steps passed: ``scripts/run_mux_sim.sh`` 27 s,
  ``scripts/reset_xcheck`` 8 s, ``scripts/mux_scan_proof.sh`` 0 s,
  ``scripts/mutant_proofs.sh`` 426 s.
* The lane's stages from synthesis to the fifth routed repair session came
  out bit for bit as those of r34's build (the release's lane), compared
  by MD5 of each saved netlist and database:

  ==========================================================  ======
  Stage file                                                  Result
  ==========================================================  ======
  ``dvse_lane/1_synth.v``                                     same
  ``dvse_lane/4_place.odb``                                   same
  ``dvse_lane/5_cts.odb``                                     same
  ``dvse_lane/6_route.odb``                                   same
  ``dvse_lane/6_eco_01_lockstep_slow_design+setup+hold``      same
  ``dvse_lane/6_eco_02_lockstep_fast_hold``                   same
  ``dvse_lane/6_eco_03_freerun_fast_hold``                    same
  ``dvse_lane/6_eco_04_lockstep_slow_design_margin+setup``    same
  ``dvse_lane/6_eco_05_freerun_slow_setup``                   same
  ==========================================================  ======

  Times from an empty folder: placement saved at 14:36, detailed routing
  14:47 to 15:20, the five repair sessions 15:20 to 15:25, the repair
  round's routing session 15:25 to 16:08 (r34: 35 minutes), the final
  views and the hand-off views to 16:17.
* The rest of the lane then matched r34's as well: the last routing
  session's database, ``final.odb`` and ``final.v``; the final and hand-off
  LEF and Liberty of every corner and the scan description (identical to
  the committed ``views/dvse_lane`` too); ``final.spef`` and the hand-off
  SPEF but for the date line of their headers; and ``final.gds`` but for
  the date fields of its 128 BGNLIB and BGNSTR records
  (``scripts/gds_nodate_md5.py``: c57f6944babe7a9ce650632779e1ae34 for
  both streams). The lane's layout is therefore r26's, rebuilt from a
  clean checkout in 1 hour 48 minutes (14:29 to 16:17, the RTL steps
  beside it).

2. Part 2
=========

The session of part 1 ended as the lane's hand-off finished, which stopped
the run. Part 2 resumed it in the same clone at 16:54 UTC on December 28
with the same command; the saved step status of part 1 was kept apart,
since the target starts a new one.

* The content stamps kept every lane stage: the lane build step took 1 s.
  The four RTL steps ran again and passed (``scripts/mutant_proofs.sh``
  339 s).
* The lane's ``signoff run --release`` gave SIGNOFF PASS in 2243 s (30
  checks passed; frozen, macros, antenna and levels not applicable; record
  18 of 18 against ``runs/signoff.csv``), with every figure equal to the
  recorded ones: setup +10.77 ps, hold +4.44 ps, 6.4385 mW, 97,894 um of
  wire, 33,966 timed endpoints (``runs/excerpts/r37_lane_release.txt``).
  The lane's two own checks after it passed (scan flush 42 s, utilization
  2 s).
* The top build started at 16:55 beside the lane's sign-off. Its stages
  from synthesis through the thirty-third routed repair session came out
  bit for bit as those of r34's build: ``1_synth.v``, floorplan, power
  grid, global and detailed placement, the clock tree, global routing
  (16:55 to 17:27), detailed routing (to 18:21) and repair sessions 1 to 33
  (18:23 to 21:51), 45 files in all, compared by
  ``scripts/compare_builds.py`` (``runs/excerpts/r37_compare_top.txt``; the
  lane's 59 files in ``runs/excerpts/r37_compare_lane.txt``). Session 34,
  the last repair round's routing, was running at landing.

3. Rest of Part 2
=================

The run went on after that session landed, in the same process, and ended
at 00:34 UTC on December 29 with every step passed
(``runs/excerpts/r37_top_release.txt``, ``runs/excerpts/r37_flat_checks.txt``).
The steps of part 2, from ``build/signoff-steps/status``, are listed below.

===================  =========  ===========  ======
Step                 Start      Time         Result
===================  =========  ===========  ======
RTL steps (four)     17:01      339 s most   PASS
lane build           17:01      1 s          PASS
lane sign-off        17:01      2,243 s      PASS
lane own checks      17:38      44 s         PASS
top build            17:01      20,823 s     PASS
top own checks       22:48      121 s        PASS
top sign-off         22:48      5,595 s      PASS
flat checks (three)  00:21      813 s most   PASS
===================  =========  ===========  ======

* The top's repair sessions 34 to 37 (the last routing, 21:51 to 22:28,
  and the two vt rounds of r35 and r36), finishing, GDS and the hand-off
  views (to 22:48) came out as r36's bit for bit: with the stages of part
  2, 74 files of the top compared by ``scripts/compare_builds.py`` are
  the same, among them ``final.odb``, ``final.v``, ``final.def``, the
  final SPEF and GDS without their dates, and every hand-off view, SDC,
  SPEF and the scan description (``runs/excerpts/r37_compare_top.txt``).
* The top's ``signoff run --release`` gave SIGNOFF PASS in 5,595 s at six
  jobs (32 checks passed; frozen and antenna not applicable; record 18 of
  18). Every figure of its report equals that of r36's release run, setup
  +11.263 ps and hold +4.969 ps among them; only the simulator's time
  differs (r36 24.1 s, r37 17.6 s). The check lines are r36's but for the
  seconds.
* ``scripts/flat_check.sh timing`` and ``clocks`` and
  ``scripts/gate_clocking.sh`` passed on r37's sign-off folders. Every
  line of the r36 excerpts (``runs/excerpts/r36_flat_timing.txt``,
  ``r36_flat_clocks.txt``, ``r36_gate_clocking.txt``) appears unchanged in
  r37's output: flat setup +5.8 ps at SS, flat hold +4.8 ps at FF,
  core_clk insertion 592.2 ps at SS, core_clk spread 67.6 ps at SS and
  70.0 ps at FF, and the shortest lane_clk pulse 410 ps at SS.

4. Duration
===========

The whole run took 9 hours 28 minutes of running: 1 hour 48 minutes in
part 1 (the lane to its hand-off, 14:29 to 16:17) and 7 hours 40 minutes
in part 2 (16:54 to 00:34). Part 2 repeated the RTL steps (about 6
minutes, beside the top's build). Without the stop between the parts, the
critical path is the lane's build, the top's build (5 hours 47 minutes at
14 threads), the top's sign-off (1 hour 33 minutes) and the flat checks
(14 minutes), about 9 hours 25 minutes in all on this machine.

5. Not Checked
==============

The clone is of commit 307fe0d, whose flow predates the content stamps on
the lane's final views and the hand-off files (``flow/backend.mk`` at
964877f); those stamps were tested apart on a copy of r34's lane build.
The run's hand-off views were compared with r36's build, and through it
with the committed ``views/``; its SPEF and GDS were compared without
their date fields only.
