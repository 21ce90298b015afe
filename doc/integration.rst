===============================
Dahlonega-VSE Integration Notes
===============================

1. Block
========

Chip integration receives ``dvse_top`` as one hard block, and the accelerator
places it four times. The block contains the eight lanes ``u_lane_0`` to
``u_lane_7`` (one hardened ``dvse_lane`` placed eight times in orientation
R0), the 17 fakeram_256x128 SRAMs and the logic of the top. Vectors, APB,
clocks, resets and scan enter on the south edge from the host DMA below, and
the 256 design pins of the block leave on the north edge toward the pin
electronics. The function is given in Dahlonega-VSE Specification and the
ports and registers in Dahlonega-VSE Ports and Registers.

The figures in these notes come from the signed-off layouts, run r09 for the
lane and run r15 for the top, unless a row names another run.

1.1 Outline
-----------

The outlines of the two levels are given below.

=========  ===================  ===========  ============  ==================================
Level      Die (um)             Core margin  Aspect        Contents
=========  ===================  ===========  ============  ==================================
dvse_top   513.216 x 253.800    2.16 um      2.022, wide   8 lanes, 17 SRAMs, top logic
dvse_lane  40.608 x 122.040     1.08 um      3.005, tall   lane logic, no macro
=========  ===================  ===========  ============  ==================================

Both outlines are whole sites and row pairs (steps of 0.432 um and 0.540 um).
The lane origins lie on a grid of 1.728 x 8.640 um, so the rows and the M1 to
M7 tracks of a lane line up with those of the top.

The lanes stand side by side against the north core edge at a pitch of
51.84 um (x = 53.568 + 51.84 i um and y = 129.600 um for lane i), with
channels of 11.232 um. Each lane's bank pair lies below it, between
y = 28.08 um and 112.08 um (17.52 um under the lane row), and the fail-log
SRAM closes the SRAM band at the east core edge. The floorplan is derived in
Dahlonega-VSE Specification, section 11.

2. Pins
=======

2.1 Edges
---------

All signal pins of both levels are on M5 at the die edge, 0.024 um wide and
0.096 um deep, each on an M5 track. The east and west edges carry no pins.
The pins on each edge are counted below.

=========  =====  =====  ==============================================================
Level      Edge   Pins   Ports
=========  =====  =====  ==============================================================
dvse_top   north  776    ``pin_drive``, ``pin_drive_en``, ``pin_in`` (256 each),
                         ``pin_valid`` (8)
dvse_top   south  458    all other ports
dvse_lane  north  97     ``pin_drive``, ``pin_drive_en``, ``pin_in`` (32 each),
                         ``pin_valid``
dvse_lane  south  308    all other ports
=========  =====  =====  ==============================================================

2.2 North Edge
--------------

Each north port of the top is placed straight above the lane pin that it
connects to, between x = 53.964 um and 456.636 um. Lane i carries design pins
32i to 32i+31, and within a lane the north pins run in design pin order from
west to east, with the drive, drive-enable and capture bits of one pin side by
side 0.432 um apart and ``pin_valid[i]`` in the middle of the lane. The north
ports of the top are listed below.

================  =====  =====  ================  ===================================
Port              Dir    Width  Clock             x range (um)
================  =====  =====  ================  ===================================
pin_drive         out    256    lane_clk          53.964 to 455.820
pin_drive_en      out    256    lane_clk          54.396 to 456.204
pin_in            in     256    lane_clk_free     54.828 to 456.636
pin_valid         out    8      lane_clk_free     73.884 to 436.764
================  =====  =====  ================  ===================================

2.3 South Edge
--------------

The south edge of the top is arranged as below, from west to east. The x
figures are the pin centres.

===================  ===================================================================
x (um)               Ports
===================  ===================================================================
1.116 to 53.676      ``scan_in[47:0]``
54.780 to 109.596    ``scan_out[47:0]``, ``scan_mode``, ``scan_en``
110.700 to 252.684   ``s_axis_tdata[127:0]``
253.836 to 260.508   ``core_clk``, ``core_rst_n``, ``pin_clk``, ``pin_rst_n``,
                     ``scan_clk``, ``apb_clk``, ``apb_rst_n``
261.660 to 403.644   ``s_axis_tdata[255:128]``
404.748 to 415.932   ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
                     ``s_axis_tready``
417.036 to 512.076   ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                     ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
                     ``irq``
===================  ===================================================================

The lane's south pins run from west to east as ``rec_data``, ``rec_valid``,
``rec_ready``, the configuration bus, ``vec_rst``, ``vec_push``,
``vec_data``, ``lane_run``, ``lane_rst``, the clocks, mux controls and raw
resets, and the scan ports. They matter only to a hierarchical analysis of
the top.

3. Port Budgets
===============

3.1 Budgets by Interface
------------------------

Each port is timed against the clock of its interface, with the delay
outside the block that Dahlonega-VSE Specification, section 10, allows. The
budgets are given below. Every minimum delay is 0, so hold is checked against
the same edge. The top is timed with a BUFx4_ASAP7_75t_R driving each
input, clock ports included, and with 4 fF on each output.

=======================  ==========================================  ========  ===========  ===========
Interface                Ports                                       Clock     Input delay  Output delay
=======================  ==========================================  ========  ===========  ===========
AXI4-Stream              ``s_axis_tdata``, ``s_axis_tuser``,         core_clk  400 ps       400 ps
                         ``s_axis_tlast``, ``s_axis_tvalid`` in,
                         ``s_axis_tready`` out
