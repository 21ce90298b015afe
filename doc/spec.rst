===========================
Dahlonega-VSE Specification
===========================

1. Function
===========

Dahlonega-VSE is the vector streaming and compare engine of the emulation
accelerator. The host sends compressed test vectors on a 256-bit AXI4-Stream.
The block expands them into rows of 1,024 bits, four bits for each of 256
design pins (drive, drive enable, expect and mask), and plays one row in each
lane clock cycle while the host keeps up. Eight lanes of 32 pins drive the
pins, capture the board's response, compare it with the expected bits after a
programmable delay, count fails per pin and return a record for each row with a
failing pin. The top merges the records into a fail log that software reads
over APB. The accelerator carries four such blocks, 1,024 pins in all.

The block is built in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C) and
has two levels. The lane (``dvse_lane``) is hardened once and placed eight
times in one orientation as ``u_lane_0`` to ``u_lane_7``. The top
(``dvse_top``) contains the shared logic and all 17 SRAMs. The lane was
planned at about 24,000 cells and the top's own logic at about 17,000 cells.
The lane parameter ``EXPECT_DEPTH`` (accepted range 8 to 24) sets the depth of
the expect delay line, which moves the lane size most. The first synthesis gave
9,355, 10,893 and 12,512 lane cells at depths 8, 16 and 24, all well under the
plan, so the depth is set to 24, the nearest. The top instantiates the lanes
without overriding it.

The top contains the units below. All run on core_clk except the APB slave and
the stall controller.

==================  ===========  ==========================================================
Unit                Clock        Function
==================  ===========  ==========================================================
dvse_ingest         core_clk     AXI4-Stream skid buffer and header parse
dvse_decoder        core_clk     row generation, one 128-bit slice per lane with an assembly
                                 register and the last two literal rows
dvse_bank_pair (8)  core_clk     two SRAMs for even and odd rows, write data, read select,
                                 read register, push to the lane
dvse_bank_ctrl      core_clk     write and read pointers, parity arbitration, bank fill,
                                 FIFO credit
dvse_stall_ctrl     sel_clk      push and pop counts, run decision, ``lane_run`` and
                                 ``lane_rst``
dvse_fail_merger    core_clk     round-robin over the lanes' records, fail-log writes
dvse_apb_slave      apb_clk      APB slave, toggle handshake into core_clk
dvse_csr            core_clk     registers, mode-change sequence, lane configuration bus,
                                 fail-log reads, access time-out
==================  ===========  ==========================================================

The lane contains the units below.

==================  ======================  ===============================================
Unit                Clock                   Function
==================  ======================  ===============================================
dvse_vector_fifo    core_clk / lane_clk     8 rows of 128 bits, written on core_clk, read
                                            on each lane_clk edge
dvse_clock_mux      core_clk, pin_clk       glitch-free select, output ``lane_clk_free``
dvse_clock_gate     lane_clk_free           stall gate, output ``lane_clk``
dvse_formatter      lane_clk                pin format, drive-enable override, north
                                            output register
dvse_capture        lane_clk_free           ``pin_in`` capture register
dvse_expect_delay   lane_clk_free           ``EXPECT_DEPTH`` x 65-bit delay line
dvse_compare        lane_clk_free           masked compare
dvse_fail_counters  lane_clk_free           32 saturating 16-bit counters
dvse_fail_record    lane_clk_free /         row stamp, 8 x 80-bit record FIFO, drop
                    core_clk                counter
dvse_lane_csr       core_clk /              configuration bus and lane registers
                    lane_clk_free
==================  ======================  ===============================================

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind the wrappers ``dvse_sram_256x128`` (fakeram_256x128),
``dvse_clock_gate``, ``dvse_clock_mux``, ``dvse_test_clock_mux``, ``dvse_sync``
and ``dvse_reset_sync``. Kit cells are instantiated only inside these wrappers.
The SRAM wrapper returns read data after the rising edge that follows the read,
like the macro.

2. Vector Stream
================

2.1 Commands
------------

A beat is accepted on core_clk when ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. Each command starts with a header beat, marked by
``s_axis_tuser[0]`` = 1, which carries the opcode in ``s_axis_tdata[7:0]`` and
a 32-bit count n in ``s_axis_tdata[63:32]``. The other header bits and
``s_axis_tuser[7:1]`` are reserved and ignored. The opcodes are listed below.

======  =========  ============  ==============================================================
Code    Command    Data beats    Rows emitted
======  =========  ============  ==============================================================
0x01    LITERAL    4n            n rows taken from the data beats
0x02    REPEAT     0             n copies of the last literal row
0x03    ALTERNATE  0             n rows, alternately the second-last and the last literal row,
                                 starting with the second-last
0x04    FLUSH      0             n rows with the last literal row's drive and drive-enable
                                 bits and every mask bit set
======  =========  ============  ==============================================================

Beat k (0 to 3) of a literal row carries the slice of lane 2k in
``s_axis_tdata[127:0]`` and that of lane 2k+1 in ``s_axis_tdata[255:128]``. A
count of 0 emits no rows. The 128-bit slice of a lane has the layout below,
which is also the layout of ``vec_data`` and of each bank word. Pin p uses bit
p of each field.

=========  ===========  =====================================
Bits       Field        Meaning for pin p
=========  ===========  =====================================
[31:0]     drive        value driven
[63:32]    drive_en     1 = pin driven
[95:64]    expect       expected response
[127:96]   mask         1 = not compared
=========  ===========  =====================================

The decoder keeps the last two literal rows as its history. REPEAT, ALTERNATE
and FLUSH read the history and do not change it, and after reset both history
rows are all zero. For example, literal rows A and B followed by REPEAT 1 and
ALTERNATE 2 give the rows A, B, B, A, B. After the same two literals, FLUSH 8
followed by REPEAT 5 gives five copies of B with the mask bits of B, and those
rows are compared.

2.2 Stream Errors
-----------------

The decoder handles three malformed cases, and each sets
``IRQ_STATUS.stream_error``:

* A header with an unknown opcode is dropped.
* A data beat that arrives where a header is expected is dropped.
* A header that arrives while a LITERAL still expects data beats ends that
  literal. The rows that it completed are played and enter the history, the
  unfinished row is discarded, and the header is taken as a new command.

2.3 End of Test
---------------

``s_axis_tlast`` marks the last beat of a test. The first time after that beat
that the block is idle (decoder without a command in progress, bank fill 0 and
every row read from the banks popped by the lanes), ``IRQ_STATUS.test_done`` is
set. In lockstep this happens at the edge that pops the last row from the lane
FIFOs. The compares of the last rows follow it by up to ``EXPECT_DELAY`` + 2
lane_clk_free cycles, and their records reach the log after that (section 4.5).
A datapath reset cancels a ``test_done`` that is still pending.

When the lane clock stops, the last two rows popped stay in the lane's drive
pipeline (section 4.2), and N rows popped put N - 2 rows on the pins. A test
therefore ends with FLUSH 2 or more to bring its last literal row to the pins
and the compare.

2.4 Compression and Throughput
------------------------------

Compression is the number of expanded row bits over all stream bits, headers
included. At 256 stream bits per core_clk cycle, one row per cycle needs 4:1.

