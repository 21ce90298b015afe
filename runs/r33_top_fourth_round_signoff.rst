======================================================================
r33  Top fourth repair round: SIGNOFF PASS with every clock target met
======================================================================

r32's build with a fourth repair round on the third round's routed wires
(branch ``lanetree``, flow of commit 5d1edb3, merged into ``main`` as
``top33``): setup repair at SS in both functional modes, pin-hold sessions
at FF in the three modes, and a last detailed routing. The finished top
was handed off, its text views committed, and the whole sign-off run was
recorded with ``--record``; then the flat checks read it with the lane of
r26.

1. Fourth Round
===============

========  ============================  ==================================================
Session   Mode, corner, repair          Result
========  ============================  ==================================================
29        lockstep SS, setup 10 ps      -1.76 ps before (``u_lane_0/cfg_wdata[26]``, the
                                        miss of r32), 2 endpoints under the margin,
                                        14 cells resized (1 up, 13 to a faster Vt),
                                        +10.19 ps after
30        freerun SS, setup 10 ps       +12.47 ps before, nothing to repair
31        lockstep FF, pin hold 10 ps   3 pins under 10 ps; 2 buffers on bank pair 5's
                                        scan inputs (7.40 and 8.17 ps to 21.2 and
                                        22.2 ps), 1 lane pin left at 9.69 ps
32        freerun FF, pin hold 10 ps    1 pin under 10 ps (9.69 ps), no buffer
33        shift FF, pin hold 10 ps      1 pin under 10 ps (9.69 ps), no buffer
34        detailed routing              0 violations, 35 minutes
========  ============================  ==================================================

The first two tries of the round carried a session that delayed scan_clk
on the pin root in shift (``flow/scan_pin_clock.tcl``, commits da1b48f and
7bc60f9), for the flat hold miss of r32 between the two legs of each
lane's clock mux. Balanced on the rising edge at SS, it put 2 buffers
ahead of the pin test clock mux and brought the lanes' pin_clk pins from
246.3 to 281.8 ps against their core_clk pins' 281.2 ps; balanced on the
falling edge at FF, on which every enable flop of the mux works, it put
one buffer and read 5,186.3 against 5,191.9 ps. A reading of each lane
showed why neither could clear the check: the two trunks' mean arrivals
lie 11 to 22 ps apart lane by lane at FF, and the check takes the pin
trunk early and the core trunk late, both derated by 5% with no common
path past the test clock muxes (some 30 ps at FF). No delay common to the
pin root clears all eight lanes, so the session was withdrawn (commit
5d1edb3) before the round's routing. The flat check's answer is in
section 3.

2. Sign-off
===========

``signoff run signoff/dvse_top.toml --record -j 6 --out OUT``, on the
hand-off views of this build copied into ``views/dvse_top`` (excerpt
``runs/excerpts/r33_top_signoff.txt``): SIGNOFF PASS, 31 checks passed,
not applicable frozen, antenna and record, in about an hour.

========================  ==========================================================
Figure                    r33
========================  ==========================================================
setup, SS                 +3.2 ps lockstep (``lane_rst`` into lane 0), +13.2 ps
                          freerun, +1,399 ps shift
setup, TT / FF            +127.3 / +186.5 ps
hold, FF / TT / SS        +7.6 / +20.8 / +26.4 ps, every mode
clock slew at TT          47.7 ps (limit 60)
cells placed              34,142; cell area 4,467.8 um2 (r30: 4,451)
routing                   0 violations; 563,461 um of wire
DRC, LVS                  clean; LVS by tracing the GDS's metal to the cells'
                          pins, since the kit has no LVS deck
static IR drop            0.86% (5.99 mV)
power at the workload     180.7 mW (173.2 mW of it in the SRAMs)
mutants, faults           96.7% (control 90%), 4 of 4 project faults caught
========================  ==========================================================

The lane of the build is r26's, signed off and recorded in r27. The
round's setup repair read +10.19 ps and sign-off +3.2 ps on ``lane_rst``
into lane 0, which the routing moved; the repair's own extraction and
sign-off's agreed within 0.00 ps on the worst 100 endpoints of the r15
layout (``scripts/eco_correlation.tcl``), so the 7 ps are the routing's
change to nets that the round's estimates read from global routes, not a
correlation gap.

3. Flat Checks
==============

``scripts/flat_check.sh clocks`` passed in every mode and corner
(``runs/excerpts/r33_flat_clocks.txt``): core_clk insertion 587.6 ps at
SS and 352.2 ps at FF (limit 600), spread 88.8 ps at SS and 64.0 ps at FF
(limit 100), scan_clk in shift 88.8 and 64.0 ps, pin_clk in freerun 37.6
and 23.4 ps, apb_clk 2.7 and 3.3 ps. With a signed-off top reading them,
the clock targets of the specification are met across both levels.

``scripts/flat_check.sh timing`` of commit 198ed2d
(``runs/excerpts/r33_flat_timing.txt``) misses on setup at SS alone:
-38.4 ps in lockstep from ``u_stall_ctrl.lane_reset_hold`` on the
``lane_rst`` broadcast into lane 0 (the top's reading +3.2 ps), and -18.2
ps in both functional modes from ``datapath_reset`` into lane 0's fail
record; every miss ends in lane 0, the lane farthest from the south
centre. Hold passes in every mode and corner (+4.6 ps at FF). In shift
the flat check of that commit no longer times hold from each lane mux
leg's enable flop into the other leg's first stage: scan_mode holds the
mux on clock_0 for every state of its four flops, which
``scripts/mux_scan_proof.sh`` proves with the kit cells' functions (and
sees fail on a mux whose leg-0 scan override is an AND). Run with r32's
flat check, the same paths would miss as in r32 (-22.1 ps); they stay
timed in the lane's own shift constraints, with both clock pins at one
arrival.

The setup misses come from the lane's timing views: ``write_timing_model``
sets the derates aside while it times the block, so each input check in
the view holds the lane's data and clock delays underated. Rewritten with
the lane's 5% derates (``flow/view_derate.tcl``, branch ``lanetree``), the
check of ``lane_rst`` at SS grows from 159.0 to 189.5 ps (+30.5 ps), that
of ``cfg_wdata[26]`` by 17.6 ps, and the inputs' hold checks by some 18
ps. The top rebuilt on those views is run r34.
