=====================================================
r14  Top routed repair in two rounds
=====================================================

The routed repair stage of the top was run again by ``make top-final``
(flow of commit f0de1ba) from the detailed routing of r11 to r13, and the
sign-off command ran every check on the result with ``--record``. The lane
was not rebuilt: its routed repair stage ran again under each change of
``flow/eco.tcl`` and ``flow/backend.mk`` below and gave the same database
byte for byte every time.

What changed against r13, and why:

* Clock repair (first session, ``REPAIRS=clock``). The delay that every leaf
  under one clock gate needs now goes ahead of the gate, once: the ingest's
  held gate took 4 BUFx2 ahead of it instead of 4 ahead of each of its 14
  leaves, so its enable, which ``s_axis_tvalid`` reaches against the port
  budget, meets setup against the later gate clock. 70 delay buffers went
  in (r13: 275). The two registers on mid-level tree nets (``row_valid``
  and one decoder register) get their own buffer at the tree buffer that
  drives them; in r13 it sat at the register, left the long wire on the
  tree's net and launched ``row_valid`` 100 ps late into the SRAM enables.
  Seven leaf nets over 55 ps of clock slew at SS were split in two by place.
* Two rounds. Each round runs the hold sessions, then a design and setup
  session at SS, since the hold buffers that a session at FF inserts cost
  setup at SS, which it does not see (in the first round setup went from
  +10.4 ps to -66.7 ps across the hold sessions, and back to +4.8 ps), and
  then routes the whole top in detail. The first round keeps 15 ps of hold,
  the second, which starts from the extraction of the routed wires, 10 ps.
* Each session keeps a key of its inputs and is not run again while it
  matches.

Three attempts stopped before this run, and each changed the flow:

* The first, with one round and the delay ahead of each leaf as in r13,
  was stopped after its seventh session, the setup session after the hold
  sessions, which ended at -30.9 ps on the ingest's gate enables. The same
  seven sessions with the delay ahead of the gates, run on the same
  database outside make, ended at +4.9 ps; the flow took that change, and
  its own sessions later gave the same databases byte for byte.
* The second stopped in its tenth session on GRT-0116: the incremental
  global route left an overflow of 2 on one M2 edge with 12 nets to route.
  The sessions now allow that overflow; the last session's detailed routing
  clears it and fails on unrouted nets. Its first nine sessions were kept
  for its rerun by writing their keys by hand, after session 1 gave the same
  database with the new flag and none of the nine logs showed congestion.
* That rerun's last detailed routing read 196 million guides and was killed
  out of memory: the incremental global route saves every net's guides
  again on top of those it loaded, so the copies doubled with each session
  (0.3 million guides in the first session's database, 6.4 million in the
  ninth). The top's sessions now remove exact copies on loading and before
  saving, and the whole stage was run again from the first session, so no
  hand-written key stands in this run. The lane keeps its copies, since its
  signed-off result was routed with them.

The session figures of this run (worst slack on each session's own
extraction, before its repairs):

=====================================  ============  ============
Session                                Setup SS      Hold
=====================================  ============  ============
1 clock, design, setup, hold (SS)      -129.4 ps     -74.0 ps SS
2 hold, FF                             \-            -32.9 ps FF
7 design, setup (SS), after hold       -66.7 ps      \-
9 first after routing (SS)             +3.1 ps       +10.6 ps SS
10 hold, FF                            \-            +1.4 ps FF
15 setup (SS), last before routing     +10.1 ps      \-
=====================================  ============  ============

==============================  ==================  ==================
Figure                          r13                 r14
==============================  ==================  ==================
Checks passed / open            26 / 3              26 / 1 (+ 2 rows)
Setup, lockstep SS              -38.3 ps, 46 ends   +2.1 ps
Hold, lockstep SS / TT / FF     +9.1 / -2.7 /       +6.3 / +7.4 /
                                -12.4 ps            +1.4 ps
Hold, shift FF                  -12.4 ps, 33 ends   +1.4 ps
Output hold, shift FF           -5.2 ps, 4 ends     -0.18 ps, 1 end
Slew over the limit, SS         2 pins, 331 ps      none
Clock slew, TT                  64.1 ps, 22 pins    within 60 ps
Power (workload)                180.6 mW            180.7 mW
IR drop                         0.88%               0.98%
Cell area (top cells)           4,030 um2           4,269 um2
Placed cells                    28,593              31,803
==============================  ==================  ==================

The sign-off command gives SIGNOFF FAIL, for these reasons only:

* Slack, open: output hold in shift at FF at ``irq``, -0.18 ps, from the
  APB core synchronizer ``u_apb_slave.u_core_sync.stage[0][3]``, whose
  scan_clk arrives some 350 ps before the core registers', against the
  output budget that counts from the core registers' mean. The routed
  repair's own extraction read this path at +11.3 ps after the second
  round, so its 10 ps margin did not reach it. Every other slack item in
  the three modes and three corners passes.
* Clocks and electrical fail only on their pending rows, which nothing
  misses any more: the clock slew at TT is within 60 ps on every register
  (the seven split leaves), and no slew passes 320 ps at SS. The rows are
  removed.

The project's own checks on the result:

* Flat timing (``scripts/flat_check.sh timing``): setup at SS -13.1 ps on
  the AXI4-Stream inputs into the beat registers (``s_axis_tdata[52]`` into
  ``beat_count_zero``), which sign-off reads at +2.1 ps: the port budget
  counts from the register at the mean core_clk arrival, which the flat
  netlist picks among the lanes' registers as well, some 17 ps later than
  the top's own mean. Hold at FF -1.5 ps on ``cfg_wdata`` into the lanes'
  CSR, across the lane boundary; in shift at FF -16.4 ps at ``irq`` and
  -10.0 ps from ``scan_in`` into the lanes' CSR read data. The SDC item
  passes now (r13: 32 warnings).
* Flat clocks (``scripts/flat_check.sh clocks``): core_clk insertion 642.5
  ps at SS against 600 and spread 122.9 ps against 100 (SRAM clock pins at
  480 ps, bank pair 2's read-clock registers at 603 ps), 75.4 ps at FF;
  scan_clk spreads 369.9 ps in shift at SS. The tree is unchanged from r13
  but for the routed repair's clock step.

A probe on r13's routed database, outside the flow: moving each clock gate
whose leaves all arrive late one buffer up its chain (bank pairs 2 and 4,
decoder history gates 2 and 3) cut the top registers whose late arrival at
SS passes 600 ps from 876 to 108 on the first session's estimate. It leaves
bank pair 3 and sel_clk over 600 ps and the spread over 100 ps, so it was
not taken into the flow.

A third round (``TOP_ECO_ROUND_3`` in ``flow/backend.mk``: shift hold at
FF with 15 ps, setup at SS, detailed routing) was started on this run's
database for the ``irq`` miss.

The summary lines of the run are in ``runs/excerpts/r14_top_signoff.txt``.
