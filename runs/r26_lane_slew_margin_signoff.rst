=====================================================================
r26  Lane on the new tree signed off
=====================================================================

Run r25 left 19 lane pins at up to 328.6 ps of slew against 320 at SS.
This run makes the setup session after the hold sessions repair slew and
capacitance with the 15% margin that the top's sessions use (branch
``lanetree``, commit eeb6f1c, views of commit 7a217f3). The session keys
kept r25's sessions 1 to 3.

=======  ==============================  ==================  ==========================
Session  Mode, corner and repairs        Before repair       Changes
=======  ==============================  ==================  ==========================
4        lockstep SS, design with        setup -4.39 ps,     18 buffers in 9 nets and
         margin, setup                   10 slews            1 resized for slew, 3
                                                             resized for setup
5        freerun SS, setup               setup +11.26 ps     none
6        detailed routing                -                   26 minutes
=======  ==============================  ==================  ==========================

``signoff run signoff/dvse_lane.toml`` in an output folder of its own (not
recorded) gave ``SIGNOFF PASS dvse_lane: 30 passed``. The figures against
r09, the lane that main still builds, are listed below.

=============================  ==========  ==========
Figure                         r09         r26
=============================  ==========  ==========
setup, worst mode at SS        +1.5 ps     +10.8 ps
hold, worst mode and corner    +4.7 ps     +4.4 ps
lane insertion, SS / FF        301.9 /     247.8 /
                               176.0 ps    146.9 ps
placed cells                   16,453      16,381
static IR drop                 0.26%       0.24%
power at the workload          6.52 mW     6.44 mW
=============================  ==========  ==========

The lane's timing views carry an 80 ps transition limit on every data
input (commit f3fcfee). The top has not yet been rebuilt on this lane; a
rebuild was started in the branch's checkout after this run and is not
recorded here. Until the top closes on it, main keeps r09's lane.
