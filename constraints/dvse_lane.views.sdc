# ==============================================================================
# dvse_lane.views.sdc    Lane clocks for writing its timing views
# ==============================================================================

# Both clocks pass the lane mux here, so one set of views serves every mode
# and holds arcs from both clock pins. Each top mode disables the arcs of the
# leg that it closes.
create_clock -name core_clk -period 888.9  [get_ports core_clk]
create_clock -name pin_clk  -period 1250.0 [get_ports pin_clk]
