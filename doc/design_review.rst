===========================
Dahlonega-VSE Design Review
===========================

1. Findings
===========

The architecture was reviewed before design work by reviewers who had no part
in it, and a second review of the same plan followed. Each reviewer worked
concrete cases through the plan and reported the faults that could be shown.
The findings of the first review (DR) and the second (SR) are listed below with
the fix now in Dahlonega-VSE Specification and the testbench run or project
script that covers each. A check that is not yet written or not yet run is
marked open.

=====  ======  ============================================  ============================================  ==============================
ID     Sev.    Failing case                                  Fix                                           Covered by
=====  ======  ============================================  ============================================  ==============================
DR-1   high    With the counts crossing two-flop             In lockstep the counts cross through a mux    workload, freerun_throughput,
               synchronizers in lockstep, a row's credit     selected by the mode on timed paths, and the  FIFO assertions in every run
               returns after nine cycles for eight FIFO      pop is counted when run is set. A credit is
               rows, giving 889 rows per 1,000 cycles (727   held 4 cycles from the read decision to the
               with three flops).                            next decision that reuses it. Freerun keeps
                                                             Gray synchronizers, 9.4 ns against 10 ns.
DR-2   high    LITERAL 1 then ALTERNATE 5 at 4:1: the next   One assembly register per slice, filled       workload, lockstep_rates
               literal would overwrite the second-last row   while earlier rows play, and a LITERAL
               still being played, so the decoder waits and  header taken during emission. Other shapes
               reaches 750 rows per 1,000 cycles.            at 4:1 stay below one row per cycle
                                                             (Dahlonega-VSE Specification, section 2.4).
DR-3   medium  A figure counted per lane cycle is 1,000      The figure counts rows at the pins per 1,000  workload, lockstep_rates
               even with stalls, and compression counted     core_clk cycles, and compression counts all
               without headers makes LITERAL 1 then REPEAT   stream bits.
               3 look like 4:1 (6 beats, 4 rows).
DR-4   high    At the end of a test lane_clk stops with its  FLUSH opcode, and a test ends with FLUSH 2    flush_end_of_test
               last rows inside the lane, which are driven   or more. The compare runs on lane_clk_free
               and compared only in the next test.           (SR-1), and the expect delay needs no extra
                                                             rows.
DR-5   medium  All lanes failing on each row wrap a          The log stops at 256 records and counts the   fail_log_burst
               circular log within about 260 cycles and      rest, software frees records with LOG_POP,
               overwrite the first fails before APB can      lanes count dropped records and the counters
               read them.                                    count all fails.
DR-6   high    With synchronous resets the stall gate        ``lane_rst`` from the stall controller opens  scripts/reset_xcheck,
               closes in reset. Lane registers see no edge,  the gates for 8 sel_clk cycles and releases   reset_mid_traffic
               lanes start at different read pointers and    all lanes on one edge. Software registers
               ``pin_drive_en`` is unknown.                  run on lane_clk_free.
DR-7   high    pin_clk stops high in freerun: a latch leg    Mux legs are an AND with a falling-edge       pin_clk_stop
               stays open, the leg-1 enable cannot clear,    enable flop cleared asynchronously by reset
               the mode change hangs and a lane read holds   and ``clock_force``. A lane access without
               PREADY low. In lockstep without pin_clk a     an answer in 256 core_clk cycles ends with
               stray leg-1 enable blocks core_clk.           PSLVERR.
DR-8   high    Switching to freerun while running, the nine  Mode-change sequence: halt, wait for run low  mode_switch,
               muxes take their first new edge up to a       for two sel_clk cycles, switch, wait for all  scripts/run_mux_sim.sh
               cycle apart, and one lane pops one row fewer  nine done signals, release run on one edge.
               and stays behind.