The decoder holds one running command (REPEAT, ALTERNATE or FLUSH), one literal
row being assembled and one completed literal row waiting to be emitted. It
emits at most one row per cycle, a row of the running command first and the
waiting literal row otherwise. It takes beats from the ingest buffer by the
rules below.

* A LITERAL header, and any header with a count of 0, is taken at once.
* The second to fourth beats of a literal row are taken at once. The first
  beat of a row is taken only while no completed row waits, or in the cycle
  that emits the waiting row.
* A REPEAT, ALTERNATE or FLUSH header is taken only in a cycle in which the
  running command, if any, emits its last row and the waiting literal row, if
  any, is emitted.

A command taken at one edge emits its first row in the next cycle, and so does
a literal row completed at one edge when no command runs. One row per cycle at
4:1 is therefore reached only by streams in which each LITERAL has a count of 1
and follows a REPEAT, ALTERNATE or FLUSH of 5 rows or more, and by streams of
those commands alone. LITERAL 1 followed by REPEAT 5, and LITERAL 1 followed by
ALTERNATE 5, are both six beats for six rows (4:1) and play at one row per
core_clk cycle in lockstep. Other streams play more slowly, even at more than
4:1. Each further row of a literal costs about 3 cycles, and a command of fewer
than 5 rows before a literal costs the cycles that it lacks. The groups below
are repeated with ``s_axis_tvalid`` held high in lockstep. The rate is the
steady one, rows over cycles for one group, and the figure of run
``lockstep_rates`` counts rows at the pins over a window of 1,000 core_clk
cycles, so it lies within a few rows of it depending on where the window starts.

========================================  =====  ====  ===========  ==============
Group                                     Beats  Rows  Compression  Rows per
                                                                    1,000 cycles
========================================  =====  ====  ===========  ==============
LITERAL 1 + REPEAT 5                      6      6     4:1          1,000
LITERAL 1 + REPEAT 2 + ALTERNATE 5        7      8     4.6:1        1,000
REPEAT 1, REPEAT 5 or ALTERNATE 1 alone   1      1-5   4:1 to 20:1  1,000
LITERAL 1 + REPEAT 2 + ALTERNATE 4        7      7     4:1          875 (7 in 8)
LITERAL 3 + REPEAT 40                     14     43    12.3:1       878 (43 in 49)
LITERAL 2 + REPEAT 40                     10     42    16.8:1       933 (42 in 45)
LITERAL 2 + REPEAT 12                     10     14    5.6:1        824 (14 in 17)
LITERAL 1 + REPEAT 3 + ALTERNATE 3        7      7     4:1          778 (7 in 9)
LITERAL 2 + REPEAT 8                      10     10    4:1          769 (10 in 13)
LITERAL 1 + ALTERNATE 1 + LITERAL 1 +     12     12    4:1          750 (12 in 16)
ALTERNATE 9
LITERAL 1 + REPEAT 4 + ALTERNATE 2        7      7     4:1          700 (7 in 10)
========================================  =====  ====  ===========  ==============

Below 4:1 the lane clock stalls, and a stream of LITERAL n commands alone gives
n / (4n + 1) rows per cycle. In freerun the block plays one row per pin_clk
cycle (about 711 rows per 1,000 core_clk cycles) while the stream keeps up.

3. Vector Banks and Row Pipeline
================================

3.1 Banks
---------

Rows are numbered in the order they are emitted. Row r is written to bank r mod
2 of each of the eight pairs at address (r div 2) mod 256. The sixteen banks
thus form two logical banks of 256 words of 1,024 bits and hold 512 rows. The
writer stops while 512 rows are held.

The reader takes rows in order from the parity opposite the writer. When the
reader and the writer want the same parity in one cycle, the reader wins and
the writer waits one cycle, after which the two alternate without conflict.
This happens only after the reader has paused (halt, or the pace of freerun). A
bank read is registered in the pair (R1), and the row is stored into all eight
lane FIFOs at the next edge by ``vec_push`` and ``vec_data``. ``ROW_COUNT``
counts these pushes.

3.2 Pipeline
------------

The latencies of one row through the top are given below in core_clk edges,
counted from the edge at which the beat that completes the row is accepted
(edge 0). That beat is the last data beat of a literal row, or a REPEAT,
ALTERNATE or FLUSH header that finds the decoder idle. The figures hold in
lockstep, and up to the push count in freerun too.

==================================================  ========  ============================
Event                                               Lockstep  Freerun
==================================================  ========  ============================
beat taken by the decoder                           1         1
row offered to the banks                            2         2
row written into its bank                           3         3
earliest bank read                                  4         4
read register R1 loaded, push count incremented     5         5
row stored in the lane FIFOs                        6         6
run set and pop counted                             6         3rd pin_clk edge after the
                                                              push count changes
row popped from the lane FIFOs                      7         4th pin_clk edge
row in the lane output register                     9         pop + 2 pin_clk edges
``pin_valid`` = 1                                   after 9   after that edge
==================================================  ========  ============================

The last two rows assume that the next two rows pop on the two edges that
follow. Otherwise a row moves on with the later pops (section 4.2).

The following rows of a command leave at one per core_clk cycle in lockstep and
one per pin_clk cycle in freerun. A LITERAL 1 whose header is accepted at edge
0 therefore gives ``pin_valid`` = 1 in the cycle after edge 13.

3.3 FIFO Credit Loop
--------------------

The stall controller keeps the only occupancy count of the lane FIFOs. All
eight FIFOs are pushed in one core_clk cycle and popped on one lane_clk edge,
so one push count (core_clk) and one pop count (sel_clk) describe all of them.
The push count advances when R1 is loaded, one edge before the FIFO store. The
run register is set when a row is available after the pop at the current edge
and the block is not halted, and the pop is counted when run is set. Each
lane_clk edge pops one row from each FIFO. Bank control issues a bank read only
while fewer than 8 rows have been read and not yet popped, so a row in the SRAM
or in R1 also holds a credit.

In lockstep the pop count reaches bank control as soon as the pop is counted.
In freerun the pop count sent to core_clk is taken at the lane pop edge, one
sel_clk edge after the run decision, and so counts only rows that the lanes
have popped. A pin_clk that stops between the decision and the pop therefore
cannot return a slot that still holds its row.

The loop from a pop to the read that refills its slot must fit within the eight
rows of the FIFO for one row to be played in each lane cycle. The loop in each
mode is given below. The read decision is registered at edge D, one cycle
before the bank read.

==========  ==================================  ===========================================
Mode        Counts cross                        Loop
==========  ==================================  ===========================================
lockstep    directly, through a mux selected    decision at edge D, bank read in cycle D+1,
            by the mode (timed paths)           push count at D+2, pop counted at D+3, lane
                                                pop at D+4, next decision with the returned
                                                credit at D+4 (a credit is held 4 cycles)
freerun     two-flop Gray synchronizers in      at most 5 core_clk + 4 pin_clk cycles
            each direction                      (9.4 ns), against 10 ns for 8 rows
==========  ==================================  ===========================================

