=====================================================
r04  Lane timing views and the deselected clock leg
=====================================================

The lane's timing views carry arcs from both clock pins, because one view
serves every mode. At the top each functional mode must remove the arcs of the
closed mux leg. Three forms were tried with ``signoff run --early`` on the top,
with the lane views written from a lane synthesis at SS, TT and FF.

The outcome of each form is listed below.

======================================================  ===================================
Form                                                    Result
======================================================  ===================================
``set_disable_timing -from pin_clk -to pin_drive``      accepted: lock, sdc, constrained and
on ``[get_lib_cells */dvse_lane]``, one line a pin      exceptions pass; the tool notes the
                                                        disabled arcs as untimed
the same on ``[get_cells u_lane_*]`` with a bus name    refused by OpenROAD
                                                        (``invalid command name NULL``)
an exception ``-through`` a lane input pin              matched no path, since the check
                                                        ends at that pin
``set_false_path -hold -to`` the lane pins              flagged as a false path inside one
                                                        clock, replaced by the core_clk and
                                                        pin_clk pair bound
======================================================  ===================================

The first form is used. Each functional mode disables the arcs of the closed
leg for ``pin_drive``, ``pin_drive_en``, ``pin_valid``, ``pin_in``,
``lane_run`` and ``lane_rst`` (pin_clk in lockstep, core_clk in freerun), each
line with its reason in the SDC. The pin_clk arcs of ``clock_select``,
``clock_force``, the resets and ``clock_select_done`` stay, because they belong
to the leg-1 synchronizer and clear, and fall under the core_clk and pin_clk
pair bound.

A second finding came from the same runs. Views written with the lockstep SDC
had no arcs at all on the pins timed against ``lane_clk``, since that clock is
generated on an inner pin. The views are now written from a view SDC that
defines only the port clocks (``constraints/dvse_lane.views.sdc``).
