=====================================================================
r21  Top second repair round on r19's routed wires
=====================================================================

Run r19 rebalanced the top's clock on the routed level and failed sign-off
on three items: setup -15.9 ps at SS on five AXI4-Stream input paths, hold
-4.3 ps at FF on one stall controller path, and slew on two pins. Its last
setup session had read those input paths as met with 10 ps, so the misses
came from the hold buffers and the detailed routing that followed it. This
run adds a second round to the top's session list (commit b5f22f9), which
repairs on the first round's routed wires, so that only the few nets it
changes are routed again. The round leaves the clock alone, because r19's
clock repair in that position stopped on a removed object. The lane, the
floorplan and sessions 01 to 09 are r19's, and their keys kept their
databases.

1. Sessions
===========

Each session's worst slack before its repair, and what it changed, are
listed below (``build/dvse_top/logs/6_eco_NN_*.log``).

=======  =====================================  ==================  ============================================
Session  Mode, corner and repairs               Before repair       Changes
=======  =====================================  ==================  ============================================
10       lockstep SS, design with margin,       setup -15.94 ps,    6 buffers and 4 resized for slew, 128
         setup                                  7 endpoints         resized for setup, setup +10.2 ps
11       lockstep FF, hold 15 ps                hold -4.42 ps,      38 hold buffers
                                                229 endpoints
                                                under 15 ps
12       lockstep TT, hold 15 ps                hold +19.23 ps      none
13       freerun FF, hold 15 ps                 hold +13.91 ps      4 hold buffers
14       shift SS, hold 15 ps                   hold +20.95 ps      none
15       shift FF, hold 15 ps                   hold +11.08 ps      5 hold buffers
16       lockstep SS, design with margin,       setup +9.15 ps,     3 resized, 2 pins swapped, setup +11.2 ps
         setup                                  12 slews
17       detailed routing of the whole top      0 violations        48.5 minutes at 8 threads
=======  =====================================  ==================  ============================================

Session 10's reading before repair equals r19's sign-off (-15.94 against
-15.9 ps, and the same 36.9 ps of total negative slack), which confirms the
correlation measured in r19. The round added 47 hold buffers against the
first round's 1,115 new or resized cells in its hold sessions.

2. Sign-off
===========

