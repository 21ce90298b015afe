=================================
Dahlonega-VSE Ports and Registers
=================================

1. Top Ports
============

The top (``dvse_top``) has the ports below. Vectors, APB, clocks, resets and
scan enter on the south edge, and the pins leave on the north edge. Lane i uses
bits 32i+31 to 32i of each pin bus and bit i of ``pin_valid``.

=================  =====  =====  ===============  =====  ============================================
Port               Dir    Width  Clock            Edge   Description
=================  =====  =====  ===============  =====  ============================================
core_clk           in     1      clock            south  main clock, 888.9 ps
pin_clk            in     1      clock            south  board clock, 1,250 ps, asynchronous
apb_clk            in     1      clock            south  APB clock, 10 ns, asynchronous
scan_clk           in     1      clock            south  shift clock, 10 ns
core_rst_n         in     1      asynchronous     south  core reset, active low
pin_rst_n          in     1      asynchronous     south  pin-side reset, active low
apb_rst_n          in     1      asynchronous     south  APB reset, active low
s_axis_tdata       in     256    core_clk         south  stream data
s_axis_tuser       in     8      core_clk         south  bit 0 marks a header, bits 7:1 reserved
s_axis_tlast       in     1      core_clk         south  last beat of a test
s_axis_tvalid      in     1      core_clk         south  beat valid
s_axis_tready      out    1      core_clk         south  beat accepted
apb_psel           in     1      apb_clk          south  APB select
apb_penable        in     1      apb_clk          south  APB enable
apb_pwrite         in     1      apb_clk          south  1 = write
apb_paddr          in     16     apb_clk          south  byte address, bits 1:0 ignored
apb_pwdata         in     32     apb_clk          south  write data
apb_prdata         out    32     apb_clk          south  read data
apb_pready         out    1      apb_clk          south  transfer done
apb_pslverr        out    1      apb_clk          south  transfer error, valid with ``apb_pready``
irq                out    1      apb_clk          south  interrupt, active high
pin_drive          out    256    lane_clk         north  pin drive value
pin_drive_en       out    256    lane_clk         north  1 = pin driven
pin_valid          out    8      lane_clk_free    north  1 = a new row is on the lane's pins
pin_in             in     256    lane_clk_free    north  board response
scan_mode          in     1      static           south  1 = shift mode clocking
scan_en            in     1      scan_clk         south  1 = shift
scan_in            in     48     scan_clk         south  bits 5i+4 to 5i lane i, bits 47:40 top
scan_out           out    48     scan_clk         south  as ``scan_in``
=================  =====  =====  ===============  =====  ============================================

The periods are the rated ones. A clock may run slower, within the ranges of
Dahlonega-VSE Specification, section 6.1. The port timing budgets are the
specification's (Dahlonega-VSE Specification, section 10).

2. Lane Ports
=============

The lane (``dvse_lane``) has the ports below. The pin ports are on its north
edge and all others on its south edge.

=================  =====  =====  ===============  ============================================
Port               Dir    Width  Clock            Description
=================  =====  =====  ===============  ============================================
core_clk           in     1      clock            mux leg 0, FIFO write side, core half of
                                                  the handshakes
pin_clk            in     1      clock            mux leg 1
core_rst_n         in     1      asynchronous     raw reset, clears mux leg 1 only
pin_rst_n          in     1      asynchronous     raw reset, clears mux leg 1 only
vec_rst            in     1      core_clk         synchronous reset of the lane's core side
vec_push           in     1      core_clk         write ``vec_data`` into the vector FIFO
vec_data           in     128    core_clk         row slice, layout as the stream slice
lane_run           in     1      sel_clk          opens the stall gate for the next cycle
lane_rst           in     1      sel_clk          synchronous reset of all lane-clock
                                                  registers, opens the stall gate
