=====================================================
r05  Lane clock tree, routing and finishing
=====================================================

The lane was taken from the placement of r02's first state (EXPECT_DEPTH 24,
placed at 58%) through clock tree synthesis, hold repair, global and detailed
routing, fill and GDS. The figures are from the back-end stage reports with the
extracted SPEF read into the timer, one session per mode and corner.

The stock tree builder treated the mux output as a root of its own and
balanced each root alone. It padded the leg-0 path with delay buffers, could
not see the lane registers from core_clk (1,001 lines of ``CTS-0179 No paths
found for pin``) and left 591 ps between core_clk and lane_clk registers. The
mux leg inputs are now taken off the port nets while the trees are built, so
``lane_clk_free`` is a clean root, the mux gates and ICGs are LVT, and a chain
of BUFx2 cells delays the core_clk tree until its mean arrival meets
lane_clk's.

Hold repair with both corners loaded in one session chased misses that no
corner has, because the generated lane_clk took mixed-corner latency
(``Found 3465 endpoints``, 3,151 buffers, then global route overflowed). Hold
is now repaired in one session per mode and corner, with a 5 ps margin.

The results of the three attempts are given below (ps, SS unless marked).

===================================  ============  ============  =============
Figure                               L0 (stock)    L1            L2 (delivered)
===================================  ============  ============  =============
lane_clk insertion                   731..805      327..358      329..362
core_clk insertion                   214..227      325..349      353..377
core and lane spread, SS / FF        591 / 560     33 / 75       47.5 / 30.4
Hold buffers                         not reached   3,135 (stop)  1,914
Global route overflow                not reached   not reached   0
Detailed route violations            not reached   not reached   0
===================================  ============  ============  =============

The delivered lane's slack is given below.

==========  ======  ==========  ==========  ==========  ==========
Mode        Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
==========  ======  ==========  ==========  ==========  ==========
lockstep    SS      +10.6       0           +10.8       0
lockstep    FF      +155.2      0           -1.5        -2.0
freerun     SS      -144.4      -144.4      +13.3       0
freerun     FF      +55.0       0           +1.9        0
shift       SS      +3370.7     0           +10.8       0
shift       FF      +3476.9     0           -1.5        -2.0
==========  ======  ==========  ==========  ==========  ==========

The freerun miss is one path, from ``lane_rst`` to the first stage of the lane
reset synchronizer, bounded by a one-period maximum delay whose arrival
starts with the port's input delay. The FF hold miss is left over from the
single-corner repair. Both stand open.

The area is 2,959 um2 at 64% with 16,561 cells (fill and taps aside). Cutting
one buffer from the core_clk chain after routing was tried and dropped,
because the incremental detailed route broke 955 nets (``checkConnectivity
break``). This lane predates the RTL fixes of the top and the 45% stall budget
(r02), so it is rebuilt from the current placement by ``make lane-final``.
