=====================================================================
r32  Top third repair round: hold trim and clock slew copies
=====================================================================

r31's build with a third repair round on the second round's routed wires
(branch ``lanetree``, commits 948ee49 to 4c47599): pin-hold sessions at
FF in the three modes, a survey of the hold buffers at FF, a trim at SS
of the hold buffers at the head of setup-short paths, leaf copies for the
clock pins over the split limit, and a last detailed routing. The
finished top was read by the sign-off command's timing groups and by the
flat checks; the whole sign-off run waits for the next session.

1. Third Round
==============

========  ============================  ==================================================
Session   Mode, corner, repair          Result
========  ============================  ==================================================
22        lockstep FF, pin hold 15 ps   116 pins under 15 ps after r31's routing, most of
                                        them scan inputs; 106 buffers; 11 left, all SRAM
                                        and lane pins, which the session leaves alone
23        freerun FF, pin hold 15 ps    16 pins, 2 buffers, 14 SRAM and lane pins left
24        shift FF, pin hold 15 ps      15 pins, 4 buffers, 11 SRAM and lane pins left
25        lockstep FF, hold survey      10,764 hold buffers, slack at their outputs and
                                        delay
26        lockstep SS, hold trim 10 ps  ``beat_count_one`` from -16.56 to +15.43 ps with
                                        17 hold buffers off the head runs of the
                                        AXI4-Stream ports (161.9 ps at FF, each run
                                        within its own survey less 15 ps)
27        lockstep SS, clock slew       the five CSR clock pins over 55 ps on two leaf
                                        copies
28        detailed routing              0 violations
========  ============================  ==================================================

The first try of the round put the trim ahead of the pin-hold sessions,
whose buffers, 25 of them on D pins (the ingest's beat registers among
them), the trim would then not have seen. It was stopped before its
routing and the order turned round. The pin-hold sessions, which spent
most of an hour on 114 pins one at a time in that try, now time each
round of new buffers once (2 minutes).

2. Flat Checks
==============

``scripts/flat_check.sh clocks`` passed in every mode and corner
(``runs/excerpts/r32_flat_clocks.txt``): core_clk insertion 588.4 ps at
SS and 352.0 ps at FF, core_clk spread 89.6 ps at SS and 63.7 ps at FF,
scan_clk in shift 89.6 and 63.7 ps, pin_clk in freerun 37.5 and 24.1 ps,
apb_clk 2.7 and 3.7 ps. The latest core_clk sink moved from 543.3 ps
(r31) to 549.0 ps, a CSR register on one of the slew copies.

``scripts/flat_check.sh timing`` (``runs/excerpts/r32_flat_timing.txt``)
no longer misses on the AXI4-Stream inputs (r29: -21.4 ps). Setup at SS
misses on the paths from the top into lane 0 alone: ``lane_rst`` -32.2
ps, ``cfg_wdata`` -27.8 ps, ``datapath_reset`` -19.2 ps and ``row_push``
-17.0 ps, which the top's own reading passes; the lane's timing views
carry no derates (r29). Hold in shift at FF misses by -22.1 ps between
the two legs of lane 4's clock mux, as in r29; hold in lockstep and
freerun passes (+4.6 ps at FF).

3. Sign-off Timing
==================

``signoff run signoff/dvse_top.toml --only slack,electrical,clocks`` in a
folder of its own (``runs/excerpts/r32_top_signoff_timing.txt``) read:

* setup -1.8 ps at SS in lockstep and freerun on one endpoint, the lane
  pin ``u_lane_0/cfg_wdata[26]`` from the top's ``cfg_wdata[26]``
  register (the trim session had read it at +1.03 ps, with no hold buffer
  at its head to take off), and the AXI4-Stream inputs met (r30: -15.7
  ps); hold met at every corner (+7.1 ps at FF, +21.0 ps at TT, +27.9 ps
  at SS);
* every electrical limit met, with the branch's pending list now free of
  r19's rows;
* every clock item passed (24 of 24), the clock slew at TT included (r30:
  80.3 ps on five CSR registers).

The one setup miss is on a path that the repair read at +1.03 ps before
the last routing, under the setup sessions' 10 ps margin, and that the
routing moved by 2.8 ps; it is the next repair, on the routed database.