APB                      ``apb_psel``, ``apb_penable``,              apb_clk   5,000 ps     5,000 ps
                         ``apb_pwrite``, ``apb_paddr``,
                         ``apb_pwdata`` in, ``apb_prdata``,
                         ``apb_pready``, ``apb_pslverr``, ``irq``
                         out
pins, lockstep           ``pin_in`` in, ``pin_drive``,               sel_clk   355.6 ps     444.5 ps
                         ``pin_drive_en``, ``pin_valid`` out                   (40%)        (50%)
pins, freerun            as above                                    sel_clk   500.0 ps     625.0 ps
                                                                               (40%)        (50%)
all ports, shift         every input and output but the clocks,      scan_clk  4,000 ps     4,000 ps
                         resets and ``scan_mode`` (pins against                (40%)        (40%)
                         sel_clk)
=======================  ==========================================  ========  ===========  ===========

The pin ports are timed against sel_clk, the output of the top's own lane
mux, which takes the same select as the lanes and stands for lane_clk at the
boundary. The three reset ports carry no budget. Their paths are bounded to
one core_clk period (one scan_clk period in shift) and have no hold check,
because each reset is released through a synchronizer. ``scan_out`` is
bounded the same way outside shift, and ``scan_mode`` is static.

3.2 Reference Register
----------------------

A budget does not count from the clock port. It counts from the arrival of
the clock at one register of the block, the register whose arrival lies
nearest the mean arrival of all registers of that clock, as the sign-off
command's ``at_mean_arrival`` procedure chooses it at each corner. The
hand-off constraints (section 11) name that register for every mode and
corner. A chip register that launches into the block, or captures from it,
has the full budget when its clock edge arrives together with the block's
clock at that register, which is the chip's delay to the block's clock port
plus the mean arrival below. The mean arrivals from the clock ports on the
top of run r15 are given below, each measured in a session of its corner
alone, as sign-off reads them.

=========  =========  ========  ========
Clock      Mode       SS (ps)   FF (ps)
=========  =========  ========  ========
core_clk   lockstep,  536.0     311.5
           freerun
apb_clk    lockstep,  240.4     148.2
           freerun
sel_clk    lockstep   589.8     358.1
sel_clk    freerun    560.2     342.6
scan_clk   shift      553.2     320.2
sel_clk    shift      612.0     369.6
=========  =========  ========  ========

Note that the mean is taken over the top's own registers, since the top is
timed with the lanes as timing views. A flat analysis that links the lanes'
netlists chooses among the lanes' registers too, some 17 ps later at SS. A
port path must meet its budget in both readings (Dahlonega-VSE
Specification, section 10), and the AXI4-Stream inputs miss setup by 9.5 ps
in the flat one (section 14).

4. Clocks
=========

4.1 Roots
---------

The four clock ports sit together at the middle of the south edge, between the
two halves of ``s_axis_tdata``. Each functional clock port feeds a test clock
mux, and the output of that mux is the root of the clock tree. The clocks and
their roots are listed below. Periods and sources are given in Dahlonega-VSE
Specification, section 6.1.

=========  ===============================================  ==================================
Clock      Root                                             Reaches
=========  ===============================================  ==================================
core_clk   ``u_core_test_clock_mux.u_select/Y``             top logic, 17 SRAMs, lane core
                                                            side and mux leg 0, by a separate
                                                            trunk to the eight lane pins
pin_clk    ``u_pin_test_clock_mux.u_select/Y``              mux leg 1 of the eight lanes and
                                                            of ``u_sel_clock_mux``
apb_clk    ``u_apb_test_clock_mux.u_select/Y``              APB slave
scan_clk   the three test clock muxes                       all scan flops in shift mode
sel_clk    ``u_sel_clock_mux.u_output_gate/Y``              stall controller
lane_clk   ``u_clock_mux.u_output_gate/Y`` in each lane     lane registers, directly
           (net ``lane_clk_free``)                          (``lane_clk_free``) or behind the
                                                            stall gate (``lane_clk``)
=========  ===============================================  ==================================

4.2 Insertion and Skew
----------------------

The insertion delay and skew of each clock, counted from its clock port
across both levels, are given below for run r33, with the lane of r26
(release 1.0's top, r36, reads core_clk insertion 592.2 ps at SS and
spreads of 67.6 ps for core_clk, 53.9 ps for pin_clk and 77.2 ps for
scan_clk at SS; ``runs/r36_insertion_vt_release.rst``) (``scripts/flat_check.sh clocks`` on the routed netlists
and extractions of both levels, each net across a lane boundary with both
sides of its wire; ``runs/excerpts/r33_flat_clocks.txt``). Earliest and
latest are the early and late arrivals with 5% OCV at any register or SRAM
clock pin, the mux enable flops included. The spread is taken between the
sinks' arrivals midway between early and late, without the mux enable
flops, and with lane_clk and sel_clk counted with the clock that they
carry in the mode.

=========  ========  ======  ========  ======  ======  ===============================
Clock      Mode      Corner  Earliest  Latest  Spread  Spread by group (ps)
                             (ps)      (ps)    (ps)
=========  ========  ======  ========  ======  ======  ===============================
core_clk   lockstep  SS      246.9     587.6   88.8    core_clk 459.4 to 548.3,
                                                       lane_clk 480.5 to 525.9,
                                                       sel_clk 510.1 to 510.9
core_clk   lockstep  FF      163.6     352.2   64.0    core_clk 265.2 to 325.8,
                                                       lane_clk 298.5 to 329.2,
                                                       sel_clk 305.2 to 306.0