A lane FIFO must not overflow, and must not be read while empty. Assertions in
the RTL check both, and in freerun a further assertion checks that no row is
stored before the lanes have made the pop that frees its slot.

3.4 Halt
--------

``CONTROL.halt`` and the mode-change sequence halt the stall controller through
a two-flop synchronizer on sel_clk. Run falls at the third sel_clk edge after
the halt rises, and that edge makes the last pop. The stall controller reports
itself halted at the fifth edge. After the halt falls, run can rise at the
third sel_clk edge and the first pop follows at the fourth.

4. Lane Datapath
================

4.1 Vector FIFO
---------------

The vector FIFO holds 8 rows of 128 bits. It is written on core_clk when
``vec_push`` is high, at the write pointer, and read at each lane_clk edge. A
row stored at core_clk edge W can be popped at edge W+1 at the earliest.

4.2 Drive Path
--------------

Rows move on the gated lane_clk from the FIFO read register to the format
register and then to the north output register, which drives ``pin_drive`` and
``pin_drive_en``. A row is popped into the read register at lane_clk edge P,
the edge after the sel_clk edge that set run. It reaches the format register at
the next gated edge and the output register at the one after, so it is on the
pins after edge P+2. This is three lane cycles from the FIFO read, against a
limit of four. A stall freezes all three registers. The expect and mask bits
travel with the row to the output stage. The formatter acts on the drive bit of
each pin p as below.

============  ============  =====================================
FORMAT code   Name          ``pin_drive[p]``
============  ============  =====================================
00            normal        drive[p]
01            invert        not drive[p]
10            force low     0
11            force high    1
============  ============  =====================================

When ``DEN_OVR_EN[p]`` is 1, ``pin_drive_en[p]`` is ``DEN_OVR_VAL[p]``.
Otherwise it is drive_en[p] of the row. A pipeline stage without a valid row,
as after a lane reset, leaves the pins undriven (``pin_drive`` and
``pin_drive_en`` 0) whatever the format and override registers hold.

4.3 Row Valid
-------------

A valid bit travels with each row through the gated pipeline and is cleared by
``lane_rst``. ``pin_valid`` is a register on lane_clk_free. It is 1 in the
lane_clk_free cycle after an edge E if, at E, ``lane_run`` was 1, ``lane_rst``
was 0 and the format register held a valid row, so that the output register
took a valid row. It is 0 during stalls, when the pins hold the last row. The
board must advance only on rows with ``pin_valid`` = 1, because a stalled row
cannot otherwise be told from a repeated one.

``pin_valid`` is 0 from the first lane_clk_free edge after a datapath reset
asserts, in both modes, because ``lane_rst`` asserts with the reset (section
8.1). In freerun the reset stops lane_clk_free, and that edge is the first one
after the muxes reopen. While lane_clk_free is stopped (a datapath reset in
freerun, or a stopped pin_clk), ``pin_valid`` holds its last value. The board
must therefore ignore ``pin_valid`` from a datapath reset until it reads 0,
which comes within 4 pin_clk cycles after ``pin_rst_n`` is released in freerun.

4.4 Capture and Compare
-----------------------

Capture, the expect delay, the compare, the fail counters and the write side of
the record FIFO run on lane_clk_free. A stall therefore does not move a
response against its expected bits. The capture register samples ``pin_in`` at
each lane_clk_free edge, and at the same edge the delay line takes
``pin_valid`` with the expect and mask bits of the row in the output register.

``EXPECT_DELAY`` = D (1 to ``EXPECT_DEPTH``) is the number of lane_clk_free
edges from the edge E0 that loads row k into the output register to the edge
E0+D at which the capture register samples that row's response. D thus covers
the board round trip, capture included. With D = 1 the board returns ``pin_in``
within the cycle, and with D = 4 it passes the response through three registers
on the lane clock. The longest round trip that can be compared is
``EXPECT_DEPTH`` cycles (24). The sample taken at E0+D is compared for each pin
p as
below.

::

    fail[p] = valid and compare_enable and not mask[p] and (captured[p] xor expect[p])

where valid, expect and mask are those of row k, captured is the capture
register and compare_enable is ``COMPARE_CTRL[0]``. A row held during a stall
is compared once, because the delay line takes it with valid = 0 after its
first cycle. A change of ``EXPECT_DELAY`` with rows in flight can drop or
repeat compares, so it is written only while the block is idle, and at least
``EXPECT_DELAY`` lane_clk_free cycles after ``STATUS.idle`` reads 1.

4.5 Fail Counters and Records
-----------------------------

The fail bits are registered at edge E0+D+1. At E0+D+2 the counters and the
stamp advance and the record is written. Each pin has a 16-bit saturating fail
counter, which is incremented on each compared row with fail[p] set.

When any fail bit of a row is set, the lane writes a record into its record
FIFO (Gray pointers, written on lane_clk_free, read on core_clk). The FIFO has
8 entries and an output register, so up to 9 records wait in a lane. A record
holds the stamp in bits [79:32] and the fail mask in bits [31:0]. The stamp is
the 48-bit index k of the compared row, counted over valid rows since the lane
reset. The first row played after reset has stamp 0, and one row has the same
stamp in all lanes. ``rec_valid`` rises three core_clk edges after the record
is written, about E0+D+5 in lockstep. When the 8 entries are full the record is
dropped and ``RECORD_DROPS`` (16-bit saturating) counts it, so the first 9
records of a lane are never dropped. The write side sees a read two or three
lane_clk_free edges late, so a record written in that time after a read of a
full FIFO may still be dropped. The fail counters count all fails whether or
not the record is kept.

5. Fail Log
===========

The merger takes at most one record per core_clk cycle from the lanes' record
FIFOs, in round-robin order starting after the lane last granted. A grant to a
lane whose FIFO has just emptied costs one cycle. While the log holds fewer
than 256 records, the merger writes the record into the fail-log SRAM at the
write pointer, with the lane number in bits [82:80], the stamp in [79:32] and
the fail mask in [31:0]. Otherwise the record is discarded and counted in
``LOG_OVERFLOW`` (16-bit saturating). The log thus stops rather than wraps,
and a burst of fails keeps the earliest records of each lane. Records of one
lane appear in stamp order, and the order between lanes is free.

Software reads the oldest record through ``LOG_MASK``, ``LOG_STAMP_LO`` and
``LOG_STAMP_HI`` and frees it with ``LOG_POP``. The registers, and the outcome
when the merger and software meet on the log, are given in Dahlonega-VSE Ports
and Registers, sections 4.5 and 7.

6. Clock Structure
==================

6.1 Clocks
----------

The clock ports and the SDC clock names are equal. The clocks are listed below.

=========  ==========  ======================================  =================================
Clock      Period      Source                                  Reaches
=========  ==========  ======================================  =================================
core_clk   888.9 ps    chip PLL, port                          top logic, 17 SRAMs, lane core
                                                               side, mux leg 0
pin_clk    1,250 ps    board through the chip clock network,   mux leg 1 in each lane and in
                       asynchronous to core_clk, port          the top
apb_clk    10 ns       fabric, asynchronous, port              APB slave
scan_clk   10 ns       tester, port                            all flops in shift mode
lane_clk   selected    generated at each lane mux output       lane registers
                       (net ``lane_clk_free``) and after the
                       stall gate (net ``lane_clk``)
