==========================================================
r40  Repair extraction against sign-off on the release
==========================================================

``scripts/eco_correlation.tcl`` was run on the release layouts (the top
of r36 and the lane of r34, in the bit-for-bit rebuild of run r37) to see
that the routed repair sessions still read the wires as sign-off reads
them. Each session loads one corner, extracts the routed level with the
repair's rules, times the worst 100 endpoints of each extraction on both
(their union), and compares slack against sign-off's own parasitics from
the release sign-off runs of r37 (``parasitics/SS.spef`` and
``parasitics/FF.spef``).

1. Command
==========

Each of the six sessions was started in the r37 clone, one a level, mode
and corner, as follows (the lane without ``BLOCK_VIEWS``, at one thread)::

    DESIGN=dvse_top OUT_DIR=build/dvse_top FLOW_DIR=flow SDC_DIR=constraints \
    LIB_DIR=build/lib THREADS=2 BLOCK_VIEWS=build/dvse_lane/final_views \
    MODE=lockstep CORNER=slow DB=build/dvse_top/final.odb \
    SIGNOFF_SPEF=build/signoff/dvse_top/parasitics/SS.spef OUT=OUT_DIR \
    openroad -exit -no_splash -threads 2 scripts/eco_correlation.tcl

2. Results
==========

The gap is sign-off's slack minus the repair's, on the union of the two
worst-100 lists (``runs/excerpts/r40_correlation.txt``).

=====  ========  ======  ==========  ================  ==================  ========
Level  Mode      Corner  Check       Worst, repair ps  Worst, sign-off ps  Gap ps
=====  ========  ======  ==========  ================  ==================  ========
top    lockstep  SS      setup       +11.26            +11.26              0.00
top    lockstep  FF      hold        +4.97             +4.97               0.00
top    shift     FF      hold        +4.97             +4.97               0.00
lane   lockstep  SS      setup       +10.77            +10.77              0.00
lane   lockstep  FF      hold        +5.10             +5.10               0.00
lane   shift     FF      hold        +4.44             +4.44               0.00
=====  ========  ======  ==========  ================  ==================  ========

The worst figures equal the release sign-off's (top setup +11.263 ps and
hold +4.969 ps, lane setup +10.77 ps and hold +4.44 ps), so the two
extractions are the same on the release layouts, as on those of r15 and
r09 (run r19). The margins that the routed repair sessions keep (setup
10 ps at both levels, hold 6 ps in the lane and 10 to 15 ps in the top's
sessions) therefore cover the change that detailed routing makes after
the last session, not an extraction gap.

3. Control and Limits
=====================

With a sign-off SPEF path that does not exist, the script printed
``CORRELATION FAIL: no sign-off parasitics at ...`` and exited with status
1. Freerun and typical were not run; the lane is timed alone, not inside
the top.