core_clk   freerun   SS      246.9     587.6   88.8    core_clk 459.4 to 548.3
core_clk   freerun   FF      163.6     347.9   60.6    core_clk 265.2 to 325.8
pin_clk    freerun   SS      227.9     516.6   37.6    lane_clk 443.6 to 481.2,
                                                       sel_clk 472.2 to 473.0
pin_clk    freerun   FF      153.0     328.9   23.4    lane_clk 283.5 to 306.9,
                                                       sel_clk 287.2 to 288.0
apb_clk    both      SS      207.8     244.0   2.7     224.4 to 227.1
apb_clk    both      FF      127.5     150.0   3.3     137.3 to 140.6
scan_clk   shift     SS      250.0     611.8   88.8    scan_clk 481.5 to 570.3,
                                                       lane_clk 502.6 to 547.9,
                                                       sel_clk 532.2 to 533.0
scan_clk   shift     FF      164.5     364.2   64.0    scan_clk 276.6 to 337.2,
                                                       lane_clk 309.9 to 340.6,
                                                       sel_clk 316.6 to 317.4
=========  ========  ======  ========  ======  ======  ===============================

The limits are 600 ps of core_clk insertion and 100 ps of spread in each
domain (Dahlonega-VSE Specification, section 10), and every row meets
them. The latest scan_clk arrival in shift (611.8 ps at SS) is a mux
enable flop, which the spread leaves out, and shift has no insertion
limit. On r21 (the lane of r09) core_clk reached 621.0 ps and spread over
104.9 ps at SS.

4.3 Tree Construction
---------------------

The clock trees are built in steps, because the lanes carry most of the
insertion delay and the tree builder balances neither a trunk to hardened
blocks nor clock-gated branches well.

1. The lane clock pins come off their nets, and the tree builder gives the
   top registers, the clock gates and the SRAMs their trees from the test
   clock mux outputs. The cells on the clock path are held in place, so the
   test clock muxes stay at the clock ports.
2. Each of core_clk and pin_clk gets a trunk of its own to the eight lane
   pins (``flow/clock_trunks.tcl``). It is a binary tree of
   BUFx16f_ASAP7_75t_L cells on a line 4.32 um below the lanes, each pin
   pair driven from the midpoint between them, so every lane pin sees the
   same buffers and wire lengths. The top's own lane mux takes both clocks
   from the nearest trunk leaf.
3. The registers of the top are delayed to the lanes' mean register arrival,
   counted as lane pin plus the lane's own mean register arrival, which the
   routed lane reports at each corner
   (``final_views/dvse_lane_CORNER.insertion``). sel_clk, whose mux hangs on
   the trunks like the lanes, is delayed to the lane registers too.
4. Leaves whose registers arrive early get delay buffers ahead of their
   driver (``flow/dvse_top.clock.tcl``). Each bank SRAM's clock buffer sits
   at the SRAM's clock pin and takes the clock input net of its bank pair's
   read gate, so the SRAM is clocked a little before the gated registers
   that drive its write data, and that data needs few hold buffers.
5. On the routed top, a first session of the routed repair
   (``flow/eco.tcl``, repair ``trunk``) routes the core_clk trunk's nets
   again on M6 and M7 alone, at the minimum width that the kit's width
   rules allow there.
6. The first session of each round (repair ``clock``) measures each leaf
   net's mean register arrival on the extracted wires at SS against the
   lanes' mean register arrival. BUFx2 delay buffers go ahead of the
   leaves that arrive 0.7 of a 21 ps step early or more, and a late gate
   or leaf moves up its chain of delay buffers as far as brings it nearest
   the lanes; the delay that every leaf under one clock gate needs goes
   ahead of the gate, the stall controller's chain is shortened or kept as
   a whole, and a leaf net whose registers read more than 55 ps of clock
   slew at SS is split in two.
7. In shift, delay buffers ahead of the scan input of
   ``u_apb_test_clock_mux`` bring the APB registers' scan_clk arrival to
   the lanes' (repair ``scan_clock``), which only shift sees.

The routed repair runs in rounds (``TOP_ECO_SESSIONS`` in
``flow/backend.mk``). The first two each balance the leaves again, repair
hold in the modes and corners with 15 ps of margin and setup at SS, and
route the whole top in detail; the second also delays the SRAM clock pins
into the window. The third buffers register pins left short of hold,
takes off hold buffers that setup-short paths carry beyond the margin and
gives slow clock pins a leaf buffer of their own; the fourth repairs setup
on the third's routed wires; each of these ends with a detailed routing of
the whole top. The fifth comes after the last routing and routes nothing:
the LVT and RVT cells of each top path into a lane input that the top
reads under 15 ps of setup take their SLVT twins, which share their
outline and pins, since the lane's timing view understates those inputs'
setup checks by some 7.5 ps against flat timing (runs r34 and r35). The
lane itself delays its core_clk registers to the registers behind its mux
and stall gate, and the routed lane takes 247.8 ps at SS from its core_clk
pin to its registers (run r26).

4.4 Lane Clock Mux in Shift
---------------------------

In shift, scan_clk reaches each lane on both clock pins, from the top's
core trunk and from its pin trunk, which part at the test clock muxes.
The lane's own shift constraints time the lane mux's crossing paths, from
each leg's enable flop into the other leg's first stage, with both pins at
one arrival. Across both levels the two trunks arrive 11 to 22 ps apart
(lane by lane, at FF, r33) and carry 5% OCV each with no common path, and
those paths would miss hold by up to 22.1 ps (r32). They carry no function
in shift: scan_mode holds leg 0 open and leg 1 closed, and
``scripts/mux_scan_proof.sh`` proves, with the kit cells' functions, that
the mux output is then clock_0 for every state of its four enable flops,
so what a first stage captures cannot reach lane_clk. The flat check
(``scripts/flat_check.sh timing``) therefore times them for setup only in
shift. An integrator who times the block flat applies the same exception,
or balances the lanes' pin_clk pins to their core_clk pins in shift with
margin for the derates of both trunks.