sel_clk    selected    generated at ``u_sel_clock_mux`` in     stall controller
                       the top
=========  ==========  ======================================  =================================

Each clock may run slower than rated, never faster: pin_clk at any period from
1,250 ps to 20 ns, core_clk up to 1,900 ps and apb_clk up to 10.3 ns. The rates
of section 2.4 and the APB transfer lengths hold at the rated periods.

6.2 Clock Mux
-------------

``dvse_clock_mux`` selects core_clk (leg 0, ``clock_select`` = 0) or pin_clk
(leg 1, ``clock_select`` = 1). Each leg is an AND of its clock with an enable
flop clocked on the falling edge of that clock, and the two legs are ORed. The
select is synchronized into the domain of each leg with the other leg's enable
as feedback, so a leg opens only after the other has closed.

The leg-1 enable flop and its synchronizer are cleared asynchronously by the
datapath reset (``core_rst_n`` or ``pin_rst_n`` low, before synchronization)
and by ``clock_force``. A stopped pin_clk therefore cannot hold leg 1 open.
``scan_mode`` forces leg 0 on and leg 1 off by gating. ``clock_select_done`` is
1 when the leg named by the select is enabled and the other is off. The gates
and enable flops are kit cells instantiated in the wrapper, to keep synthesis
from restructuring the clock path. The enable flops and the mux synchronizers
are not scan flops.

A change of the select takes effect after two falling edges of the old clock
and two of the new, and ``clock_select_done`` follows within 5 core_clk cycles
in either direction. It is combinational from the enable flops and falls as
soon as the select changes. When the mux switches in either direction, no
lane_clk pulse may be shorter than 45% of the faster source's period, which is
400 ps. Only a change of the select is glitch-free. A reset or ``clock_force``
clears leg 1 asynchronously and may cut a pin_clk high phase short, which is
harmless because the datapath is then in reset.

6.3 Stall Gate and sel_clk
--------------------------

``dvse_clock_gate`` follows the mux in each lane and gives the gated lane_clk.
Its enable is ``lane_run`` or ``lane_rst`` and its test enable is ``scan_en``.
The top has a ninth ``dvse_clock_mux`` (``u_sel_clock_mux``) with the same
select, force and clear as the lanes, whose output is sel_clk. The stall
controller registers ``lane_run`` on sel_clk and releases ``lane_rst`` on a
sel_clk edge (section 8.1), and both reach all eight stall gates in one cycle
in each functional mode. All lanes therefore stop and restart on the same edge.

6.4 Test Clock Muxes
--------------------

A ``dvse_test_clock_mux`` at each of the top's three functional roots
(core_clk, pin_clk and apb_clk) selects scan_clk when ``scan_mode`` = 1. Each
ICG has ``scan_en`` as its test enable.

7. Modes
========

All three modes are closed on one layout. What each mode clocks and times is
given below.

=========  ==============  ===========  ==================================================
Mode       Selected by     lane_clk,    Timed
                           sel_clk
=========  ==============  ===========  ==================================================
lockstep   CONTROL.mode 0  core_clk     all core_clk paths, including top to lane, the
                                        count mux, the stall decision to the eight gates
                                        and the lane pins against lane_clk
freerun    CONTROL.mode 1  pin_clk      core_clk paths and pin_clk paths, each against
                                        its own clock, with data crossing only through
                                        the vector FIFO, Gray counts, record FIFO and
                                        handshakes
shift      ``scan_mode``   scan_clk     shift paths of all chains at 10 ns
=========  ==============  ===========  ==================================================

apb_clk is asynchronous to core_clk in both functional modes. The lane timing
views hold arcs from both mux clock pins, and at the top each functional mode
removes the arcs of the deselected leg with named exceptions on the lane pins,
each with its reason. At the top the pin ports are timed against sel_clk, which
comes from a mux of the same kind with the same select and stands for lane_clk
at the boundary. In shift mode the test clock muxes put scan_clk on both clock
ports of each lane.

The lane's port budgets give the share of each period taken outside the lane,
as below.

================================================  ===================  ==============
Lane ports                                        Outside the lane     Clock
================================================  ===================  ==============
``vec_*``, ``rec_*``, ``cfg_*``                   60%                  core_clk
``lane_run``, ``lane_rst``                        45%                  lane_clk
``pin_drive``, ``pin_drive_en``, ``pin_valid``    50%                  lane_clk
``pin_in``                                        40%                  lane_clk
================================================  ===================  ==============

The raw resets, ``clock_select``, ``clock_force`` and ``clock_select_done`` are
asynchronous at the lane and are bounded to one core_clk period.

8. Resets
=========

8.1 Reset Scheme
----------------

The three reset ports are active low, asserted asynchronously and released
through two-stage synchronizers (``dvse_reset_sync``) in each domain that they
clear. Functional resets inside the domains are synchronous. The internal
resets are derived as below.

====================  ============================  =================================================
Internal reset        Asserted while                Clears
====================  ============================  =================================================
datapath reset        ``core_rst_n`` or             ingest, decoder and history, bank control and
                      ``pin_rst_n`` is low,         read registers, stall controller, both pointers
                      ``clock_force`` is 1, or a    of each lane FIFO, lane pipelines, lane
                      mode change is aborting       registers, record FIFOs, fail counters, stamps,
                                                    merger, fail-log pointers and counts,
                                                    ``ROW_COUNT``
APB crossing reset    ``apb_rst_n`` or              APB slave and both halves of the APB toggle
                      ``core_rst_n`` is low         handshake
CSR configuration     ``core_rst_n`` is low         ``CONTROL``, ``IRQ_ENABLE``, ``IRQ_STATUS``,
                                                    ``LOST_ROWS``
leg-1 clear           datapath reset, before        leg-1 enable flop and synchronizer of all nine
                      synchronization               muxes, asynchronously
====================  ============================  =================================================

Both halves of each crossing share one reset. A reset of one domain alone
therefore leaves no count, pointer or toggle pair split. The top has one
core_clk synchronizer for the datapath reset, followed by one register that
drives ``vec_rst`` of all lanes and every core_clk unit of the datapath. A
second synchronizer, clocked by sel_clk, resets the stall controller.
``lane_rst`` asserts together with the output of this synchronizer, without a
clock edge, and falls on one sel_clk edge 8 sel_clk cycles after the
synchronizer releases. The stall gates are open while ``lane_rst`` is high, and
all lanes leave reset on one edge.

The core_clk register is held until ``lane_rst`` has been seen high and then
low in core_clk. The whole core side, the lanes' write sides included, thus
stays in reset until the lane side is clear and then leaves it on one core_clk
edge. In freerun, sel_clk and lane_clk stop while the datapath reset clears leg
1. Because ``lane_rst`` is already high, the first lane_clk_free edge after the
muxes reopen is a reset edge, and the lane registers are cleared by the
``lane_rst`` cycles that follow.

8.2 Reset of One Domain
-----------------------

What each reset does when it is asserted alone is given below.

==============  ==============================================================================
Reset           Effect when asserted alone
==============  ==============================================================================
core_rst_n      datapath reset, APB crossing reset and CSR configuration. The block returns
                to lockstep, not halted, with all interrupts disabled.
