======================================================
r10  Top routed with lane trunks, and its sign-off run
======================================================

The top was rebuilt from its floorplan with the routed lane's views (r09) by
``make top-final`` at commit 537c2c8, with two stages cut for the session's
time: the hold repair after global routing was stopped after 40 minutes
without its result, and the routed repair stage ran no sessions
(``HOLD_SESSIONS= ECO_SESSIONS=`` on the make command line). The sign-off
command then ran every check on it with ``--record``.

The run is not usable as a layout, because it is functionally wrong.
Equivalence, the RTL comparison and the gate simulation fail: the clock step
of the top had moved the clock buffer of SRAM ``u_bank_pair_7.u_bank_even``
off a trunk leaf onto the nearest buffer that drove any register pin, which
was a data buffer, so that SRAM took its clock from a data net. Power and IR
drop could not run, because they use the workload on the final netlist. The
search is fixed at commit 9250eba (clock nets under the SRAM's own root that
drive register clock pins), and the top must be rebuilt from its clock tree.

The other checks still show the effect of the session's changes against r08,
as listed below.

==============================  ==================  ==================
Figure                          r08                 r10
==============================  ==================  ==================
Setup, lockstep SS              -372 ps, 29 ends    -118 ps, 50 ends
Setup TNS, lockstep SS          -4.95 ns            -1.82 ns
Hold, lockstep SS               -99.5 ps, 482 ends  -65.5 ps, 123 ends
Hold, lockstep FF               -113.8 ps           -103.9 ps, 2,524 ends
Removal, clock_force to the     -9.0 ps (FF)        -49.7 ps (FF)
sel_clk reset synchronizer
Slew over the limit             124 pins, 556 ps    85 pins, 412 ps
DRC                             2 markers           clean
LVS, grid, parasitics, corners  pass                pass
Crossings                       16 unlisted         2 entries name
                                                    ``lane_rst``, which
                                                    no crossing is left
                                                    to match
Port-register spread, SS        67.6 ps             69.8 ps
Clock slew, TT                  328 ps              132.6 ps
Macros, levels                  open                pass
==============================  ==================  ==================

The setup miss of r08 on ``clock_select`` is gone with the bound on the mux
controls. The worst setup path now runs from the lanes' ``rec_valid`` into the
fail merger. Hold at FF is missed widely because the hold repair after global
routing and the routed repair did not run. The slew misses are on hold and
placement buffers of the scan and read-gate nets, which the routed repair's
design step is meant to fix. The crossing entries are corrected in
``signoff/dvse_top.toml`` after the run. The port registers that miss the
spread are the ingest skid registers behind their clock gate, which arrive
about 70 ps before the others at SS. The run wrote its figures to
runs/signoff.csv, but they are not kept, since the layout is wrong. The
summary lines of the run are in ``runs/excerpts/r10_top_signoff.txt``.

The rebuild from the clock tree with the fix was started and stopped at the
hold repair after global routing, which read -343 ps of hold at a CSR scan
input and was not converging. That stage is the next to examine.
