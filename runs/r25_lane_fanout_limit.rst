=====================================================================
r25  Lane rebuilt from placement with a fanout limit
=====================================================================

Run r23 left one setup miss in the lane of branch ``lanetree``:
``lane_rst`` at SS, -7.6 ps, behind one BUFx10 that drove 86 fail-counter
registers spread over the lane. This run rebuilds that lane from its
placement with a fanout limit of 32 for the placement's design repair
(commit 8e177bc), and writes an 80 ps transition limit on every data input
of its timing views (commit f3fcfee, for the top's next rebuild). The
views of this run are those of commit 858f201.

The placement's repair found 77 nets over the limit and inserted 111
buffers in them. The routed repair then read:

=======  ====================  ==================  ==========================
Session  Mode, corner          Before repair       Changes
=======  ====================  ==================  ==========================
1        lockstep SS           setup +3.93 ps      4 resized, setup +11.4 ps
         (r22: -22.61 ps)
2        lockstep FF           hold +0.19 ps       158 new or resized cells
3        freerun FF            hold +5.96 ps       3 new or resized cells
4        lockstep SS, setup    setup -4.39 ps      3 new or resized cells
5        freerun SS, setup     setup +11.26 ps     none
6        detailed routing      -                   24 minutes
=======  ====================  ==================  ==========================

``signoff run signoff/dvse_lane.toml`` (own output folder, not recorded)
passed slack for the first time on the new tree, setup +9.5 ps at SS and
hold +4.0 ps, with DRC, LVS, IR drop (0.24%) and the rest, and failed one
check:

::

   FAIL  electrical   16 of 19 items passed
           fail slew/lockstep/SS: 19 pins over; worst _18605_/A1 0.3286 ns (at most 0.32), _18595_/A1 0.3284 ns (at most 0.32)
   SIGNOFF FAIL dvse_lane (not signed off): 29 passed; failed: electrical

The lane's first session repairs design rules without a margin, and the
setup session after the hold sessions repairs none. The next run (commit
eeb6f1c) makes that session repair slew and capacitance with the 15% margin
that the top's sessions use, which keeps sessions 1 to 3.

The lane_clk registers' mean arrival at SS is 246.5 ps (r09: 312 ps), its
power at the workload 6.44 mW, and it places 16,363 cells (r22: 16,243).