pin_rst_n       datapath reset. ``CONTROL``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and the APB
                slave keep their state, and the top registers answer during the reset. In
                freerun the muxes reopen leg 1 after the release.
apb_rst_n       APB crossing reset. The datapath and the CSR continue. An access in
                progress is abandoned, and a write in it may or may not have taken effect.
==============  ==============================================================================

When two or three resets overlap, the effect is the union of their effects, and
the time to ready counts from the last release.

8.3 Reset Length and Time to Ready
----------------------------------

Each of the three resets must be held low for at least 20 ns, alone or with
others. Because the synchronizers and the leg-1 clear assert asynchronously, a
pulse of that length clears all counts, pointers and toggle pairs. The
registers without asynchronous reset are cleared after the release, by the
synchronizer stages and the ``lane_rst`` cycles that follow.

The block is ready when ``s_axis_tready`` may rise, lane accesses end without
error and ``STATUS.ready`` is 1. The times to ready, counted from the release
of the last of ``core_rst_n`` and ``pin_rst_n`` (or from the clearing of
``clock_force``), are given below.

==========  ==========================================  =====================================
Mode        Time to ready                               Made up of
==========  ==========================================  =====================================
lockstep    16 core_clk cycles or less (13 typical)     synchronizer, 8 ``lane_rst`` cycles,
                                                        synchronizer back, 2 registers
freerun     14 pin_clk + 6 core_clk cycles or less      leg 1 reopening (3 pin_clk), sel_clk
                                                        synchronizer, 8 ``lane_rst`` cycles,
                                                        synchronizer back
==========  ==========================================  =====================================

The whole core side stays in reset until ``lane_rst`` has been seen high and
then low in core_clk (section 8.1), so it cannot leave reset ahead of the lane
clock side. The APB slave serves accesses from the fourth apb_clk edge after
the last of ``apb_rst_n`` and ``core_rst_n`` is released. No port accepts a
transfer while the logic behind it is in reset. ``s_axis_tready`` is gated by
the output of the core_clk datapath reset synchronizer, which asserts without a
clock edge, so it falls as soon as a datapath reset asserts. The port behaviour
during and after a reset is given in Dahlonega-VSE Ports and Registers, section
6.

9. Mode Change
==============

A write that changes ``CONTROL.mode`` starts the sequence below in
``dvse_csr``:

#. The stall controller is halted.
#. The CSR waits until the stall controller reports that it is halted, with run
   low for two sel_clk cycles, synchronized to core_clk.
#. The new ``clock_select`` is driven to all nine muxes.
#. The CSR waits until all nine ``clock_select_done`` signals, synchronized to
   core_clk, match the new select.
#. Run is released on one sel_clk edge of the new clock.

``STATUS.mode_busy`` is 1 throughout, and ``IRQ_STATUS.mode_done`` is set at
the end. With both clocks running at their rated periods the change takes 25
core_clk cycles or less, from the core_clk edge at which the CSR takes the
write to the one at which ``STATUS.mode_busy`` falls (15 to 21 in the bench
runs of run r44). No row is lost or repeated, and all lanes keep the same row.
The CSR counts the nine done signals as matching only after four consecutive
matching cycles, because its synchronizer still shows the old value for two
cycles after the select changes. A write to ``CONTROL`` while
``STATUS.mode_busy`` is 1 ends with PSLVERR and changes nothing. A datapath
reset does not stop a mode change in progress. The change completes after the
reset, or aborts as in section 9.1 when a wait passes 256 core_clk cycles.
``core_rst_n`` ends it in lockstep.

9.1 Abort
---------

When step 2 or step 4 has not completed 256 core_clk cycles after it began, as
with a stopped pin_clk, the CSR aborts the change. It clears leg 1 in all nine
muxes and holds the datapath reset until all nine muxes have reported leg 0 for
16 consecutive core_clk cycles, and then releases the reset. An aborted change
keeps ``STATUS.mode_busy`` high for at most 256 + 256 + 25 core_clk cycles. The
block ends in lockstep with ``CONTROL.mode`` = 0, ``STATUS.mode_busy`` falls
and ``IRQ_STATUS.mode_abort`` is set. ``LOST_ROWS`` then holds the rows that
had been written to the banks and not yet popped by the lanes at the abort.
Rows still in the decoder and in the lanes' drive pipelines are lost as well
and are not counted. ``STATUS.forced`` is 1 while the abort is in progress.

9.2 Forced Clocks
-----------------

``CONTROL.clock_force`` = 1 forces all nine muxes to leg 0 (core_clk), clears
leg 1 asynchronously and holds the datapath reset for as long as it is set. It
is the recovery from a stopped pin_clk outside a mode change. A write that sets
it, and any write while it is set, leaves ``CONTROL.mode`` at 0 without error,
and ``STATUS.forced`` is 1 while it is set. Clearing ``clock_force`` releases
the datapath reset, and the block is then in lockstep and ready within the time
given in section 8.3.

10. Targets
===========

The specification's targets are listed below. They are set at the SS corner
(0.63 V, 100 C) with 5% OCV, and hold is also met at the FF corner.

================================  ================================================================
Target                            Limit
================================  ================================================================
core_clk, pin_clk                 1.125 GHz (888.9 ps), 800 MHz (1,250 ps)
apb_clk, scan_clk                 100 MHz each
setup uncertainty                 3% of each period (26.7 ps, 37.5 ps, 300 ps)
hold uncertainty                  8 ps
skew in each domain               100 ps or less across the hierarchy, lane_clk and core_clk
                                  counted together in lockstep
core_clk insertion delay          600 ps or less to any flop or SRAM pin, through the lane
                                  muxes and gates
throughput                        1,000 rows per 1,000 core_clk cycles in lockstep at 4:1
                                  (missed for the stream groups of section 2.4 that play
                                  below one row per cycle)
drive latency                     4 lane cycles or less from FIFO read to the north port
stall decision                    one cycle to all eight stall gates in both functional modes
mux switch pulse                  400 ps or more on lane_clk (45% of 888.9 ps)
lane stop and restart             same edge in all lanes
AXI4-Stream ports                 400 ps input and output delay against core_clk
APB ports                         50% of the apb_clk period, input and output
pin outputs, pin inputs           50% and 40% of the lane period, against lane_clk
lane size                         about 24,000 cells, ``EXPECT_DEPTH`` 8 to 24 (set to 24)
top size                          about 17,000 cells of its own logic
utilization                       58% in the lanes (3:1, tall), 52% at the top (2:1, wide)
channels between partitions       12 um or less
routing layers                    M1 to M6 in the lanes, M1 to M7 at the top
static IR drop                    3% per rail (1% lane, 2% top), 4 mW for each SRAM
SLVT cells                        35% or less
================================  ================================================================

Port budgets count from the mean arrival of the port's clock at the registers
of the block, not from the clock port, because the integrator times the block
against its clock pins with the block's own insertion delay counted in. The
registers of both levels count. The top's constraints measure the mean over
the top's own registers, since sign-off of the top reads the lanes as timing
views, and flat timing measures it over every register. The two readings
agree because the top's registers are balanced to the lanes' mean register
arrival (section 12). A port path must meet its budget in both readings.

