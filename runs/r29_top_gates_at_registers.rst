=====================================================================
r29  Top tree with its clock gates at their registers
=====================================================================

The top of r28 rebuilt from its tree stage with the three fixes that r28's
reading called for (branch ``lanetree``, commit 75aaae8, on the lane of
r26): the clock gates move to the middle of their registers before the
trees are built, the top's registers get no delay at their root, and the
leaf delays put what all leaves of a gate need ahead of the gate once and
split a branch net's registers off onto a buffer of their own. The routed
repair, its two rounds and the finishing are those of r21's flow. Nothing
was signed off; the sign-off command ran its timing groups only (section
4).

1. Tree Stage
=============

Twenty-one of the top's 27 clock gates moved, by 20.1 to 135.8 um (the
ingest's two gates by 133.8 and 135.8 um, eight decoder gates by 51 to 95
um). Built so, the top's registers arrived 100 to 200 ps before the lanes,
and the leaf delays brought them up with 573 delay buffers (129 ahead of
27 clock gates, 444 ahead of 146 leaves, two branch nets' registers split
off); a first try that delayed leaf by leaf took 2,355.

========================================  ==========  ==========
Figure at SS, the flow's own estimate     r28         r29
========================================  ==========  ==========
top's registers after the build           487.8 to    320.9 to
                                          669.2 ps    525.2 ps
top's registers after the tree stage      551.0 to    470.9 to
                                          686.2 ps    531.8 ps
lanes (clock pin plus lane insertion)     576.5 ps    525.6 ps
top's registers after global routing      551.5 to    486.8 to
                                          716.0 ps    549.5 ps
worst setup slack after global routing    -163.1 ps   -52.0 ps
========================================  ==========  ==========

2. Routed Repair
================

The sessions ran as in r21. The first round's clock repair read the top's
registers at a mean of 471.1 ps against the lanes' 512.5 ps on the
extracted wires and added 361 delay buffers; the second round's read 503.6
against 508.0 ps and added 26, and moved seven late leaves up their
chains. The last setup session left +4.6 ps (its margin is 10 ps), on
the AXI4-Stream input paths.

The three hold sessions at FF of the second round each stopped at -4.8 ps
on one endpoint, the scan input of ``u_bank_pair_7.vec_data[25]``, fed
by ``u_csr.lane_hit``: the resizer tried 8 and 18 buffers on it, kept
none, and reported that it could not repair all hold checks within the
margin. Run r30 adds sessions that buffer such a pin alone
(``flow/pin_hold.tcl``).

3. Flat Checks
==============

``scripts/flat_check.sh clocks`` and ``timing`` (commit 7a217f3) on the
finished top with the lane of r26 gave the figures below
(``runs/excerpts/r29_flat_clocks.txt`` and ``r29_flat_timing.txt``).

==============================  ==========  ==========
Figure, across both levels      r21         r29
==============================  ==========  ==========
core_clk insertion, SS / FF     621.0 /     582.3 /
                                379.5 ps    352.2 ps
core_clk spread, SS / FF        104.9 /     114.7 /
                                72.8 ps     67.7 ps
scan_clk spread in shift,       104.9 /     114.7 /
SS / FF                         72.8 ps     67.7 ps
pin_clk spread in freerun,      42.7 /      37.2 /
SS / FF                         27.1 ps     23.6 ps
apb_clk spread, SS / FF         14.0 /      2.9 /
                                6.1 ps      3.2 ps
setup, lockstep SS              -60.1 ps    -39.9 ps
setup, freerun SS               -2.8 ps     -24.5 ps
hold, lockstep and freerun FF   +4.5 ps     +3.4 ps
hold, shift FF                  +4.5 ps     -22.0 ps
==============================  ==========  ==========

