==============================================================
r43  Sign-off of both levels after the bench and entry changes
==============================================================

r43 rebuilds both levels with the release's flow and RTL on an empty build
folder (``make signoff SIGNOFF_ARGS=--release``, started at commit c8a0aa2)
and signs them off with the changes made since: the bench run
``lockstep_rates`` (r41), the recorded bench figures of that run and the
freerun entry for the direct count paths in the top's configuration (r42).
The flow, the RTL and the constraints are the release's, so the layouts
should come out as the release's.

1. Builds
=========

The lane's build took 4,146 s and the top's 11,011 s at their fixed
thread counts (8 and 14). Both came out as the release's:

* The lane's 14 hand-off views are byte for byte the committed
  ``views/dvse_lane`` files, and its ``final.gds`` gives
  c57f6944babe7a9ce650632779e1ae34 without dates
  (``scripts/gds_nodate_md5.py``), as r34 and r37 did.
* The top's 14 hand-off views are byte for byte the committed
  ``views/dvse_top`` files of r36.

The top's own checks of the chain passed: the scan flush of chains 40 to 47
(94 s), the SLVT share and the utilization.

2. Lane
=======

The chain's lane sign-off step (``--release``) passed every check but the
record, which failed because the 13 figures of the new run were not yet in
``runs/signoff.csv``::

    FAIL  record       17 of 18 items passed, 0 s
    fail listed: 13 figures are not in runs/signoff.csv (--record writes them)

They were written with ``signoff run ... --only bench --record`` at both
levels (commit ab6fde4), which added 13 rows a level and changed none. The
lane's release run at that commit then passed
(``runs/excerpts/r43_lane_release.txt``)::

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS dvse_lane: 30 passed; not applicable: frozen, macros, antenna, levels

Its figures are those of the release: setup +10.8 ps and hold +4.4 ps
(shift, FF) at the worst corners, with the mutants at the same survivors.

3. Top
======

The chain started the top's release run after the top's build, at 05:27 UTC
on commit ab6fde4, whose configuration carries the entry of r42. It ran for
3,602 s and ended SIGNOFF FAIL on the levels check alone
(``runs/excerpts/r43_top_release.txt``)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dvse_lane: build/signoff/dvse_lane/report.json says FAIL
    SIGNOFF FAIL dvse_top (not signed off): 31 passed; failed: levels; not applicable: frozen, antenna

The levels check reads the lane's verdict in ``build/signoff/dvse_lane``,
which held the chain's lane run of section 2, failed on the record before
the figures were written. The lane's passing run at ab6fde4 had been given
an output folder of its own, so the top never saw it. Every other check
passed: crossings 15 of 15 with the entry of r42 on the final netlist,
slack 84 of 84 (setup +11.3 ps, hold +5.0 ps at the worst corners, as r36),
record 31 of 31, faults 4 of 4. Run r45 repeats both release runs with the
lane's verdict in the folder that the top reads.
