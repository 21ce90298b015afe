=========================================================================
r37  make signoff from a clean checkout on an empty build folder (part 1)
=========================================================================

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
stamps keep every finished stage. This record holds the first part.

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

2. Not Yet Run
==============

The lane's sign-off (started at landing), the whole top build (about 5.3 hours at 14 threads in r34), the top's sign-off
and the flat checks. No figure of the README comes from r37 yet, and the
run's duration is not yet known.