The insertion limit of 600 ps is met at every corner for the first time,
with 17.7 ps to spare at SS. The spread at SS misses 100 ps by 14.7 ps,
and its ends are an SRAM clock pin and a CSR register: the bank SRAMs
(428.8 to 485.6 ps) and the fail-log SRAM (438.0 ps) are clocked at their
read gate's input or near the root, and the clock repair's delays ahead
of the read gates moved the gates' registers later while the SRAMs stayed.
Run r31 adds a session that
delays each SRAM clock pin to 40 ps before the lanes' mean register
arrival (``flow/sram_clock.tcl``).

Flat setup at SS misses on paths from the top into the lanes and on the
AXI4-Stream inputs. The worst, -39.9 ps, is still ``lane_rst`` from
``u_stall_ctrl.lane_reset_hold`` into lane 0's fail registers (r21: -60.1
ps). The last repair buffer ahead of lane 0 drives it with 29.4 ps of slew
(r21: 305 ps at the pin), but the broadcast takes 343 ps from the
register's output to lane 0's pin through ten repair buffers, and the lane
404 ps from its pin to the fail register, against a setup check that the
lane's timing view holds as one value at the pin. The top's sign-off
reading of the same path is +1.66 ps. The lane's views are written with
the clocks alone (``constraints/dvse_lane.views.sdc``), without the 5%
early and late derates that the lane's own constraints and the flat check
apply, and those derates on the lane's 403 ps of data path and 248 ps of
clock make some 31 ps of the 41.6 ps between the two readings. Then come
``cfg_wdata`` into lane 0's CSR (-24.5 ps), ``s_axis_tdata`` into the ingest's beat
counters (-21.4 ps), ``datapath_reset`` into lane 0 (-16.4 ps) and
``row_push`` into a lane 0 row gate (-13.0 ps). Flat hold in shift at FF
misses inside five lanes, between the two legs of the lane's clock mux
(``u_leg_1_enable`` to ``u_leg_0_sync``, -22.0 ps in lane 4): in shift
both legs run on scan_clk, through the top's core and pin trunks, whose
arrivals at a lane's two clock pins now differ more than in r21.

4. Sign-off Timing
==================

``signoff run signoff/dvse_top.toml --only slack,electrical,clocks,corners``
in a folder of its own (``runs/excerpts/r29_top_signoff_timing.txt``)
read:

* setup -17.4 ps at SS in lockstep and freerun on two endpoints,
  ``s_axis_tdata[57]`` into ``beat_count_one`` and ``beat_count_zero``,
  and hold met at every corner (+3.4 ps at FF, +7.6 ps at TT). The
  failing path carries eight hold buffers (145 ps at SS) between the port
  and its first gate. The last setup session had read +4.6 ps on it, and
  its hold at FF through the first of those buffers rose from +21.0 ps on
  the session's estimate to +37.5 ps after the detailed routing, so the
  routing made the buffered nets slower than their global-route estimates
  at both corners;
* clock slew 81.8 ps at TT against 60 ps on five CSR registers, in every
  mode: the clock repair's split of their leaf left three of them on a
  leaf buffer 83 um away;
* every electrical limit met, the lanes' 80 ps input transition included.
  The branch's pending list still held r19's rows, so electrical failed
  its pending item ("nothing fails under the pending row"), which main's
  list no longer has.

A third repair round on the second's routed wires answers both misses
(commits 948ee49 and f2f124b): a survey of the hold buffers at FF, a trim
at SS that takes off the hold buffers at the head of setup-short paths
that the survey shows beyond the hold margin, leaf copies for the clock
pins over the split limit, pin-hold sessions, and a last routing. On
r29's routed database, run session by session, the trim took 14 hold
buffers off the AXI4-Stream paths (140.8 ps at FF over several ports'
runs, each within its own survey) and read ``beat_count_one`` from
-17.45 to +11.00 ps and ``beat_count_zero`` at +12.28 ps on its estimate;
a first version that charged every buffer of a path ran out of allowance
on the buffers after the ports merge and reached -9.53 ps. The slew
session put the five pins on two leaf copies.

The pictures of r29 (routed without fill, the core_clk, pin_clk and
scan_clk trees, and the global-route congestion map) are in ``doc/images``
(``dvse_top_r29_*.png``, ``scripts/layout_pictures.sh --run r29``).