5. Modes
========

5.1 Operating Modes
-------------------

All three modes are closed on one layout. The modes and what the chip must
provide in each are listed below.

=========  =====================  ==========  =====================================  ========================
Mode       Selected by            lane_clk    Clocks that must run                   Test controls
=========  =====================  ==========  =====================================  ========================
lockstep   ``CONTROL.mode`` = 0,  core_clk    core_clk, apb_clk (pin_clk may stop)   ``scan_mode`` = 0,
           reset value                                                               ``scan_en`` = 0
freerun    ``CONTROL.mode`` = 1   pin_clk     core_clk, pin_clk, apb_clk             ``scan_mode`` = 0,
                                                                                     ``scan_en`` = 0
shift      ``scan_mode`` = 1      scan_clk    scan_clk only                          ``scan_en`` = 1 to shift
=========  =====================  ==========  =====================================  ========================

apb_clk, pin_clk and core_clk are asynchronous to each other. In lockstep the
block plays one row per core_clk cycle at 4:1 compression only for streams in
which each LITERAL has a count of 1 and follows a REPEAT, ALTERNATE or FLUSH of
5 rows or more, and for streams of those commands alone. The other groups
that Dahlonega-VSE Specification, section 2.4 lists play at 700 to 933 rows per
1,000 core_clk cycles, even at more than 4:1. In freerun the block plays one
row per pin_clk cycle while the stream keeps up.

5.2 Mode Change
---------------

A write of ``CONTROL.mode`` starts the mode-change sequence of
Dahlonega-VSE Specification, section 9, in which the block halts the stall
controller, switches all nine clock muxes and releases run on one edge of
the new clock. No row is lost or repeated. Software changes the mode as
below.

1. Make sure that pin_clk runs. A change into or out of freerun needs both
   clocks.
2. Set ``IRQ_ENABLE.mode_done`` and ``IRQ_ENABLE.mode_abort`` (bits 4 and 5)
   if the change is to end with an interrupt.
3. Write ``CONTROL`` with the new ``mode`` and with ``halt`` and
   ``clock_force`` as they are to stay. A write to ``CONTROL`` while
   ``STATUS.mode_busy`` is 1 ends with PSLVERR and changes nothing.
4. Wait for ``IRQ_STATUS.mode_done`` or ``IRQ_STATUS.mode_abort``, or poll
   until ``STATUS.mode_busy`` is 0. The change takes 25 core_clk cycles or
   less with both clocks running, and an abort at most 537.
5. Clear the event by writing 1 to its bit of ``IRQ_STATUS``.

After ``mode_done`` traffic goes on in the new mode. After ``mode_abort``
the block is in lockstep with ``CONTROL.mode`` = 0 and its datapath has been
reset. Software then reads ``LOST_ROWS`` (rows written to the banks and not
yet popped by the lanes at the abort), waits
for ``STATUS.ready``, programs the lane registers again and restarts the test
stream.

A stopped pin_clk outside a mode change is recovered with
``CONTROL.clock_force``. Writing 1 forces all nine muxes to core_clk and
holds the datapath in reset, and writing 0 releases it. The block is then in
lockstep and ready within the time of section 6.2.

6. Resets
=========

6.1 Reset Ports
---------------

The three reset ports ``core_rst_n``, ``pin_rst_n`` and ``apb_rst_n`` are
active low. They may be asserted and released without regard to any clock,
because the block asserts each internal reset at once and releases it through
a two-stage synchronizer in each domain that it clears. Each reset must be held
low for at least 20 ns, alone or with the others. What each reset clears is
listed below (Dahlonega-VSE Specification, sections 8.1 and 8.2).

==============  ==================================================================
Reset           Effect when asserted alone
==============  ==================================================================
core_rst_n      datapath, APB slave and control registers. The block returns to
                lockstep, not halted, with all interrupts disabled.
pin_rst_n       datapath only. ``CONTROL``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and
                the APB slave keep their state.
apb_rst_n       APB slave and the APB handshake. An access in progress is
                abandoned.
==============  ==================================================================

Note that ``core_rst_n`` and ``pin_rst_n`` also reach all nine clock muxes
unsynchronized, as an asynchronous clear of leg 1. The ports during and after
a reset are given in Dahlonega-VSE Ports and Registers, section 6.

6.2 Reset Sequence
------------------

The block is brought up as below.

1. Hold ``scan_mode`` and ``scan_en`` low, and run core_clk and apb_clk
   (pin_clk too if freerun follows).
2. Hold ``core_rst_n``, ``pin_rst_n`` and ``apb_rst_n`` low for at least
   20 ns, and release them in any order.
3. Make the first APB access at the fourth apb_clk edge after the last of
   ``apb_rst_n`` and ``core_rst_n`` is released or later. An earlier access
   ends with PSLVERR and has no effect.
4. Poll ``STATUS`` until ``ready`` (bit 6) is 1. This takes 16 core_clk
   cycles or less after the last release in lockstep.
5. Write the lane registers of each lane (``FORMAT0``, ``FORMAT1``,
   ``DEN_OVR_EN``, ``DEN_OVR_VAL``, ``EXPECT_DELAY``, ``COMPARE_CTRL``) at
   0x1000 + 0x400 x lane + 4 x index, and ``IRQ_ENABLE``.
