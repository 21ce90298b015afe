=====================================================================
r23  Lane setup repaired again after the hold sessions
=====================================================================

Run r22 missed setup at SS on two lane inputs behind the hold sessions'
buffers. This run appends a setup session at SS in lockstep and in freerun
to the lane's session list, ahead of its detailed routing (branch
``lanetree``, commit 7c27169, views of commit bb2acf5). The session keys
kept r22's first three sessions, so only the new ones and the routing ran.

=======  ====================  ==================  ==========================
Session  Mode, corner          Before repair       Changes
=======  ====================  ==================  ==========================
4        lockstep SS, setup    setup -5.34 ps      5 new or resized cells,
                                                   setup +10.2 ps
5        freerun SS, setup     setup +10.19 ps     none
6        detailed routing      -                   0 violations, 41 minutes
=======  ====================  ==================  ==========================

Session 4 read ``lane_rst`` 10 ps short of what sign-off had read on r22,
because the hold buffer's nets were estimated on their global routes. The
lane's insertion is r22's (246.7 ps at SS, 146.3 ps at FF).

``signoff run signoff/dvse_lane.toml`` (own output folder, not recorded)
passed every check but one item of slack:

::

   FAIL  slack        65 of 66 items passed
           fail setup/lockstep/SS: -0.007621 ns, lane_rst to u_fail_counters.g_pin[19].count[0]$_SDFFE_PP0P_/D; 1 of 9538 endpoints miss

The freerun miss is gone, and ``lane_rst`` improved from -15.6 to -7.6 ps.
The rest of that path does not yield to sizing: ``lane_rst`` passes the
hold buffer (43 ps), an input buffer and an AND gate to one BUFx10 that
drives 86 fail-counter registers spread over the lane, and the last of
them sits 170 ps of wire away. The cause is the fanout of the reset
broadcast inside the lane, which placement left on one buffer. It needs a
fanout limit on that net at placement, and with it a lane rebuild from
placement, before the lane can be signed off with the new tree. The top
keeps r09's lane (r20's sign-off) until then.
