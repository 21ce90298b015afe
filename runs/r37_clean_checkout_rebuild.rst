=============================================================================
r37  make signoff from a clean checkout on an empty build folder (parts 1, 2)
=============================================================================

r37 is the reproduction of release 1.0 that the release asks for: a fresh
clone of commit 307fe0d (whose flow, constraints, RTL and sign-off
configuration are those of the release commit c3d75f4; the later commits
change only documents, run records and analysis scripts), with ``build/``
linked to an empty folder, running::

    make signoff SIGNOFF_ARGS=--release

at the Makefile's pinned thread counts (8 for the lane, 14 for the top). It
started at 14:29 UTC. A working session is shorter than the whole run
(about 8 hours: the lane to GDS, then the top to GDS, then the top's
sign-off), so the run is resumed in the same clone, where the content
stamps keep every finished stage. This record holds the first two parts.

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

3. Not Yet Run
==============

The top's repair sessions from 34 on (its last routing and the three
sessions of r35 and r36), its finishing, GDS and hand-off, the top's
sign-off and the flat checks. No figure of the README comes from the top of
r37 yet, and the whole run's duration is not yet known; it continues in the
same clone.