6. Change the mode if freerun is wanted (section 5.2).
7. Start the stream. ``s_axis_tready`` stays low until the block is ready.
   A test ends with FLUSH 2 or more, after which ``IRQ_STATUS.test_done`` is
   set, and the fail log is read through ``LOG_COUNT``, ``LOG_MASK``,
   ``LOG_STAMP_LO``, ``LOG_STAMP_HI`` and ``LOG_POP``.

A datapath reset alone (``pin_rst_n``) clears the lane registers and the
fail log, so steps 4, 5 and 7 follow it. In freerun the time to ready is
14 pin_clk and 6 core_clk cycles or less.

7. Test
=======

7.1 Test Clocks and Controls
----------------------------

``scan_mode`` = 1 selects scan_clk at the three test clock muxes and forces
leg 0 on and leg 1 off in all nine clock muxes (``dvse_clock_mux``).
``scan_en`` is the shift enable of all scan flops and the test enable of all
clock gates. Each test clock mux is a plain AND-OR cell (AO22x2_ASAP7_75t_R)
without glitch protection, so ``scan_mode`` must change only while core_clk,
pin_clk, apb_clk and scan_clk are all stopped. In the functional modes
``scan_mode`` and ``scan_en`` must be held low, as the constraints assume.

7.2 Scan Chains
---------------

Each lane has five chains and the top logic has eight, 48 chains in all. The
chains are listed below. Lane i uses bits 5i to 5i+4 of ``scan_in`` and
``scan_out``.

===================  ==================  ===============================  ==================
Chains               Port bits           Clock outside shift              Flops per chain
===================  ==================  ===============================  ==================
lane i, 0, 1 and 3   5i, 5i+1, 5i+3      lane_clk (lane mux output)       1,181 to 1,182
lane i, 2 and 4      5i+2, 5i+4          core_clk                         606 to 607
top, 40 to 45        40 to 45            core_clk (test clock mux root)   909
top, 46              46                  apb_clk (test clock mux root)    89
top, 47              47                  sel_clk                          29
===================  ==================  ===============================  ==================

The block holds 43,628 scan flops, 4,757 in each lane and 5,572 in the top
logic. The longest chain has 1,182 flops against the limit of 1,200 in
Dahlonega-VSE Specification, section 14, so one load takes 1,182 scan_clk
cycles (11.8 us at 100 MHz). All chains shift on scan_clk. The reset
synchronizers and the enable flops and synchronizers of the clock muxes are
not scan flops. The chains are stitched by location after placement, and
``scan_out`` is tied to 0 in the RTL, so only the routed netlists and the
scan description of the hand-off (section 11) show them.

7.3 Shift Sequence
------------------

A scan load runs as below.

1. Stop core_clk, pin_clk, apb_clk and scan_clk.
2. Set ``scan_mode`` to 1 and ``scan_en`` to 1, and hold ``core_rst_n``,
   ``pin_rst_n`` and ``apb_rst_n`` high.
3. Shift 1,182 scan_clk cycles at up to 100 MHz. ``scan_en`` is timed as a
   scan_clk input, so it may fall for a capture pulse and rise again.
4. Stop scan_clk and set ``scan_mode`` and ``scan_en`` to 0.
5. Reset the block as in section 6.2 before functional use, because the
   shift leaves test data in every scan flop.

8. Power
========

8.1 Supply Pins and Grid
------------------------

The block has one supply pair, VDD and VSS, and no other power domain. The
grid of each level is given below.

=========  ==============  ===========================================  =====================
Level      Rails           Straps (width at pitch)                      Supply pins
=========  ==============  ===========================================  =====================
dvse_top   M1, M2          M5 0.120 um at 5.4 um, M6 0.288 um at        M7 straps, 47 VDD
                           5.4 um, M7 0.544 um at 10.8 um               and 48 VSS
dvse_lane  M1, M2          M5 0.120 um at 5.4 um, M6 0.288 um at        M6 straps, 23 VDD
                           5.4 um                                       and 23 VSS
=========  ==============  ===========================================  =====================

The supply pins of the block are its M7 straps, where the chip grid lands
from M8. They run north to south over the whole core, lanes included, from
y = 2.151 um to 251.649 um, in VSS and VDD pairs 0.224 um apart at a pitch
of 10.8 um, with their west edges at x = 3.888 + 10.8 k um (VSS) and
x = 4.656 + 10.8 k um (VDD) for k = 0 to 46. A 48th VSS strap stands in the
channel between lanes 2 and 3, at x = 203.200 um from y = 126.729 um to
251.649 um. The lanes carry their
supply pins on horizontal M6 straps, which the top joins only by M6 to M7
via arrays from the M7 straps. The M4 supply pins of the SRAMs are joined
from the M5 straps of the top.

8.2 Static IR Drop
------------------

The static drop limit of 3% per rail is shared between the levels, 1% for
the lane and 2% for the top, because their drops add (Dahlonega-VSE
Specification, section 13). Each level's rails are fed at its own supply
pins, M6 in the lane and M7 at the top. The drops per rail are given below,
from the analysis of run r17 (``scripts/ir_map.tcl``) at the budget supply
of 0.63 V with 4 mW for each SRAM and the workload power of every cell, and
from the sign-off command's check (lane r09, top r15), which takes the kit's
typical supply of 0.70 V and each SRAM at its Liberty power plus 4 mW
(7.16 mW). The SRAM power is a budget, not a model, so these drops are
estimates.

