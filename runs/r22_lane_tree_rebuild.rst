=====================================================================
r22  Lane rebuilt from its clock tree with the stall gate at the mux
=====================================================================

Run r20's tree-stage study found the lane's deepest clock branch behind
the stall gate, which the tree builder had put three buffers down the
gates' own tree, and every other lane_clk branch padded to that depth. This
run rebuilds the lane from its placement (r09's, unchanged) with the
study's recommended change, on branch ``lanetree`` (commit 15911be, views
of commit 9ab9822), in a separate checkout and build folder so that the
top's run r21 kept r09's lane:

* The stall gate comes off its net while the trees are built and goes back
  on the lane mux's output, beside the trees' roots, through one shared
  BUFx16f root buffer placed halfway along the trunk. Its registers are
  then balanced against the other lane_clk registers (``flow/cts.tcl``,
  ``balance_gate`` in ``flow/backend_common.tcl``).
* The stall gate is an ICGx4, and the synthesized ICGx1 gates become ICGx2,
  since the gates drive long wires to their trees' roots.
* The routed repair removes the route guides that each session copies, as
  the top's sessions do, and reads the constraints on the extracted wires.

1. Clock Tree
=============

The tree stage printed ``Balance u_stall_gate.u_gate: 0 delay buffers, gap
slow -10.2 fast -6.6`` and ``Balance core_clk against lane_clk: 2 delay
buffers``. The routed lane's insertion, from its core_clk pin to the mean
register arrival as written with its timing views, is listed below.

===========================  ==========  ==========
Lane insertion               r09         r22
===========================  ==========  ==========
SS                           301.9 ps    246.4 ps
FF                           176.0 ps    146.1 ps
===========================  ==========  ==========

Sign-off read the lane_clk registers' mean arrival at 245.3 ps at SS
(r09: 312 ps as the clock latency), and 6.43 mW of power at the workload
(r09: 6.52 mW), 2.45 mW of it in the clock.

2. Routed Repair
================

The first session removed 216,623 copied guides and later sessions about
5,200 each. The sessions read:

=======  ====================  ==================  ==========================
Session  Mode, corner          Before repair       Changes
=======  ====================  ==================  ==========================
1        lockstep SS           setup -22.61 ps     6 resized, setup +14.5 ps
2        lockstep FF           hold +0.37 ps       167 hold buffers
3        freerun FF            hold +5.90 ps       2 hold buffers
4        detailed routing      -                   0 violations
=======  ====================  ==================  ==========================

The lane's detailed-routing log of the tree stage's routing was later
overwritten by a stopped run in the same folder; the database and its stamp
were kept.

3. Sign-off
===========

``signoff run signoff/dvse_lane.toml`` (output in its own folder, not
recorded) passed every check but slack:

::

   FAIL  slack        64 of 66 items passed
           fail setup/lockstep/SS: -0.015566 ns, lane_rst to u_fail_counters.g_pin[19].count[0]$_SDFFE_PP0P_/D; 8 of 9538 endpoints miss
           fail setup/freerun/SS: -0.002783 ns, rec_ready to u_fail_record.read_select[2]$_SDFFE_PP0P_/D; 5 of 9538 endpoints miss

The ``lane_rst`` path carries a hold buffer that session 2 put at the
input (43 ps at SS), ahead of an input buffer and a BUFx10 that drives 86
fail-counter registers over the whole lane (163 ps of wire to the last).
No session after the hold sessions repaired setup, which r23 adds.
