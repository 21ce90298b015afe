=====================================================
r02  Lane placement and the stall-broadcast budget
=====================================================

The lane was placed at EXPECT_DEPTH 24 with scan flops, clock gates, port
buffers, 5% derates and the specification's uncertainty in, at the SS corner
with ideal clocks (``make lane``).

The first placement met freerun but missed lockstep by 54.6 ps. Every failing
path started at the ``lane_rst`` input and ended on a synchronous-reset flop of
the lane_clk side, as the report shows::

   -54.6  lane_rst -> u_fail_record.segment_full[1]$_SDFFE_PP0P_/D
   -36.7  lane_rst -> u_fail_counters.g_pin[18].count[3]$_SDFFE_PP0P_/D
   -33.3  lane_rst -> u_expect_delay.valid[17..20]$_SDFF_PP0_/D

The input budget gave 60% of the period to the top, which left 329 ps inside
the lane for a port buffer, an inverter, two fan-out buffers and two gates of
reset logic driving about 800 flops. The top drives ``lane_run`` and
``lane_rst`` from one register in the stall controller straight up the channel
to each lane, which needs far less than 60%. The lane budget was set to 45% of
the period outside, in lockstep and freerun. The top still times the whole
path against the lane's timing view.

The figures before and after the change are given below.

=============================  =============  =============
Figure                         Before         After
=============================  =============  =============
Placed cells                   13,869         14,017
Cell area                      2,630 um2      2,691 um2
Utilization (OpenROAD)         58%            59%
Die                            40.6 x 122.0   40.6 x 122.0
SLVT share                     10.0%          9.9%
Lockstep WNS / TNS             -54.6 / -4504  +26.0 / 0
Freerun WNS / TNS              +37.5 / 0      +62.2 / 0
=============================  =============  =============

The "after" figures also include the RTL fixes of the same hour (reset release
order and the freerun pop count), which do not touch these paths.

The final figures are from commit 4003c29.

Not checked here: hold, which needs the clock tree.