=======  ==============  ==============  ==============  ====================
Rail     Lane (1%)       Top (2%)        Sum (3%)        Sign-off lane, top
=======  ==============  ==============  ==============  ====================
VDD      2.02 mV, 0.32%  7.56 mV, 1.20%  9.58 mV, 1.52%  0.26%, 0.98%
VSS      1.81 mV, 0.29%  6.06 mV, 0.96%  7.87 mV, 1.25%  0.23%, 0.79%
=======  ==============  ==============  ==============  ====================

The sum adds each level's worst point, so it bounds the drop at any cell.
The drop of the chip grid above M7 comes on top of these figures. The power
of the block at the workload is 180.7 mW (run r15), of which the 17 SRAMs
take 121.7 mW, their Liberty power with 4 mW added to each.

9. Routing Layers
=================

The routing layers of each level are given below. Signal routing starts at
M2, and M1 holds the cell pins and rails.

=========  ==============  ===========  ==================================================
Level      Signal routing  Clock nets   Top layer in the sign-off limits
=========  ==============  ===========  ==================================================
dvse_top   M2 to M7        M4 to M7     M7
dvse_lane  M2 to M6        M4 to M6     M6
=========  ==============  ===========  ==================================================

The abstract of the top obstructs M1 to M7 over its core, and that of the
lane M1 to M6, so the chip routes over the block on M8 and above only.
The top crosses the lanes on M7.

10. Placement in the Accelerator
================================

The accelerator carries four blocks, 1,024 design pins in all. The blocks
stand side by side in one row, each in orientation R0, with their south edges
toward the host DMA and their north edges toward the pin electronics. Since
the east and west edges carry no pins, the row is 4 x 513.216 = 2,052.864 um
wide plus whatever channels the chip needs, and 253.800 um deep. Each block
origin should lie on the grid of 1.728 x 8.640 um on which the lanes sit in
the top, so that the block's rows and M1 to M7 tracks line up with the chip.
What the four blocks take from the chip is counted below.

==============================================  ==========  ============
Item                                            Per block   Four blocks
==============================================  ==========  ============
design pins (drive, enable and capture bits)    256         1,024
north signal pins                               776         3,104
south signal pins                               458         1,832
AXI4-Stream inputs of 256 bits                  1           4
APB slaves and ``irq`` outputs                  1           4
clock ports (core, pin, APB and scan)           4           16
reset ports                                     3           12
scan chains                                     48          192
VDD and VSS straps on M7                        47 and 48   188 and 192
SRAM power budget at 4 mW for each SRAM         68 mW       272 mW
==============================================  ==========  ============

Each block decodes its own 16-bit APB address space, so the chip gives each
one an APB select of its own, and each block has its own stream from the host
DMA. The blocks do not talk to each other, so the chip needs no timing
between them, and each block's ports follow the budgets of section 3 on
their own. Note that the lanes of one block stop and restart on the same
edge, but nothing in the block keeps the four blocks in step with each
other.

11. Hand-off Views
==================

11.1 Files
----------

``make handoff`` builds both levels to GDS and writes the hand-off of each
into ``build/handoff/LEVEL/``, with a ``MANIFEST`` of SHA-256 sums over all of
them in ``build/handoff/``. Each corner and each mode is an OpenROAD session
of its own (``flow/handoff_spef.tcl``, ``flow/handoff_views.tcl``,
``flow/handoff_sdc.tcl``). The files of each level are listed below. CORNER
is slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) or fast (FF,
0.77 V, 0 C), and MODE is lockstep, freerun or shift.

==========================  =======================================================
File                        Contents
==========================  =======================================================
``LEVEL.gds``               layout, the lane's layout included in the top's
``LEVEL.lef``               abstract, written in the slow corner's session
``LEVEL_CORNER.lib``        timing model of the level's boundary at the corner
``LEVEL.v``                 gate netlist without fillers and tap cells
``LEVEL_CORNER.spef``       parasitics extracted from the final database with the
                            kit's rule file
``LEVEL.MODE.CORNER.sdc``   the mode's constraints resolved at the corner
``LEVEL.scan``              scan chains with their ports, clocks, lengths and flop
                            order (``scripts/scan_description.py``)
==========================  =======================================================

The Liberty views are written from constraints without a driving cell
(``constraints/LEVEL.views.sdc``). They carry every clock port's clock through
the muxes and leave the test controls free, so one set of views serves all
three modes, and each mode's constraints disable the arcs of the clocks that
the mode stops, as the top does for the lanes (section 12.2). A view holds the
boundary arcs and the clock tree insertion of the level at its corner, on the
extracted parasitics.

The hand-off constraints are those of ``constraints/LEVEL.MODE.sdc`` as
OpenROAD reads them on the finished level and writes them back with every name
and figure resolved, so that they need neither the flow nor the sign-off
command's procedures. The reason for each exception is written in the source
file (section 12). Each corner has its own file, because the register from
which the port budgets count (section 3.2) is chosen at each corner, as
sign-off chooses it.

11.2 Committed Views
--------------------

The text views (LEF, Liberty, constraints and scan description) are
committed in ``views/dvse_lane/`` and ``views/dvse_top/``, and each file opens
with a line that names its generator. The sign-off configuration of each level
lists them as rebuilt views, so that the sign-off command compares them with
the files that ``make handoff`` writes from each new build. After a run that
changes them, they are copied from ``build/handoff/`` and the run is named in
the folder's README. The views of the lane equal the lane views from which the
top is built and signed off (``build/dvse_lane/final_views/``), apart from
their first line.