11. Floorplan
=============

The sizes below are estimates from a cell area of 0.36 um2 for a scan flop and
0.08 um2 for other cells. They are replaced by the figures of the first
synthesis.

11.1 Lane
---------

A lane of about 3,900 flops and 20,000 other cells takes 1,404 + 1,600 = 3,004
um2 of cells, which needs 5,180 um2 at 58%. At three times taller than wide
this is 41.6 x 124.7 um, rounded up to an outline of 42 x 125 um (5,250 um2,
57% on this estimate). The first floorplan, from the first synthesis at depth
24, holds 2,656 um2 of cells at 58% in a core of 38.4 x 119.9 um, with a margin
of 1.08 um to a die of 40.6 x 122.0 um. This is close to the estimate, which is
kept for the top below until the lane is placed. The pins leave as below.

===========  ==========================================================  =========
Edge         Pins                                                        Count
===========  ==========================================================  =========
north        ``pin_drive``, ``pin_drive_en``, ``pin_in``, ``pin_valid``  97
south        clocks, resets, vector, run, select, record, configuration  308
             and scan pins
===========  ==========================================================  =========

The north pins of a lane sit at a pitch of about 0.43 um, directly below the
matching top ports.

11.2 Top
--------

Top utilization is taken as OpenROAD reports it, with the lane outlines and
SRAMs counted as instances. The area of the core is derived below.

=================================  ============
Item                               Area (um2)
=================================  ============
8 lanes of 42 x 125 um             42,000
17 SRAMs of 16.72 x 84 um          23,876
top cells                          2,800
instances                          68,676
core at 52%                        132,070
=================================  ============

At twice as wide as tall the core is 514 x 257 um. The eight lanes abut the
north core edge side by side and are centred. With channels of 12 um the lane
row is 8 x 42 + 7 x 12 = 420 um wide, which leaves 47 um at each end. The
channel limit of 12 um holds for all gaps between partitions.

Each lane's bank pair sits directly below it, with the two SRAMs mirrored so
that their M4 pin edges face each other. The channel between them is 42 - 2 x
16.72 = 8.56 um wide and holds the decoder slice, the write data and the read
register, so the 128-bit read bus runs straight up into the lane's south edge.
Below the lanes the height is 257 - 125 - 84 = 48 um, of which about 3 um was
planned between the lane row and the SRAM band and 45 um for the south strip.
As built (die 513.216 x 253.800 um), the lane row starts at y = 129.60 um and
the SRAM band spans y = 28.08 to 112.08 um, which leaves a gap of 17.52 um
under the lane row and a south strip of 25.92 um. The gap carries every
horizontal wire between the lanes' south pins and the top logic, the lane
trunks of the tree and the leaf buffers of the register tree, since the lanes
block M1 to M6 and the SRAMs M1 to M4. With a gap of 8.88 um, global routing
of the first routed tops detoured clock nets out of the gap by up to 340 um
(one leaf net of the register tree read 430 ps late), and the hold repair
after global routing did not converge. With 17.52 um the detours are gone.
The south strip held only 480 um2 of cells at 8.88 um, so it gave up the
height. The gap lies between the lane row and the SRAMs, not between two
partitions, so the 12 um channel limit does not apply to it.
The south strip holds the ingest, the decoder control and the stall controller
at its middle, where the clock ports enter. The east end, about 45 um wide,
holds the fail-log SRAM and the APB, CSR and merger logic. The west end carries
no macro and takes top logic that does not fit the channels. Vector, APB,
clock, reset and scan ports lie on the south edge, and each pin port on the
north edge lies directly above its lane pin.

12. Clock Tree
==============

The core_clk and pin_clk trunks run from the south centre to the eight lane
clock pins as binary trees of equal length. Top sinks are balanced to the
arrival at the lane registers (lane pin latency plus the mux, the stall gate
and the lane tree). The lane's north port registers share one subtree so that
they meet the spread at the port registers. Wide registers are written through
ICGs, which the tree balances with the other sinks: the vector FIFO rows (8 on
core_clk) and record FIFO rows (8 on lane_clk_free) in each lane, and 26 in
the top (decoder slices, ingest and bank pairs). Clock cells are LVT, because
the chain with RVT cells gives about 530 ps. The core_clk insertion delay was
budgeted as below at the SS corner.

====================================  ==========
Stage                                 Budget
====================================  ==========
port and test clock mux               40 ps
top trunk to lane clock pin           170 ps
mux leg and OR                        60 ps
stall gate                            50 ps
lane tree                             180 ps
total                                 500 ps
limit                                 600 ps
====================================  ==========

The routed lane takes 302 ps at SS from its core_clk pin to the mean of its
registers (run r09), against 290 ps budgeted for the mux, the stall gate and
the lane tree. The trunk of the top is wire-bound, because every lane pin lies
over 300 um of wire from the clock ports, and its estimate after the tree is
about 250 ps to the lane pins against the 210 ps budgeted for the port, the
test clock mux and the trunk. The insertion delay therefore lands near the
600 ps limit rather than the planned 500 ps. The figures measured on the
routed top are given in the README.

Skew in each domain is held to 100 ps across both levels, with lane_clk and
core_clk counted together in lockstep. It is shared as 40 ps within a lane, 30
ps between the eight lane clock pins and 30 ps between the top sinks and the
lane registers.

13. Power Grid
==============

The lanes carry rails on M1 and M2 and straps on M5 and M6, with supply pins on
M6. The top adds M5 straps over the SRAMs' M4 supply pins and straps on M6 and
M7, and its supply pins are M7 straps over the whole die, where the chip grid
lands. The lanes' M6 pins are joined from M7.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The budgets at 0.63 V are given below.

=========  =========  =============
Level      Share      Drop per rail
=========  =========  =============
lane       1%         6.3 mV
top        2%         12.6 mV
total      3%         18.9 mV
=========  =========  =============

Each SRAM is taken at 4 mW (6.3 mA), 68 mW for the 17 SRAMs.

14. Test
========

Every flop is a scan flop except the reset synchronizers, the clock mux enable
flops and the clock mux synchronizers. The functional resets are synchronous,
because ASAP7 has no scan flop with an asynchronous reset. Each lane has five
chains and the top has eight of its own, 48 chains in all, each of at most
1,200 flops. The flow stitches the chains by location within one clock root,
and no chain ends on the first stage of a synchronizer. ``scan_in[5i+4:5i]``
and ``scan_out[5i+4:5i]`` belong to lane i, and bits [47:40] to the top's own
chains. ``scan_out`` is tied to 0 in the RTL and connected by the stitching.

In shift mode ``scan_mode`` = 1 selects scan_clk at the three test clock muxes,
forces leg 0 of the nine clock muxes, and ``scan_en`` enables all ICGs. The
chains shift at 100 MHz.

15. Verification
================

A reference model in Python takes the command stream, the lane registers and
the board's pin responses, and gives the rows on the pins, the fail records,
the fail counters and the fail log. Its board model answers row k, loaded into
the output register at edge E0, at the capture edge E0+D (section 4.4), and
advances only on rows with ``pin_valid`` = 1. The self-checking top-level
testbench is written from this specification and compares the design against
the model. Each case starts after a datapath reset. The testbench's runs are
listed below.