The sign-off command ran every check on the finished top with
``--record`` in an output folder of its own (``signoff run
signoff/dvse_top.toml --record --out OUT``). A first whole run, started
before the hand-off views of two modes at FF had been written, read slack
and electrical as passing but failed both because the pending rows of r19
no longer had anything to hold ("nothing fails under the pending row
dvse_top:slack: remove the row"). It was stopped once those rows were
removed and the two views committed (commit b07f4cf), and the second run
gave:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        84 of 84 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS dvse_top: 31 passed; not applicable: frozen, antenna, record

The worst slacks of the sign-off reports are listed below with r15's.

=========================  ==========  ==========
Figure                     r15         r21
=========================  ==========  ==========
setup, lockstep SS         +5.9 ps     +9.3 ps
hold, lockstep FF          +3.3 ps     +6.4 ps
hold, lockstep TT          +14.0 ps    +14.7 ps
hold, shift FF             +3.2 ps     +6.4 ps
placed cells               32,180      31,579
cell area                  4,297 um2   4,252.6 um2
static IR drop             0.98%       0.97%
power at the workload      180.7 mW    180.7 mW
=========================  ==========  ==========

The repair kept 10 ps of setup and 15 ps of hold. Sign-off read setup 0.7
ps under the last session's reading and hold at FF 8.6 ps under it, which
is what the last detailed routing took. ``--record`` wrote r21's figures to
``runs/signoff.csv``. r21 is the top's signed-off layout from this run on,
and its hand-off views are the ones in ``views/dvse_top``. The command's
summary is in ``runs/excerpts/r21_top_signoff.txt``.

3. Flat Checks
==============

``scripts/flat_check.sh clocks`` and ``timing`` read the finished top
(``build/dvse_top/final.v`` and ``final.spef``) with the lane of r09, three
sessions at a time. The first reading, with the scripts of commit b07f4cf,
gave r19's clock figures within 0.3 ps and flat setup met in every mode,
but missed hold at FF on two paths: -1.9 ps in lockstep and freerun (lane
0's ``cfg_rdata[13]`` into ``u_csr.lane_rdata_sample[13]``) and -8.6 ps in
shift (``scan_in[11]`` into lane 2's CSR read data).

Both paths cross a lane boundary, and on both the flat reading had only
the driver's side of the wire: the lane's output buffer drove 0.3 fF, where
the top's own reading of the same net (the lane's timing view on the top's
extraction) has 17.16 fF, 46.75 ps of slew at the lane pin and 17.43 ps of
wire delay. OpenSTA stitches a lane's part of a boundary net, read with
``read_spef -path``, onto the network that the top's part opened, but the
check read the top SPEF last, which cleared those parts again on all 2,982
boundary nets. Commit e01bee6 reads the top SPEF first, fails the check's
partial item on any net that lacks a side, and adds a self-test case with
one boundary net's lane part removed (it fails that item, as it must).
Read so, the two paths carry the whole wire:

==========================================  ===========  ===========  ===========
Path at FF, figure                          Split wire   Whole wire   Top reading
==========================================  ===========  ===========  ===========
``cfg_rdata[13]``, hold slack               -1.91 ps     +47.55 ps    +49.14 ps
``cfg_rdata[13]``, capacitance at driver    0.32 fF      17.15 fF     17.16 fF
``cfg_rdata[13]``, wire delay to the AND    0.00 ps      21.37 ps     17.43 ps
``scan_in[11]``, hold slack                 -8.63 ps     +140.99 ps   +100.73 ps
                                                                      (at the
                                                                      lane pin)
==========================================  ===========  ===========  ===========

The flat figures of r21 with the whole wires are listed below
(``runs/excerpts/r21_flat_clocks.txt`` and ``r21_flat_timing.txt``).

==============================  ==========  ==========  ==============
Figure, across both levels      r15         r19         r21
==============================  ==========  ==========  ==============
core_clk insertion, SS          641.3 ps    620.7 ps    621.0 ps
core_clk spread, SS / FF        121.3 /     104.8 /     104.9 /
                                75.8 ps     63.1 ps     72.8 ps
scan_clk spread in shift, SS    368.6 ps    104.8 ps    104.9 ps
pin_clk spread in freerun,      63.9 /      55.2 /      42.7 /
SS / FF                         34.1 ps     33.1 ps     27.1 ps
apb_clk spread, SS / FF         14.4 /      13.7 /      14.0 /
                                6.2 ps      6.0 ps      6.1 ps
setup, lockstep SS              -9.5 ps     -23.5 ps    -60.1 ps
setup, freerun SS               -           -           -2.8 ps
hold, every mode at FF          -2.2 ps     -3.1 ps     +4.5 ps
hold in shift, FF               -13.8 ps    -7.0 ps     +4.5 ps
==============================  ==========  ==========  ==============

The r15 and r19 timing figures came from the split reading, so they are
not comparable with r21's. With the whole wires, the SS spread and
insertion still come from the top's own decoder registers and do not move,
while the lanes' registers read some 6 ps later (lane_clk 529.1 to 568.8 ps
at SS).

The new setup miss is real. ``u_stall_ctrl.lane_reset_hold`` drives the
lanes' ``lane_rst`` through two placement buffers, the second of which
(``place5656``, BUFx12f) carries 56.7 fF to lanes 0 to 3 and reaches
their pins with 305 ps of slew at SS (101 ps of wire). Inside lane 0 the
net then passes a hold buffer, which at that slew takes 185 ps with its
input wire, and the lane's reset decode drives 86 fail-counter registers
from one BUFx10. The top's reading passes the same path with +31.0 ps,
because the lane's timing view holds the setup check at ``lane_rst`` as
one value, taken with the lane's own input drive, so the slew that the top
delivers does not reach it. The cause is on both sides of the boundary:
the top's broadcast of ``lane_rst`` needs a buffer near each lane, and the
lane's view or its input budget needs a transition limit at its inputs so
that the top's repair sees it. The freerun miss (-2.8 ps, ``s_axis_tdata``
into the ingest's beat counters) is the AXI4-Stream input budget counted
from a lane register, which with the whole wires is 9.2 ps later than the
top's reference register.

4. Hold Buffers
===============

``scripts/hold_buffers.sh --signoff OUT --sessions build/dvse_top`` counted
the hold buffers of r21's sign-off layout by class, with the power of each
class at TT from r21's own sign-off workload activity (the item that failed
on r19 for want of it):

==============  ==========  ==========  ===========  ================
Class           r19         r21         r21 power    Share of the
                                                     top's own cells
==============  ==========  ==========  ===========  ================
SRAM data       995         995         94.8 uW      1.41%
lane boundary   0           0           0.0 uW       0.00%
shift           5,471       5,694       97.1 uW      1.45%
other           3,875       3,875       142.5 uW     2.12%
all             10,341      10,564      334.3 uW     4.98%
==============  ==========  ==========  ===========  ================

The hold buffers take 0.19% of the level's 180.7 mW. The second round
added 223 of them: session 11 reports 38 inserted buffers but added 214
cells (chains at 38 pins), and sessions 13 and 15 added 9. The script's
attribution to sessions was not used, because the build folder still holds
earlier runs' session databases under the same numbers, which its
``from_shift`` column (321) mixes in.

The pictures of r21 (routed without fill, and the core_clk, pin_clk and
scan_clk trees) are in ``doc/images`` (``dvse_top_r21_*.png``,
``scripts/layout_pictures.sh --run r21``). The global route is r15's, so
its congestion map stays ``dvse_top_r15_congestion.png``.