11.3 Caveats
------------

The views carry the caveats below:

* The fakeram_256x128 SRAMs have no layout in the kit, so their cells are
  empty in the GDS of the top. Their Liberty has a typical corner only (TT,
  0.7 V, 25 C), which is read at all corners with a further 10% derate each
  way in every top mode, and every figure that rests on an SRAM path is an
  estimate.
* The kit's rule file holds a single process model, so the three SPEF files
  of a level carry the same values and the corners differ only in their
  Liberty.
* A timing model holds only the boundary arcs. The reset ports and
  ``scan_en`` appear with setup and hold checks, which the mode constraints
  replace with a bounded delay and no hold check (reset ports) or hold at a
  constant (``scan_en`` outside shift).
* The top's hand-off constraints of a corner name the lane views of that
  corner (for example ``dvse_lane_slow/dvse_lane``), so they are read with
  the Liberty of the same corner.
* The placement views in ``build/dvse_lane/views/`` (``make lane-views``)
  come from a lane without a clock tree, with a trial tree and estimated
  wires, for the early checks of the top in CI. They are not hand-off views.

12. Constraints
===============

12.1 Files by Mode
------------------

Each level has one SDC for each mode in ``constraints/``, named
``LEVEL.MODE.sdc``, and each sources the scan port file of its level
(``LEVEL.scan.sdc``). The clocks that each file creates are listed below.

=========  =========  ==================================================================
Level      Mode       Clocks
=========  =========  ==================================================================
dvse_top   lockstep   core_clk, pin_clk, apb_clk, and sel_clk generated from core_clk
dvse_top   freerun    core_clk, pin_clk, apb_clk, and sel_clk generated from pin_clk
dvse_top   shift      scan_clk, and sel_clk generated from scan_clk
dvse_top   views      core_clk, pin_clk, apb_clk and scan_clk, for the timing views
dvse_lane  lockstep   core_clk, pin_clk, and lane_clk generated from core_clk
dvse_lane  freerun    core_clk, pin_clk, and lane_clk generated from pin_clk
dvse_lane  shift      scan_clk on both lane clock ports, and lane_clk generated from it
dvse_lane  views      core_clk and pin_clk, for the timing views
=========  =========  ==================================================================