========================  ===============================================================
Run                       Checks
========================  ===============================================================
workload                  LITERAL 1 + REPEAT 5 and LITERAL 1 + ALTERNATE 5 groups with
                          ``s_axis_tvalid`` held high, over at least 2,000 core_clk
                          cycles, also the activity run for power
lockstep_rates            LITERAL 600 alone, so the lane clock stalls three cycles in
                          four and the figure falls to the model's rate, then each group
                          of section 2.4 from a datapath reset at the model's rate
freerun_throughput        the workload in freerun, one row per pin_clk cycle
stream_commands           the format and override codes, the history examples of
                          section 2.1, the error cases of section 2.2
flush_end_of_test         a test that ends with FLUSH, its last literal row driven and
                          compared, then the access rules of the register map
fail_log_burst            all lanes failing on each row, the first records kept in
                          order, ``LOG_OVERFLOW`` and ``RECORD_DROPS`` as the model's
compare_under_stalls      a stalling stream with round trips of 8 cycles and of
                          ``EXPECT_DEPTH`` cycles gives the model's fails and stamps, in
                          lockstep and in freerun
mode_switch               mode changes in both directions at random rows with run
                          active, rows neither lost nor repeated, then a halt
pin_clk_stop              pin_clk stopped high and low, lane access time-out, mode change
                          abort, recovery with ``clock_force``, lockstep without pin_clk
reset_mid_traffic         each reset alone in mid-traffic in both modes, an access in the
                          first cycle after the release, all lanes in step afterwards
reset_in_transfer_cycles  each reset at stepped offsets over the push and pop crossing,
                          an APB write, a lane register write and records in flight
reset_minimum_length      20 ns resets alone and together from a random start state
========================  ===============================================================

In every run the testbench also checks that the rows at the pins are the
model's, in order and without a duplicate or a hole, that all eight
``pin_valid`` bits are equal in every lane cycle, that ``s_axis_tready`` is 0
while ``core_rst_n`` or ``pin_rst_n`` is low and in the first cycle after the
release, and that every APB transfer ends within the length that Dahlonega-VSE
Ports and Registers, section 4.1, gives for its kind, setup phase included. A
lane access is held to the 28 cycles of a timed-out one, and a fail-log record
read to 5 cycles plus 256 core_clk cycles. Each run prints the longest transfer
of each kind. The FIFO assertions of section 3.3 are active in every run.

A second testbench, ``dvse_lane_tb``, drives one lane at its own ports and
runs ``register_bus`` with seeds 1 and 2. It writes and reads every lane
register in lockstep, in freerun and in lockstep again, and checks the
configuration bus timing of Dahlonega-VSE Ports and Registers, section 5.1:
``cfg_ack`` in the cycle after edge C0+8 in lockstep, within the freerun bound,
and high for one cycle. The sign-off command counts it in the lane's coverage
and mutant checks, but not at a release.

The runs print the figures below. Each must lie within the model's range for
its case, and the last column gives the result of the run named.

=======================================  =============================  ==================  ==========  ======
Figure                                   Measured as                    Run                 Required    Result
=======================================  =============================  ==================  ==========  ======
``lockstep_rows_per_1000_cycles``        rows reaching the pins per     workload            1,000       1,000
                                         1,000 core_clk cycles
``literal_only_rows_per_1000_cycles``    the same, LITERAL 600 alone    lockstep_rates      249 to 250  250
``shape_rows_per_1000_cycles_GROUP``     the same, for each group of    lockstep_rates      section     section
                                         section 2.4                                        2.4         2.4
``freerun_rows_per_1000_pin_cycles``     rows reaching the pins per     freerun_throughput  1,000       1,000
                                         1,000 pin_clk cycles
=======================================  =============================  ==================  ==========  ======

The project's own scripts cover the rest, as listed below.

===========================  ==================================================================
Script                       Checks
===========================  ==================================================================
scripts/run_mux_sim.sh       12 mode changes for each seed at random times while rows flow,
                             the shortest pulse on every lane_clk, lane_clk_free and sel_clk
                             net, and the same rising edges on the eight gated lane_clk nets
scripts/reset_xcheck         four-state simulation in Icarus, no unknown control output after
                             each reset, with and without pin_clk, in both modes
scripts/scan_shift_sim       a pattern shifted through each scan chain
scripts/slvt_share.py        SLVT share of a mapped netlist, 35% or less
scripts/utilization.py       utilization and outline of a placed database
scripts/check_floorplan.tcl  utilization, aspect, channels, lane and SRAM placement, routing
                             and supply layers and scan chains of a floorplan
===========================  ==================================================================

The clock mux simulation prints the figure below.

=======================  =====================================  ======================  ========  ======
Figure                   Measured as                            Script                  Required  Result
=======================  =====================================  ======================  ========  ======
``mux_min_pulse_ps``     shortest high or low pulse on the      scripts/run_mux_sim.sh  400 ps    444 ps
                         lane clock and sel_clk nets over all
                         mode changes and seeds
=======================  =====================================  ======================  ========  ======

The sign-off command's mutation check plants faults in the RTL and reruns the
testbenches. The lane's runs catch 28 of 30 mutants and 20 of 20 control
mutants, and the top's runs 29 of 30 and 18 of 20, each above its bar. At a
release, where the lane testbench does not count, the lane stands at 27 of 30.
The six mutants that survived the top testbench alone were traced through the
RTL. One is caught by the lane testbench, and the other five change no output
at the specified clocks, for the reasons below. The command's own proof does
not decide them within its time, so they stay survivors in its counts.
All five are proved equivalent to the unchanged design by
``scripts/mutant_proofs.sh``: both copies start from one arbitrary state, every
output is compared at every step, and the clocks' edges come in any order,
bounded only by the input rules below. In the proofs of lane 13 and top 18,
100 and 103 each register takes a new value only in a step that holds an edge
of its clock. Top 18 is proved on the APB slave joined to the top registers
as ``dvse_top`` joins them, since the slave alone shows the mutant at its
outputs. Lane 7 is proved with every clock as a signal, because the record
FIFO's rows run on gated clocks through a latch and the mutant loads on a
falling edge.

=======  =====  ====================================  ==============================================
Level    No.    Mutant                                Outcome
=======  =====  ====================================  ==============================================
lane     7      record FIFO row 4 clocked on the      equivalent, proved in the functional modes
                inverted clock                        (``scan_en`` low). The gate opens on the
                                                      falling edge before the write edge, and the
                                                      row takes the same stamp and fail mask half a
                                                      cycle early, because both are registers on
                                                      the rising edge of lane_clk_free. The slot
                                                      holds no unread record then, and the row is
                                                      read only after the write pointer, which
                                                      advances at the normal write edge, has
                                                      crossed its synchronizer. A clock that stops
                                                      in that half cycle leaves the pointer where
                                                      it was, and the row is written again before
                                                      it can be read.
lane     11     acknowledge synchronizer one stage    caught by the lane testbench, which sees
                short                                 ``cfg_ack`` in the cycle after C0+7