DR-9   high    ``core_rst_n`` alone in freerun clears the    Both halves of each crossing share one        reset_mid_traffic,
               push count but not the pop count, and eight   reset. ``s_axis_tready`` is low and APB       reset_in_transfer_cycles,
               stale rows play. A reset of one side of the   answers PSLVERR while the logic behind them   reset_minimum_length
               APB handshake loses or replays an access.     is in reset. Each reset lasts at least 20
                                                             ns.
DR-10  high    At 52% over top cells and SRAMs only, the     Utilization as OpenROAD reports it, lanes     scripts/check_floorplan.tcl
               die is about 432 x 216 um, leaving 7 um       and SRAMs counted: 514 x 257 um with a 45 um  and scripts/utilization.py on
               under the SRAM band and 12 um for the 16.72   south strip and a 45 um east end.             the top floorplan
               um wide fail-log SRAM.
DR-11  medium  The top's M8 and M9 supply mesh lies outside  The top grid ends at M7 with supply pins on   scripts/check_floorplan.tcl
               its M1 to M7 layers.                          M7 straps over the whole die.                 for the supply layers. Top IR
                                                                                                           drop within 2%: 0.97% in run
                                                                                                           r21.
DR-12  low     The clock chain with RVT cells gives about    LVT clock cells, 500 ps budget.               scripts/flat_check.sh clocks.
               530 ps of core_clk insertion against the 500                                                Open: 621.0 ps at SS across
               ps plan.                                                                                    both levels in run r21 (r15:
                                                                                                           641.3 ps).
SR-1   high    With literals only, lane_clk runs one cycle   Capture, expect delay and compare run on      compare_under_stalls
               in four. A delay line moving on lane_clk      lane_clk_free with a valid bit, and
               compares row 100 with the response to row     ``pin_valid`` marks each new row for the
               106, no delay setting fits, and the board     board.
               cannot see a stall.
SR-2   high    The reset plan cleared one half of the        The datapath reset (``core_rst_n`` or         reset_mid_traffic,
               crossings. ``pin_rst_n`` after 13 pushes and  ``pin_rst_n``) clears both sides of each      reset_in_transfer_cycles
               10 pops leaves 13 rows counted in an empty    crossing, with all lane write sides released
               FIFO, and an APB toggle left at 1 replays     from one synchronizer. The APB crossing
               the last access.                              reset clears both halves.
SR-3   high    After a lane access times out, the next       After a time-out, later accesses to that      pin_clk_stop
               access to that lane sees equal toggles, ends  lane end with PSLVERR without reaching it
               at once and returns stale data. A write       until the late acknowledge is discarded. The
               reported as failed may later take effect.     timed-out write is specified to take effect
                                                             later.
SR-4   high    pin_clk stops in freerun with run high. The   A mode change that does not complete within   pin_clk_stop
               mode change waits for ever for run to fall    256 core_clk cycles aborts to lockstep with
               on the stopped sel_clk, and forcing leg 0     the datapath held in reset, sets
               with run high lets the lanes open on          ``mode_abort`` and loads ``LOST_ROWS``.
               different edges.                              ``clock_force`` also holds the datapath
                                                             reset.
SR-5   high    ``pin_rst_n`` clears leg 1 in freerun, so     The stall controller's reset synchronizer     reset_mid_traffic in freerun,
               sel_clk and lane_clk stop for the whole       runs on sel_clk and cannot release before     reset_in_transfer_cycles,
               reset and no synchronous reset takes effect.  the muxes reopen. ``lane_rst`` asserts with   reset_minimum_length,
                                                             that synchronizer, so the first lane edge     scripts/reset_xcheck
                                                             after the muxes reopen is a reset edge. It
                                                             falls 8 sel_clk cycles after the release,
                                                             with the gates open, and the core side stays
                                                             in reset until it has fallen.
SR-6   medium  The history that REPEAT, ALTERNATE and FLUSH  Only literal rows enter the history. Both     stream_commands
               leave was undefined. A, B, REPEAT 1,          sequences of the review are given as
               ALTERNATE 2 could give B B or A B.            examples in the specification.
=====  ======  ============================================  ============================================  ==============================
