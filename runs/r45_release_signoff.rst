==========================================================
r45  Release sign-off of both levels on the r43 builds
==========================================================

r45 builds nothing. It runs the sign-off command with ``--release`` at both
levels on the builds of r43 (both as the release's, every hand-off view byte
for byte the committed one), after the documents changes of commit 1055187
and the stuck-at script option of commit 6be7d84, which change no input of
the builds. The top's release run of r43 had failed on the levels check
alone, because the lane verdict that it reads was the chain's failed one
(r43, section 3).

1. Lane
=======

Two release runs of the lane, both SIGNOFF PASS with 30 checks passed and
the record 31 of 31:

* at commit 01b0aa4, into ``build/signoff/dvse_lane``, the folder whose
  verdict the top's levels check reads;
* at commit 24f676d, into a folder of its own
  (``runs/excerpts/r45_lane_release.txt``)::

      PASS  record       31 of 31 items passed, 0 s
      SIGNOFF PASS dvse_lane: 30 passed; not applicable: frozen, macros, antenna, levels

Setup +10.8 ps and hold +4.4 ps at the worst corners, as in r34 and r43.

2. Top
======

The top's release run at commit 6be7d84 took 3,275 s at 6 threads
(``runs/excerpts/r45_top_release.txt``)::

    PASS  crossings    15 of 15 items passed, 661 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS dvse_top: 32 passed; not applicable: frozen, antenna

The crossing check ran on the final netlist with the freerun entry of r42.
The entries listed with a reason and not verified are ``core_rst_n``,
``lane_run`` and ``u_stall_ctrl.*``; every other crossing was checked by its
scheme. Slack passed 84 of 84 items, with setup +11.3 ps and hold +5.0 ps at
the worst corners, and power at the workload is 181.05 mW, each as in r36.

3. Not run
==========

The flat checks were not run again. r43's chain ran them after its top run
on the sign-off folders of the same builds, and all passed with the
release's figures (``build/signoff-steps/flat-*.log`` of that chain): flat
setup +5.8 ps at SS and flat hold +4.8 ps at FF, core_clk insertion
592.2 ps at SS, spread 67.6 ps at SS and 70.0 ps at FF, and the gate-level
clocking simulations. The lane's run at 01b0aa4 and the top's run at
6be7d84 differ in commit by documents and that script option only.