clock_select       in     1      core_clk         0 = core_clk, 1 = pin_clk, level
clock_force        in     1      core_clk         1 = force leg 0, clears leg 1, level
clock_select_done  out    1      mux              selected leg on and the other off
rec_valid          out    1      core_clk         record available
rec_ready          in     1      core_clk         record taken
rec_data           out    80     core_clk         stamp in bits 79:32, fail mask in 31:0
cfg_req            in     1      core_clk         request, held until ``cfg_ack``
cfg_write          in     1      core_clk         1 = write, shared by all lanes
cfg_addr           in     8      core_clk         register index, shared
cfg_wdata          in     32     core_clk         write data, shared
cfg_ack            out    1      core_clk         one-cycle acknowledge
cfg_rdata          out    32     core_clk         read data, valid with ``cfg_ack``
scan_mode          in     1      static           shift mode clocking
scan_en            in     1      scan_clk         shift
scan_in            in     5      scan_clk         five chains
scan_out           out    5      scan_clk         five chains
pin_drive          out    32     lane_clk         pin drive value
pin_drive_en       out    32     lane_clk         1 = pin driven
pin_valid          out    1      lane_clk_free    1 = a new row is on the pins
pin_in             in     32     lane_clk_free    board response
=================  =====  =====  ===============  ============================================

``vec_rst`` of all eight lanes comes from one register in the top. The lane has
no back-pressure output. The top issues ``vec_push`` only while the vector FIFO
has room, from the occupancy count in the stall controller. In lockstep a slot
may be written from the core_clk edge after the lane_clk edge that popped it.
In freerun the top writes it only after the pop count has passed its
synchronizer into core_clk. A record is
transferred on a core_clk edge at which ``rec_valid`` and ``rec_ready`` are
both high.

3. Vector Stream
================

The stream follows AXI4-Stream without ``tkeep``, ``tstrb``, ``tid`` and
``tdest``. A beat is transferred on a core_clk edge at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. ``s_axis_tready`` is low while the block
is not ready after a reset, and while the ingest buffer is full because the
banks hold 512 rows. The commands, the slice layout, the error cases and the
use of ``s_axis_tlast`` are given in Dahlonega-VSE Specification, section 2.

4. APB and Top Registers
========================

4.1 APB Transfers
-----------------

The slave follows APB with ``apb_pready`` and ``apb_pslverr``. All transfers
are 32 bits wide, and ``apb_paddr[1:0]`` is ignored. The slave launches each
access at the setup-phase edge and carries it into core_clk by a toggle
handshake, so every transfer has wait states. ``apb_prdata`` is valid in the
cycle in which ``apb_pready`` is 1 for a read. ``apb_prdata`` and
``apb_pslverr`` change only in a cycle with ``apb_pready`` = 1, and keep the
last transfer's values until the next one ends. The transfer lengths, setup
phase included, are given below.

===========================================  =============================================
Access                                       apb_clk cycles
===========================================  =============================================
top register, unmapped address, error        5 (3 wait states)
fail-log record register                     5, longer while the merger writes the log,
                                             by at most 256 core_clk cycles
lane register                                5 or 6
lane register, timed out                     28 (``apb_pready`` in the 27th access cycle)
===========================================  =============================================

An access ends with ``apb_pslverr`` = 1 in the cases below, and then a write
has no effect and a read returns 0:

* The address is unmapped.
* ``CONTROL`` is written while ``STATUS.mode_busy`` is 1.
* A lane access gets no ``cfg_ack`` within 256 core_clk cycles (section 5.1).
* A lane access is made while a timed-out access to that lane is still pending.
* The access is made while the logic behind it is in reset (section 6).

A write to a read-only register is ignored, and a read of a write-only register
returns 0. Both end without error.

``irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit by bit, registered
in core_clk and passed through a two-flop synchronizer in apb_clk. It follows
an event by one core_clk cycle and two to three apb_clk cycles.

4.2 Register Map
----------------

The top registers are listed below. Addresses are byte addresses of 32-bit
words, and reset values are those seen once the block is ready after
``core_rst_n``.

============  ============  ======  ===========  ==================================================
Address       Name          Access  Reset        Description
============  ============  ======  ===========  ==================================================
0x0000        ID            RO      0x44560001   block identifier
0x0004        CONTROL       RW      0x00000000   halt, mode, clock force
0x0008        STATUS        RO      0x00000054   block state
0x000C        IRQ_STATUS    RW1C    0x00000000   interrupt events
0x0010        IRQ_ENABLE    RW      0x00000000   interrupt enables
0x0014        ROW_COUNT     RO      0x00000000   rows pushed to the lanes since the datapath
                                                 reset, 32-bit wrapping