Every mode applies 5% OCV (early 0.95, late 1.05) and the setup and hold
uncertainties of the specification. Each mode file sources
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` (section 3.2). With ideal
clocks it names the clock alone. After the clock tree it adds a reference pin,
and a timing run on a routed level therefore sets ``::clock_tree_built`` to 1
before it reads the SDC. The files name cells of the synthesized netlist (for
example ``clock_select$*`` and ``u_stall_ctrl.push_gray*``), so they apply to
the netlists that this flow writes.

12.2 Exceptions
---------------

The reason for each exception is written in the SDC comment above it, under
the ruled heading named in the last column below. The kinds of exception are
listed below.

=============================  ===========================================  ==========================
Exception                      Where and when                               Heading
=============================  ===========================================  ==========================
generated clock at a mux       lane_clk at ``u_clock_mux.u_output_gate/Y``  Clocks
output, ``-combinational``     in the lane and sel_clk at
                               ``u_sel_clock_mux.u_output_gate/Y`` in the
                               top, from the selected clock of the mode
clock sense stop on the        ``u_leg_1_gate/Y`` in lockstep and           Clocks
deselected leg                 ``u_leg_0_gate/Y`` in freerun, both levels
case analysis                  ``scan_mode`` and ``scan_en`` at 0 in the    Test controls, and
                               functional modes, ``scan_mode`` at 1 in      Functional modes in the
                               shift with ``scan_en`` timed as a scan_clk   scan port file
                               input, ``scan_in`` at 0 outside shift
bounded crossing,              raw resets, mux controls,                    Raw resets, Clock mux
``set_max_delay`` of one       ``clock_select_done`` and the leg requests   controls and raw resets,
period with                    of the lane mux, apb_clk and core_clk,       Crossings between ...,
``-ignore_clock_latency`` and  core_clk and pin_clk, core_clk and sel_clk   Functional modes in the
``set_false_path -hold``       in freerun, the FIFO, record, register and   scan port file
                               ``lane_rst`` crossings of the lane in
                               freerun, stitched ``scan_out``
disabled lane-view arcs        top, on the lib cell ``dvse_lane``: arcs     Lane views
                               of the closed leg's clock pin to
                               ``pin_drive``, ``pin_drive_en``,
                               ``pin_valid``, ``pin_in``, ``lane_run``
                               and ``lane_rst``, and in shift also to
                               ``scan_in``, ``scan_out`` and ``scan_en``
=============================  ===========================================  ==========================

A bounded crossing uses one core_clk period in the functional modes and one
scan_clk period in shift. The constraints hold no multicycle path and no false
path other than the hold side of the bounded crossings. The closed leg is
pin_clk in lockstep and shift and core_clk in freerun. The core_clk arc of
``lane_rst`` also holds the core-side synchronizer of the lane. It is disabled
in freerun all the same, because that path is timed in lockstep and bounded
inside the lane.

13. Sign-off Configuration
==========================

Each level is signed off by the installed ``signoff`` command with a
configuration of its level. The lane is run first, because the level check of
the top needs a passing lane run on the same GDS and RTL. The commands are
given below.

::

    signoff run signoff/dvse_lane.toml
    signoff run signoff/dvse_top.toml

The configurations are summarized below.

======================  ===========================================  ============================================
Item                    dvse_lane                                    dvse_top
======================  ===========================================  ============================================
configuration           ``signoff/dvse_lane.toml``                   ``signoff/dvse_top.toml``, with time-outs
                                                                     tripled (``patience = 3``)
limits                  ``signoff/dvse_lane.limits.toml``            ``signoff/dvse_top.limits.toml``
design                  ``designs/dvse_lane.json``, tested where     ``design.json``, bench ``dvse_tb`` with
                        it stands in the top's bench at              twelve runs
                        ``dut.u_lane_0``
netlist and layout      ``build/dvse_lane/1_synth.v``,               ``build/dvse_top/1_synth.v``,
                        ``final.odb``, ``final.gds``                 ``final.odb``, ``final.gds``
macros                  fakeram_256x128 (in the bench only)          fakeram_256x128, and dvse_lane with LEF,
                                                                     GDS and slow, typical and fast Liberty
modes                   lockstep, freerun, shift                     lockstep, freerun, shift
routing limit           M6, supply pins on M6                        M7, supply pins on M7
static drop share       1% per rail                                  2% per rail, 4 mW for each SRAM
cell limit              48,000                                       34,000
rebuilt views           ``views/dvse_lane/``                         ``views/dvse_top/``
goal                    none                                         ``bench_lockstep_rows_per_1000_cycles``
                                                                     of 1,000 or more
======================  ===========================================  ============================================

Both configurations declare the scan ports as inserted at layout, held with
``scan_en`` and ``scan_mode`` at 0, and list each clock crossing with its
scheme and reason. The lane configuration adds the partition budgets, the
shares of each period taken outside the lane, for the core side, the stall
broadcast and the pins. The top configuration allows the unread inputs
``apb_paddr[1:0]`` and ``s_axis_tuser[7:1]``, which the block ignores. CI runs
the early check of each level at each landing, on the placed lane
(``build/dvse_lane/4_place.odb``) and on the synthesized top
(``build/dvse_top/1_synth.v``).

Release 1.0 (``doc/release-1.0.rst``) gives SIGNOFF PASS with ``signoff run
--release`` at both levels: the lane of run r34 (its layout is r26's,
recorded in r27) and the top of run r36 (within the record of r35). The
committed views are those of r34 and r36, and each sign-off run compares
them with its fresh hand-off. Run r45 gives SIGNOFF PASS with ``--release``
at both levels again, at commit 6be7d84, on a rebuild whose hand-off views
are those committed.

14. Limitations and Open Items
==============================

Both levels pass the sign-off command's release bars (lane r34, top r36),
every clock target is met across both levels, and flat timing across both
levels meets every mode and corner. The known limitations and open items
are listed below, each with its best figure.

==================================  ==========================================================
Item                                Status
==================================  ==========================================================
lane input checks in the views      the lane's timing views carry its 5% derates in their
                                    input checks, but hold each check at one input slew; at
                                    the lane's real input slew its own register reads some
                                    4 ps more setup, and the capture clock at the lane pin
                                    some 3.5 ps more (r34). The top's last repair round
                                    covers the difference on every lane input it reads under
                                    15 ps; timed with the views rather than flat, lane-input
                                    setup reads some 7.5 ps optimistic
timing margins                      flat setup +5.8 ps at SS and flat hold +4.8 ps at
                                    FF (r36); the top alone +11.3 ps and +5.0 ps, the lane
                                    alone +10.8 and +4.4 ps (r26); core_clk insertion 592.2 ps
                                    against 600 ps
flat hold in shift                  met with the paths into the lane mux legs' first stages
                                    not timed for hold in shift (section 4.4)
lane input slew                     80 ps limit on every data input in the lane's timing
                                    views, checked at the top's sign-off (r26 onward)
SRAM model                          abstract and typical-only Liberty, so SRAM paths and the
                                    SRAM share of power and IR drop are estimates
test clock muxes                    no glitch protection, ``scan_mode`` changes only with
                                    all clocks stopped (section 7.1)
surviving mutants                   five survive the benches at the two levels (lane 7 and
                                    13, top 18, 100 and 103); all five are proved
                                    equivalent (``scripts/mutant_proofs.sh``) under the
                                    input rules of Dahlonega-VSE Specification, section
                                    15: top 18 for at least 3 core_clk edges in each
                                    apb_clk period, lane 7 with ``scan_en`` low
stuck-at coverage                   99.38% in the lane, 66.13% on the top's own cells (r39,
                                    own generator, full-scan capture model); the SRAMs have
                                    no test access and hold a quarter of the top's faults;
                                    10 top faults in 4 classes stay undecided at a 900 s
                                    SAT limit (r46)
four blocks in step                 the lanes of one block stop and restart on one edge, but
                                    nothing in the block aligns the four blocks (section 10)
clean rebuild                       ``make signoff`` from a clean checkout takes about 9.5
                                    hours on the build machine (r37, run in two parts, which
                                    reproduced both levels bit for bit)
unloaded clock buffer               in r36 one core_clk buffer of the top
                                    (``clkbuf_2_0__f_core_root_regs_leaf_split15165``,
                                    BUFx12, behind two BUFx2 delay buffers) drives no load:
                                    the top's second repair session split its leaf, which
                                    had one register, for clock slew; the half moved to the
                                    new twin buffer was that one register. Its input is
                                    timed as a load on its branch; it costs power and area,
                                    no timing. The split script still splits a one-register
                                    leaf (a change there rebuilds the top's repair rounds)
==================================  ==========================================================

``signoff/pending`` is empty: the flat timing item left it with r35, and the
clock item with r33.