lane     13     register index bit 5 ignored in the   equivalent, proved. The decode also matches
                FORMAT1 decode                        index 0x21 (FAIL_COUNT1), but the index and
                                                      the count select are loaded at one edge from
                                                      one access address. Index 0x21 therefore
                                                      always comes with count select bit 1 set, and
                                                      the read takes the counter, never the
                                                      register value.
top      18     APB request address bit 0 cleared     equivalent, proved for any clocks with at least
                one apb_clk cycle after the setup     3 core_clk edges in each apb_clk period (the
                edge                                  specified ones give 11). A request reaches the
                                                      CSR while it is idle, and the CSR captures the
                                                      address at the third core_clk edge after the
                                                      request toggle, before the next apb_clk edge
                                                      clears the bit. In an APB crossing reset the
                                                      CSR also captures the fields again at each
                                                      core_clk edge while its synchronizer still
                                                      shows the old toggle, and these captures take
                                                      the cleared bit; the proof shows that each is
                                                      replaced by the next request's capture before
                                                      any decode or lane take reads it. With 2
                                                      core_clk edges in an apb_clk period the proof
                                                      fails.
top      100    lane access timer bit 7 inverted      equivalent, proved. Every reader sees the
                                                      inverted bit, the timer's own increment
                                                      included, so k cycles after the timer is
                                                      cleared it reads 0x80 + 0x81 k (mod 256)
                                                      instead of k. Both are 0xFF exactly when k is
                                                      255 (mod 256), and the timer is read only by
                                                      its compare with all ones.
top      103    lane counter select loaded while no   equivalent, proved. The select is loaded in
                access is pending                     each lane cycle without an access instead.
                                                      Its source, the access index, is loaded at
                                                      each take on the core side and, outside a
                                                      reset, changes only while the lane side is
                                                      idle. The access reaches the lane two
                                                      synchronizer stages after the take, so the
                                                      select holds the new index from the cycle
                                                      before the access until the read.
=======  =====  ====================================  ==============================================

The proofs of the lane register mutants (13 and 103) hold under the input
rules below, which the top gives the lane (sections 8.1 and 8.3). Without the
reset rules the toggle handshake of the lane registers can fall out of step,
and the unchanged module then answers a read with another access's data as
well. The rules are written in ``tests/mutant_proofs/dvse_lane_csr_proof.sv``.

* Both resets are high in the first step, and every step holds an edge of
  at least one clock.
* ``vec_rst`` and the register request and address change only after a
  core_clk edge.
* ``lane_rst`` falls only after a lane_clk edge, and only after eight lane_clk
  edges counted from the second core_clk edge of that reset.
* ``vec_rst`` is high after every core_clk edge that saw ``lane_rst`` high,
  and rises at no other edge.

The proof of lane 7, written in ``tests/mutant_proofs/dvse_fail_record_proof.sv``,
compares the record FIFO's outputs, ``record_data`` while ``record_valid`` is
high, and asserts every register but row 4 and its gate's latch equal in both
copies. Its invariants, proved by induction with it, keep the pointers and
their synchronized copies in order once both sides have been cleared, and
allow row 4 to differ only while it holds no record waiting to be read. The
input rules are these:

* ``scan_en`` is low. The first step is in reset with both clocks low, and
  every step changes at least one clock.
* ``compared``, ``fail``, ``any_fail`` and the drop clear change only at a
  rising edge of lane_clk_free; ``lane_rst`` rises in any step and falls only
  at such an edge. lane_clk_free may stop at any time.
* ``record_ready`` and the core-side reset change only at a core_clk edge, and
  a core_clk edge comes between two lane_clk_free edges or with the second
  (core_clk never stops, and its period is not above lane_clk's).
* The core-side reset is high at every core_clk edge that follows a step with
  ``lane_rst`` high or one of the two core_clk edges that saw it, and rises at
  no other edge. ``lane_rst`` falls only after two lane_clk_free edges counted
  from the core side's reset (eight in the design).

The proof of top 18 runs in two stages, written in
``tests/mutant_proofs/dvse_apb_csr_pair_proof.sv``. The capture lemma is
proved on the unchanged design alone: whenever the CSR reads the request
fields that it captured last, in any access state but idle or at a lane's
take, they were captured within one apb_clk cycle of the setup edge that set
them. The comparison then assumes it, and proves by induction that every
register but the request address and the captured fields is equal in both
copies, that the request address differs at most in bit 0 and not within that
cycle, and that every output, and the lane fields at each take, are equal.
The input rules are these:

* Every apb_clk period holds at least 3 core_clk edges, and every step holds
  an edge of at least one clock.
* The APB crossing resets of the two halves are the outputs of their
  synchronizers (section 8.1): both assert without a clock edge while
  ``apb_rst_n`` or ``core_rst_n`` is low, which lasts at least one apb_clk
  edge (20 ns, section 8.3), and each releases on the second edge of its
  clock after the release. The first step is in that reset, with the
  datapath and configuration resets high until its first release.
* APB transfers follow the protocol at each apb_clk edge: the access phase
  follows the setup phase and holds its fields until PREADY.
* Each lane's core half takes ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
  at a core_clk edge where its ``cfg_req`` is high, no request of its own is
  pending and its ``cfg_ack`` is low, and answers with a one-cycle
  ``cfg_ack`` after any delay (``dvse_lane_csr``). Every other input is free.

The sign-off configurations also list faults particular to this design, as
patches and one damaged input under ``tests/faults/``. The sign-off command
plants each in a copy of the project, and the test named below must catch it.

==========================  =====  ========================================  ==============================
Fault                       Level  Planted                                   Caught by
==========================  =====  ========================================  ==============================
mux_leg_without_enable      lane   leg 0 of every clock mux gated by its     scripts/run_mux_sim.sh, pulse
                                   request instead of its falling-edge       of 0 ps
                                   enable flop
expect_delay_off_by_one     lane   rows compared one edge after              testbench, fail counts and log
                                   ``EXPECT_DELAY``
stall_late_lane3            top    lane 3 takes ``lane_run`` one sel_clk     scripts/run_mux_sim.sh, lane
                                   cycle late                                edge counts
pop_count_misses_pop        top    the pop count misses the first pop        testbench, rows at the pins and
                                   after each stall                          FIFO assertion
apb_late_answer             top    every APB transfer one apb_clk cycle      testbench, APB transfer length
                                   longer
clock_sink_dropped          top    one clock pin left out of the lane's      scripts/flat_check.sh clocks,
                                   SPEF                                      nets missing loads
==========================  =====  ========================================  ==============================

Flat timing and the clock targets across the hierarchy (section 12) are
checked by ``scripts/flat_check.sh timing`` and ``scripts/flat_check.sh
clocks``, which link the top with the eight lanes and read every level's
netlist and parasitics. They have not yet run on a routed top, so those
targets stand open.

16. RTL Freeze
==============

The RTL is frozen at commit 52cd439, the last commit that changed ``rtl/``.
The routed runs of both levels (runs r09 onward) called for no further RTL
change: their misses are closed, or stand open, in the flow and the
constraints. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and its run record names that reason.