0x0018        LOST_ROWS     RO      0x00000000   rows written to the banks and not yet
                                                 popped by the lanes at the last mode-change
                                                 abort, bits 9:0
0x0020        LOG_COUNT     RO      0x00000000   records held, 0 to 256
0x0024        LOG_OVERFLOW  RO      0x00000000   records not written because the log was
                                                 full, 16-bit saturating
0x0028        LOG_POP       WO                   any write frees the oldest record
0x002C        LOG_CLEAR     WO                   any write empties the log and clears
                                                 LOG_OVERFLOW
0x0030        LOG_MASK      RO      0x00000000   oldest record's fail mask
0x0034        LOG_STAMP_LO  RO      0x00000000   oldest record's stamp bits 31:0
0x0038        LOG_STAMP_HI  RO      0x00000000   oldest record's stamp bits 47:32 and lane
0x1000 to     lane 0 to 7                        lane registers at 0x1000 + 0x400 x lane +
0x2FFF                                           4 x index (section 5.2)
============  ============  ======  ===========  ==================================================

All other addresses (0x001C, 0x003C to 0x0FFF and 0x3000 to 0xFFFF) are
unmapped.

4.3 Control and Status
----------------------

The fields of ``CONTROL`` are given below. Bits 31:3 read 0.

=====  ============  =====  ==========================================================
Bit    Field         Reset  Description
=====  ============  =====  ==========================================================
0      halt          0      1 = no new row is played, and all lanes stop on one edge
                            (Dahlonega-VSE Specification, section 3.4)
1      mode          0      0 = lockstep (core_clk), 1 = freerun (pin_clk), and a
                            change starts the mode-change sequence
2      clock_force   0      1 = all nine clock muxes forced to core_clk and the
                            datapath held in reset, with mode reading 0
=====  ============  =====  ==========================================================

The mode-change sequence, its abort and the use of ``clock_force`` are given in
Dahlonega-VSE Specification, section 9.

The fields of ``STATUS`` are given below. Bits 31:7 read 0.

=====  ============  =====  ==========================================================
Bit    Field         Ready  Description
=====  ============  =====  ==========================================================
0      running       0      ``lane_run``, synchronized (2 core_clk cycles late)
1      mode_busy     0      a mode change or its abort is in progress
2      clocks_match  1      all nine muxes report the leg named by the current
                            select (0 during a switch)
3      forced        0      ``CONTROL.clock_force`` is set or a mode change is
                            aborting
4      idle          1      decoder without a command, bank fill 0, lane FIFOs empty
5      log_full      0      the log holds 256 records
6      ready         1      the datapath is out of reset
=====  ============  =====  ==========================================================

4.4 Interrupts
--------------

``IRQ_STATUS`` and ``IRQ_ENABLE`` share the bits below, and bits 31:6 read 0.
Writing 1 to a bit of ``IRQ_STATUS`` clears it. An event in the same cycle as
the clearing write leaves the bit set, and ``log_not_empty`` is set again in
each cycle in which the log holds a record.

=====  ==============  ================================================================
Bit    Field           Set when
=====  ==============  ================================================================
0      test_done       the block becomes idle after a beat with ``s_axis_tlast``
1      stream_error    the decoder drops a beat or ends a literal early
2      log_not_empty   the log holds at least one record
3      log_overflow    a record is counted in ``LOG_OVERFLOW``
4      mode_done       a mode-change sequence completes
5      mode_abort      a mode-change sequence is aborted
=====  ==============  ================================================================

4.5 Fail Log Registers
----------------------

``LOG_MASK``, ``LOG_STAMP_LO`` and ``LOG_STAMP_HI`` read the oldest record from
the SRAM at each access and read 0 when the log is empty. The fields of
``LOG_STAMP_HI`` are given below.

=======  =========  ======================================
Bits     Field      Description
=======  =========  ======================================
15:0     stamp_hi   stamp bits 47:32
18:16    lane       lane that wrote the record
31:19               0
=======  =========  ======================================

``LOG_POP`` has no effect when the log was empty at the start of its cycle.
``LOG_CLEAR`` sets ``LOG_COUNT`` and ``LOG_OVERFLOW`` to 0. A datapath reset
empties the log too. The three record registers keep their values until
``LOG_POP`` or ``LOG_CLEAR``, so they can be read in any order.

