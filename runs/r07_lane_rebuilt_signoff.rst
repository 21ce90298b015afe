=====================================================
r07  Lane rebuilt by make and its second sign-off run
=====================================================

The lane was rebuilt from synthesis to GDS by ``make lane-final`` with the
balance buffers and their nets named apart and the freerun bound on
``lane_rst`` set to one period of its launching clock (commit aa0413d). The
sign-off command then ran every check on it, in a copy of the repository.

Every check that the name clash had stopped now passes: equivalence, the RTL
comparison, structure, crossings, parasitics, power, IR drop and the gate
simulation of the final netlist. Their pending rows were removed. The checks
that stay open are listed below.

==========  ==========================================================
Check       Figure and cause
==========  ==========================================================
slack       setup lockstep SS -32.1 ps on 23 endpoints, from
            ``lane_rst`` to the fail counters (the stall broadcast's
            fan-out in the new placement); hold lockstep FF -10.9 ps on
            32 endpoints, lane register read data to ``cfg_rdata``;
            hold freerun FF -1.0 ps on 2 endpoints
clocks      the two leg-0 enable flops of the mux hang on the core_clk
            port net with no tree between, in every mode
record      runs/signoff.csv holds no row yet
==========  ==========================================================

The run's main figures are given below.

==============================  ============
Figure                          Value
==============================  ============
Cell area                       2,929 um2
Utilization (final)             64.2%
Wire length                     97,549 um
Power (workload, TT)            6.52 mW
IR drop                         0.26% (limit 1%)
Clock latency                   375 ps
Port-register skew              14.7 ps
Clock slew                      35.6 ps
DRC, LVS                        clean
==============================  ============

The freerun setup miss of r06 is gone. The lockstep setup miss is new and
comes from the re-placement: the same stall-broadcast fan-out that r02 closed
at placement lost its margin after the clock tree and routing, so it must be
closed with margin at placement or repaired after the tree. The hold misses
are on register read data returned to the core side, which the hold repair
after routing has not reached yet.
