=====================================================
r08  Top routed and its first whole sign-off run
=====================================================

The top was taken from its placement of r03 (with the CSR fix) through the
clock tree, setup repair, global and detailed routing, fill and GDS, with the
routed lane of r05 as its macro. The sign-off command then ran every check, in
a copy of the repository on commit aa0413d. In that copy, 29 nets of the top
database whose names equalled a clock balance buffer's name were renamed by a
one-off OpenROAD script before the run (the lane's r06 shows what the clash
does). The flow now names them apart when it inserts them, so a rebuilt top
needs no such step.

Clock tree. The test clock mux at the core_clk root drives 48 fF (117 ps at
SS), the trunk to the eight lanes, 500 um apart, adds 150 to 240 ps with 90 to
140 ps between lanes, and the lane's own tree adds about 352 ps. The back-end
report gave about 743 ps of worst core_clk insertion against the 600 ps limit
and 234 ps of spread against 100 ps. Hold repair after the tree added 11,359
buffers; hold repair at global routing was stopped after 28 minutes, with
8,645 more buffers and -30,745 ps of TNS left, to leave time for detailed
routing. The top was routed without it: 33,641 cells at 54%, no global-route
overflow, no detailed-route violation.

The verdict per check is listed below.

================  =======  ====================================================
Check             Result   Figure or cause
================  =======  ====================================================
lock, design      pass
bench, coverage   pass
mutants           pass
size              pass
equiv, rtl        pass
structure         pass
gatesim           pass
placement, grid   pass
lvs               pass
power             pass
parasitics        pass
routing           pass     no marker, no open or short
ir                pass     1.76% (limit 2%) at 128 mW of workload power
corners           pass
sdc, constrained  pass
exceptions        pass
slack             open     setup lockstep SS -372 ps on 29 endpoints
                           (``clock_select`` into each lane mux's falling-edge
                           synchronizer, timed as a half-cycle path); hold SS
                           -99.5 ps on 482 endpoints (hold repair cut short)
clocks            open     port-register spread 67.6 ps against 44.4 ps;
                           clock slew 328 ps against 60 ps at the sel_clk
                           mux's leg-0 enable flop
electrical        open     slew over the limit on up to 124 pins, worst 556 ps
                           against 320 ps at the apb test clock mux
crossings         open     16 crossings from ``lane_rst`` into the lanes have
                           no entry since ``lane_rst`` is asserted from the
                           stall controller's reset synchronizer
macros            open     the lane LEF given to the run differs in its
                           obstructions from the one used for routing
drc               open     2 markers of M4.S.2 at (353.3, 129.7)
================  =======  ====================================================

The next work follows from the causes: a strong buffer after the test clock
mux and a balanced trunk to the lanes, hold repair after global routing with
time to finish, the top constraints on ``clock_select`` and ``clock_force``
into the lane muxes, a crossing entry for the asynchronously asserted
``lane_rst``, and one set of lane views for both routing and sign-off.
