# ==============================================================================
# dvse_top.toml    Sign-off of the top level
# ==============================================================================

include  = "signoff/dvse_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/dvse_top/1_synth.v"
odb   = "build/dvse_top/final.odb"
gds   = "build/dvse_top/final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed views equal those that make handoff writes from this layout.
[[rebuilt]]
committed = "views/dvse_top/dvse_top.lef"
built     = "build/handoff/dvse_top/dvse_top.lef"

[[rebuilt]]
committed = "views/dvse_top/dvse_top_*.lib"
built     = "build/handoff/dvse_top/dvse_top_*.lib"

[[rebuilt]]
committed = "views/dvse_top/dvse_top.*.sdc"
built     = "build/handoff/dvse_top/dvse_top.*.sdc"

[[rebuilt]]
committed = "views/dvse_top/dvse_top.scan"
built     = "build/handoff/dvse_top/dvse_top.scan"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dvse_lane"
lef  = "build/dvse_lane/final_views/dvse_lane.lef"
gds  = "build/dvse_lane/final.gds"
lib  = { slow = "build/dvse_lane/final_views/dvse_lane_slow.lib", typical = "build/dvse_lane/final_views/dvse_lane_typical.lib", fast = "build/dvse_lane/final_views/dvse_lane_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "lockstep"
sdc  = ["constraints/dvse_top.lockstep.sdc"]

[[mode]]
name = "freerun"
sdc  = ["constraints/dvse_top.freerun.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dvse_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
[[timing.port]]
name       = ["irq"]
modes      = ["lockstep", "freerun"]
output_pct = [0, 50]

[[timing.port]]
name       = ["pin_valid*"]
modes      = ["lockstep", "freerun"]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "s_axis_tuser[1]", "s_axis_tuser[2]", "s_axis_tuser[3]",
          "s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "APB addresses are word aligned and the upper tuser bits are reserved, so the block ignores them"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme   = "synchroniser"
from     = ["clock_select", "u_sel_clock_mux.u_leg_0_enable", "u_sel_clock_mux.u_leg_1_enable"]
to       = ["u_sel_clock_mux.u_leg_0_sync", "u_sel_clock_mux.u_leg_1_sync"]
gated_by = ["clock_select", "clock_force"]
reason   = "each leg of the top's lane mux takes the select and the other leg's enable through two flops on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_*.clock_select_done", "u_sel_clock_mux.u_leg_1_enable"]
to     = ["u_csr.u_done_sync.stage*"]
reason = "the nine select_done flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pin_rst_n", "apb_rst_n", "clock_force"]
to     = ["u_reset_ctrl.*", "u_stall_ctrl.u_sel_reset_sync.*", "u_sel_clock_mux.u_leg_1_sync", "u_sel_clock_mux.u_leg_1_enable"]
reason = "reset synchronizers in each domain, and the asynchronous clear of the top mux's leg 1 by the raw resets and clock_force"

[[crossing]]
scheme = "synchroniser"
from   = ["request_toggle", "acknowledge_toggle", "irq_core", "u_reset_ctrl.u_crossing_core_sync.u_second"]
to     = ["u_csr.u_request_sync.stage*", "u_apb_slave.u_core_sync.stage*"]
reason = "APB handshake toggles, the interrupt and the core-ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["request_address", "request_write", "request_wdata", "response_rdata", "response_error"]
reason = "the APB request fields and the response are held across the toggle handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stall_ctrl.*", "halt", "halted", "lane_run"]
to     = ["u_stall_ctrl.u_push_sync.stage*", "u_stall_ctrl.u_pop_sync.stage*", "u_stall_ctrl.u_halt_sync.stage*",
          "u_csr.u_stall_sync.stage*", "u_reset_ctrl.u_lane_reset_sync.stage*"]
modes  = ["freerun"]
reason = "the push and pop counts in Gray code, and halt, run, halted and lane_rst as levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pin_rst_n", "clock_select", "clock_force"]
to     = ["u_lane_*.core_rst_n", "u_lane_*.pin_rst_n", "u_lane_*.clock_select", "u_lane_*.clock_force"]
reason = "each lane synchronizes its mux controls into both legs and takes the raw resets as the leg-1 clear, which the lane's own crossing check covers"

[[crossing]]
scheme = "other"
from   = ["lane_run", "u_stall_ctrl.lane_reset_hold", "u_stall_ctrl.u_sel_reset_sync.u_second"]
to     = ["u_lane_*.lane_run", "u_lane_*.lane_rst"]
reason = "the lanes take the stall broadcast, lane_rst included, on the mux leg that sel_clk also takes, and each mode's constraints disable the view's arcs from the other leg"

[[crossing]]
scheme = "other"
from   = ["u_stall_ctrl.*", "clock_select"]
to     = ["lane_run", "u_stall_ctrl.pop_count_sel", "u_bank_ctrl.read_count", "u_bank_ctrl.read_row",
          "u_bank_ctrl.test_pending", "read_enable", "row_ready", "rows_held", "test_done", "block_idle"]
modes  = ["freerun"]
reason = "the direct count paths serve lockstep only: the push count and clock_select into the run decision and the pop count on sel_clk, and that pop count into bank control's read, fill and idle registers; in freerun clock_select, which changes only while the stall controller is halted, steers both counts to their synchronizers"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/stall_late_lane3.patch"
command = "scripts/run_mux_sim.sh"
says    = "lane_clk edges, lane"

[[fault]]
patch = "tests/faults/pop_count_misses_pop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_late_answer.patch"
fails = "bench"

# The sign-off command does not copy its own run folders into a fault's copy,
# so the flat check reads the flow's netlists and extracted parasitics, which
# are the same files. Only the fast corner of lockstep passes on them today,
# and the fault is judged there.
[[fault]]
name    = "clock_sink_dropped"
build   = "python3 tests/faults/drop_clock_sink.py build/dvse_lane/final.spef"
command = "scripts/flat_check.sh clocks --top-netlist build/dvse_top/final.v --top-spef build/dvse_top/final.spef --lane-netlist build/dvse_lane/final.v --lane-spef build/dvse_lane/final.spef --modes lockstep --corners fast --jobs 1"
says    = "missing loads:"
needs   = ["build/dvse_top/final.v", "build/dvse_top/final.spef", "build/dvse_lane/final.v", "build/dvse_lane/final.spef"]