5. Lane Registers
=================

5.1 Configuration Bus
---------------------

The CSR drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` to all eight lanes
and a separate ``cfg_req`` to each. The bus is valid in the first cycle of
``cfg_req``, and the lane captures it there. ``cfg_req`` stays high until the
lane answers with a one-cycle ``cfg_ack`` (with ``cfg_rdata`` for a read),
falls in the next cycle and stays low for at least one cycle before the next
request to that lane. The lane crosses the request into lane_clk_free by a
toggle handshake, and its registers live on lane_clk_free. A lane therefore
answers while it is stalled, but not while its mux has no clock.

The lane takes a request at a core_clk edge C0 with ``cfg_req`` high, no access
pending and ``cfg_ack`` low. In lockstep a write takes effect at C0+4, and
``cfg_ack`` is high in the cycle after C0+8. In freerun the answer takes at
most 5 lane_clk_free cycles and 3 core_clk cycles, plus one cycle of each clock
for synchronizer phase (about 11 ns). ``cfg_rdata`` is defined only for reads.
After a datapath reset the lane takes no request until its core side has left
reset, which is 3 core_clk edges after ``lane_rst`` falls in lockstep, and a
waiting request is taken at the next edge. A request made earlier is not lost.

When ``cfg_ack`` has not arrived 256 core_clk cycles after ``cfg_req`` rose,
the APB access ends with PSLVERR. The request stays pending in the lane, which
keeps at most one access outstanding. When the lane clock runs again the access
completes, and a timed-out write then takes effect. The top discards the late
``cfg_ack``. Until it arrives, a further access to that lane ends with PSLVERR
without reaching the lane. Accesses to other lanes are not affected.

5.2 Register List
-----------------

Lane registers are addressed at 0x1000 + 0x400 x lane + 4 x index. Their reset
values are set by the datapath reset. The registers are listed below.

===========  ================  ======  ======  ===============================================
Index        Name              Access  Reset   Description
===========  ================  ======  ======  ===============================================
0x00         FORMAT0           RW      0       bits 2p+1:2p are the format of pin p, 0 to 15
0x01         FORMAT1           RW      0       bits 2(p-16)+1:2(p-16) are the format of pin
                                               p, 16 to 31
0x02         DEN_OVR_EN        RW      0       bit p = 1 overrides the drive enable of pin p
0x03         DEN_OVR_VAL       RW      0       bit p is the drive enable of pin p when
                                               overridden
0x04         EXPECT_DELAY      RW      1       bits 4:0, written values clamp to 1 to
                                               ``EXPECT_DEPTH`` (24), written only as
                                               Dahlonega-VSE Specification, section 4.4
                                               allows
0x05         COMPARE_CTRL      RW      1       bit 0 = compare enable, bits 31:1 read 0
0x06         COUNTER_CLEAR     WO              any write clears FAIL_COUNT0 to 31 and
                                               RECORD_DROPS
0x07         RECORD_DROPS      RO      0       bits 15:0, records dropped, saturating
0x08         STAMP_LO          RO      0       rows compared since the lane reset, bits 31:0
0x09         STAMP_HI          RO      0       bits 15:0 hold bits 47:32 of the same count
0x20..0x3F   FAIL_COUNT0..31   RO      0       bits 15:0, fails of pin p = index - 0x20,
                                               saturating
===========  ================  ======  ======  ===============================================

Other indices read 0 and ignore writes, without error. The format codes,
``EXPECT_DELAY`` and the compare are defined in Dahlonega-VSE Specification,
section 4. ``EXPECT_DELAY`` takes bits 4:0 of the write data, and a read
returns the clamped value. ``FAIL_COUNT``, ``RECORD_DROPS`` and ``STAMP_HI``
read zero-extended. The stamp count is the stamp that the next compared row
will get. ``STAMP_LO`` and ``STAMP_HI`` are read by separate accesses while
rows may be compared, so software reads ``STAMP_HI``, ``STAMP_LO`` and
``STAMP_HI`` again to get a consistent value.

6. Ports During and After Reset
===============================

No port accepts a transfer while the logic behind it is in reset. What each
reset does and the time to ready are given in Dahlonega-VSE Specification,
section 8. The ports behave as below.

================  ==============================================================================
Port              Behaviour
================  ==============================================================================
s_axis_tready     0 from the assertion of the datapath reset until the block is ready, which
                  includes the end of ``lane_rst`` synchronized back to core_clk
apb_pready,       while the APB slave is in reset (``apb_rst_n`` or ``core_rst_n`` low, until
apb_pslverr,      its synchronizer releases), each access ends at once with ``apb_pready``
apb_prdata        = 1, ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. While the CSR is in reset
                  all accesses end with PSLVERR, and while the datapath is in reset a lane
                  access ends with PSLVERR. Top registers answer normally during
                  ``pin_rst_n`` alone.
irq               0 from the third apb_clk edge after ``core_rst_n`` asserts, and after the
                  release, since ``IRQ_ENABLE`` is 0. ``apb_rst_n`` does not affect it.
pin_valid         0 from the first lane_clk_free edge after the datapath reset asserts until the
                  first row is played, in both modes. In freerun that is the first edge after
                  the muxes reopen. While lane_clk_free is stopped it holds its last value, so
                  the board ignores it from a datapath reset until it reads 0, which comes
                  within 4 pin_clk cycles after ``pin_rst_n`` is released in freerun.
pin_drive,        0 (pins not driven) from the third lane_clk edge with ``lane_rst`` high until
pin_drive_en      the first valid row reaches the output register
================  ==============================================================================

7. Requests That Meet
=====================

Where two requests meet on one address or resource, the outcome is given below.

===============================  ==================================================================
Requests                         Outcome
===============================  ==================================================================
bank reader and writer on one    the reader goes first, and the writer waits one cycle
parity in one cycle
merger write and APB read of     the write goes first, and the read waits one cycle, which adds a
the fail-log SRAM in one cycle   wait state
LOG_POP and a merger write in    both take effect. The merger decides on the count at the start
one cycle                        of the cycle, so with 256 records held the record is counted in
                                 ``LOG_OVERFLOW``. On an empty log the pop has no effect and the
                                 record is written.
LOG_CLEAR and a merger write in  the record written in that cycle is kept as the first record of
one cycle                        the emptied log
LOG_CLEAR and LOG_POP            they are serialized by APB, and the log is empty after both
records of different lanes       the order in the log between lanes is free. Records of one lane
                                 keep stamp order.
register write during a mode     a write to ``CONTROL`` ends with PSLVERR and changes nothing. Other
change                           top registers are written normally. A lane access waits for the
                                 lane's clock and ends within the time-out.
mode change while pin_clk is     the sequence aborts after 256 core_clk cycles and ends in
stopped                          lockstep, with ``mode_abort`` set and ``LOST_ROWS`` loaded
CONTROL write of mode 1 and      mode stays 0 without error, and the datapath stays in reset
clock_force 1
lane access while the lane is    answered normally, because the lane registers run on
stalled                          lane_clk_free
lane access while the lane's     ends with PSLVERR after 256 core_clk cycles, completes in the lane
clock is stopped                 when its clock runs again (section 5.1)
lane register write during       takes effect at one lane_clk_free edge. Which row is the first
traffic                          to use the new value is free. ``EXPECT_DELAY`` is written as
                                 Dahlonega-VSE Specification, section 4.4 requires.
COUNTER_CLEAR and a fail at one  the clear wins, and that fail is not counted
lane_clk_free edge
IRQ_STATUS clear and an event    the bit stays set
in one cycle
two or three resets together     the union of their effects. The releases may come in any order,
                                 and the time to ready counts from the last one.
AXI4-Stream beat in the first    not taken, because ``s_axis_tready`` stays 0 until the block is
cycle after a reset ends         ready
APB access in the first cycle    after ``apb_rst_n`` or ``core_rst_n``, an access whose setup phase
after a reset ends               is at the first or second apb_clk edge after the release ends with
                                 PSLVERR and no effect. One at the third edge is served, unless
                                 the last of ``apb_rst_n`` and ``core_rst_n`` rose within 3
                                 core_clk cycles before the first apb_clk edge after it, and then
                                 it may end with PSLVERR and no effect. From the fourth edge on
                                 all are served. Lane registers answer without error once
                                 ``STATUS.ready`` is 1.
===============================  ==================================================================
