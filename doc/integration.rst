===============================
Dahlonega-VSE Integration Notes
===============================

1. Block
========

Chip integration receives ``dvse_top`` as one hard block. It contains the
eight lanes ``u_lane_0`` to ``u_lane_7`` (one hardened ``dvse_lane`` placed
eight times in orientation R0), the 17 fakeram_256x128 SRAMs and the logic of
the top. Vectors, APB, clocks, resets and scan enter on the south edge from the
host DMA below, and the 256 design pins leave on the north edge toward the pin
electronics. The function is given in Dahlonega-VSE Specification and the ports
and registers in Dahlonega-VSE Ports and Registers.

1.1 Outline
-----------

The outlines of the two levels, as placed, are given below.

=========  ===================  ===========  ============  ==================================
Level      Die (um)             Core margin  Aspect        Contents
=========  ===================  ===========  ============  ==================================
dvse_top   513.216 x 253.800    2.16 um      2.022, wide   8 lanes, 17 SRAMs, top logic
dvse_lane  40.608 x 122.040     1.08 um      3.005, tall   lane logic, no macro
=========  ===================  ===========  ============  ==================================

Both outlines are whole sites and row pairs (steps of 0.432 um and 0.540 um).
The lane origins lie on a grid of 1.728 x 8.640 um, so the rows and the M1 to
M7 tracks of a lane line up with those of the top.

The lanes stand side by side against the north core edge at a pitch of 51.84 um
(x = 53.568 + 51.84 i um for lane i), with channels of 11.232 um. Each lane's
bank pair lies below it, between y = 28.08 um and 112.08 um (17.52 um under
the lane row), and the fail-log SRAM closes the SRAM band at the east core
edge. The floorplan is derived in Dahlonega-VSE Specification, section 11.

1.2 Pins
--------

All signal pins of both levels are on M5 at the die edge, 0.024 um wide and
0.096 um deep, each on an M5 track. The pins on each edge are counted below.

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

Each north port of the top is placed straight above the lane pin that it
connects to, between x = 53.9 um and 456.7 um. Within a lane the north pins run
in design pin order from west to east, with the drive, drive-enable and capture
bits of one pin side by side and ``pin_valid`` in the middle. The east and west
edges carry no pins.

The south edge of the top is arranged as below, from west to east.

===================  ====================================================================
x (um)               Ports
===================  ====================================================================
1.1 to 109.6         ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en``
110.7 to 252.7       ``s_axis_tdata[127:0]``
253.8 to 260.5       ``core_clk``, ``core_rst_n``, ``pin_clk``, ``pin_rst_n``,
                     ``scan_clk``, ``apb_clk``, ``apb_rst_n``
261.6 to 403.7       ``s_axis_tdata[255:128]``
404.7 to 415.9       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
                     ``s_axis_tready``
417.0 to 512.1       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                     ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
                     ``irq``
===================  ====================================================================

2. Power Grid
=============

The block has one supply pair, VDD and VSS, and no other power domain. The grid
of each level is given below.

=========  ==============  ===========================================  =====================
Level      Rails           Straps (width at pitch)                      Supply pins
=========  ==============  ===========================================  =====================
dvse_top   M1, M2          M5 0.120 um at 5.4 um, M6 0.288 um at        M7 straps, 47 VDD
                           5.4 um, M7 0.544 um at 10.8 um               and 48 VSS
dvse_lane  M1, M2          M5 0.120 um at 5.4 um, M6 0.288 um at        M6 straps, 23 VDD
                           5.4 um                                       and 23 VSS
=========  ==============  ===========================================  =====================

The M7 straps of the top run north to south over the whole core, lanes
included, from y = 2.15 um to 251.65 um. They come in VDD and VSS pairs 0.224 um
apart at a pitch of 10.8 um, and they are the supply pins of the block, where
the chip grid lands from the layer above. The lanes carry their supply pins on
horizontal M6 straps, which the top joins only by M6 to M7 via arrays from the
M7 straps (cut pitch 0.34 x 0.08 um). The M4 supply pins of the SRAMs are
joined from the M5 straps of the top.

The static drop limit is shared between the levels, because their drops add
(Dahlonega-VSE Specification, section 13). No IR-drop analysis has been run on
either level yet.

3. Routing Layers
=================

The routing layers of each level are given below. Signal routing starts at M2,
and M1 holds the cell pins and rails.

=========  ==============  ===========  ==================================================
Level      Signal routing  Clock nets   Top layer in the sign-off limits
=========  ==============  ===========  ==================================================
dvse_top   M2 to M7        M4 to M7     M7
dvse_lane  M2 to M6        M4 to M6     M6
=========  ==============  ===========  ==================================================

The lane abstract obstructs M1 to M6 over the whole lane outline, so the top
crosses the lanes on M7 only. The flow routes nothing above M7, and M8 and
above are left to the chip.

4. Clocks
=========

4.1 Roots
---------

The four clock ports sit together at the middle of the south edge, between the
two halves of ``s_axis_tdata``. Each functional clock port feeds a test clock
mux, and the output of that mux is the root of the clock tree. The
clocks and their roots are listed below. Periods and sources are given in
Dahlonega-VSE Specification, section 6.1.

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

The top is timed with a BUFx4_ASAP7_75t_R driving each input, clock ports
included, and with 4 fF on each output. Port delays count from the mean
arrival of the port clock at the registers of the block, not from the clock
port.
The pin ports are timed against sel_clk, which stands for the lane clock at the
boundary. The port budgets are those of Dahlonega-VSE Specification, section
10.

4.2 Insertion and Skew
----------------------

The clock trees are built in four steps, because the lanes carry most of the
insertion delay and the tree builder can balance neither a trunk to hardened
blocks nor clock-gated branches well.

1. The lane clock pins come off their nets, and the tree builder gives the top
   registers, the clock gates and the SRAMs their trees from the test clock mux
   outputs. The cells on the clock path are held in place, so the test clock
   muxes stay at the clock ports.
2. Each of core_clk and pin_clk gets a trunk of its own to the eight lane pins
   (``flow/clock_trunks.tcl``). It is a binary tree of BUFx16f_ASAP7_75t_L
   cells on a line 4.32 um below the lanes, each pin pair driven from the
   midpoint between them, so every lane pin sees the same buffers and wire
   lengths. The top's own lane mux (``u_sel_clock_mux``) takes both clocks from
   the nearest trunk leaf.
3. The registers of the top are delayed to the lanes' mean register arrival,
   counted as lane pin plus the lane's own mean register arrival, which the
   routed lane reports at each corner (``final_views/dvse_lane_CORNER.insertion``).
   sel_clk, whose mux hangs on the trunks like the lanes, is delayed to the
   lane registers too.
4. Leaves of the top tree whose registers arrive early get delay buffers ahead
   of their driver (``flow/dvse_top.clock.tcl``). Each bank SRAM's clock
   buffer sits at the SRAM's clock pin and takes the clock input net of its
   bank pair's read gate, so the SRAM is clocked a little before the gated
   registers that drive its write data, and that data needs few hold buffers.
   The fail-log SRAM's buffer hangs one level above the nearest register
   leaf.
5. On the routed top, the first session of the routed repair
   (``flow/eco.tcl``, repair ``clock``) measures each leaf net's mean
   register arrival on the extracted wires at SS and puts BUFx2 delay buffers
   ahead of the leaves that arrive early against the mean of all core_clk
   registers, one buffer for each 21 ps of the gap. The tree stage's
   placement estimate reads the long branches late against the short ones
   near the clock ports, so the ingest's port registers, which it had within
   30 ps of the mean, arrived 93 ps early on the extraction of run r11.
   The delay that every leaf under one clock gate needs goes ahead of the
   gate, once, so that the gate's enable meets setup against the later gate
   clock; only the rest goes ahead of the leaves. A register that hangs on a
   mid-level net of the tree gets a buffer of its own, placed at the tree
   buffer that drives it, and a leaf net whose registers read more than
   55 ps of clock slew at SS is split in two by place, the second half on a
   copy of its buffer.

The routed repair then runs in two rounds, each of hold sessions (lockstep
at FF and TT, freerun at FF, shift at SS and FF), a design and setup
session at SS after them (the hold
buffers cost setup at SS, which a session at FF does not see), and a
detailed routing of the whole top (``TOP_ECO_SESSIONS`` in
``flow/backend.mk``). The first round keeps 15 ps of hold, the second,
which starts from the extraction of the routed wires, 10 ps. A third round
repairs hold in shift at FF with 15 ps, since sign-off read the ``irq``
output path some 11 ps worse than the repair's own extraction (run r14),
then setup at SS, and routes again. Each session is kept while its inputs
are unchanged, so a round added at the end runs alone, and the top's
sessions remove the route guides that the incremental global route copies.

The lane itself delays its core_clk registers to the registers behind its mux
and stall gate. The limits on insertion delay and skew are given in
Dahlonega-VSE Specification, section 10, and the figures measured on the
routed levels are listed in the README.

5. Test
=======

5.1 Test Clocks and Controls
----------------------------

``scan_mode`` = 1 selects scan_clk at the three test clock muxes and forces
leg 0 on and leg 1 off in all nine clock muxes (``dvse_clock_mux``).
``scan_en`` is the shift enable of all scan flops and the test enable of all
clock gates. Each test clock mux
is a plain AND-OR cell (AO22x2_ASAP7_75t_R) without glitch protection, so
``scan_mode`` must stay static while any of the clocks it selects is running.
In the functional modes ``scan_mode`` and ``scan_en`` must be held low, as the
constraints assume.

5.2 Scan Chains
---------------

Each lane has five chains and the top logic has eight, 48 chains in all. The
chains of the current placement are given below. Lane i uses bits 5i to 5i+4 of
``scan_in`` and ``scan_out``.

===================  ==================  ===============================  ==================
Chains               Port bits           Clock outside shift              Flops per chain
===================  ==================  ===============================  ==================
lane i, 0, 1 and 3   5i, 5i+1, 5i+3      lane_clk (lane mux output)       1,181 to 1,182
lane i, 2 and 4      5i+2, 5i+4          core_clk                         606 to 607
top, 40 to 45        40 to 45            core_clk (test clock mux root)   909
top, 46              46                  sel_clk                          29
top, 47              47                  apb_clk (test clock mux root)    89
===================  ==================  ===============================  ==================

The block holds 43,628 scan flops, 4,757 in each lane and 5,572 in the top
logic. The longest chain has 1,182 flops against the limit of 1,200 in
Dahlonega-VSE Specification, section 14. All chains shift on scan_clk. The
reset synchronizers and the enable flops and synchronizers of the clock muxes
are not scan flops.

The chains are stitched by location after placement, and ``scan_out`` is tied
to 0 in the RTL. Only the placed and routed netlists show the chains, and
their lengths can change when a level is placed again.

6. Resets
=========

The three reset ports ``core_rst_n``, ``pin_rst_n`` and ``apb_rst_n`` are
active low. They may be asserted and released without regard to any clock,
because the block asserts each internal reset at once and releases it through
a two-stage synchronizer in each domain that it clears. Each reset must be held
low for at least 20 ns, alone or with the others (Dahlonega-VSE Specification,
section 8.3). What each reset clears and the time to ready after each are given
in the same document, sections 8.1 to 8.3. The ports during and after a
reset are given in Dahlonega-VSE Ports and Registers, section 6.

Note that ``core_rst_n`` and ``pin_rst_n`` also reach all nine clock
muxes unsynchronized, as an asynchronous clear of leg 1. The constraints bound
all paths from the reset ports to one core_clk period (one scan_clk period in
shift) and check no hold on them.

7. Hand-off Views
=================

7.1 Views and Targets
---------------------

The views of each level and the make targets that build them are listed
below. Built files are named relative to the folder of their level
(``build/dvse_lane/`` or ``build/dvse_top/``), and the back-end targets are
defined in ``flow/backend.mk``. CORNER is slow, typical or fast.

=======  ===========================================  ==================================
View     File                                         Target
=======  ===========================================  ==================================
GDS      ``final.gds``                                ``make lane-final``, ``make top-final``
LEF      ``final_views/LEVEL.lef``                    ``make lane-final-views``, ``make handoff``
Liberty  ``final_views/LEVEL_CORNER.lib``             ``make lane-final-views``, ``make handoff``
netlist  ``final.v``                                  written with ``final.odb``
SPEF     ``final.spef``                               written with ``final.odb``
DEF      ``final.def``                                written with ``final.odb``
SDC      ``constraints/LEVEL.MODE.sdc``               none, kept as source
=======  ===========================================  ==================================

``make handoff`` builds both levels and copies the GDS, LEF, Liberty of each
corner, netlist, SPEF and the SDC of every mode of each level into
``build/handoff/LEVEL/``, with a ``MANIFEST`` of their SHA-256 sums. Each
Liberty view is written in an OpenROAD session that has only its own corner
loaded, from constraints without a driving cell on the clock ports, because
``write_timing_model`` would otherwise give the fast view the slow
clock-to-output and count the port's driver into every arc.

``make top-final`` builds the routed lane and its views first, because the top
is placed, routed, timed and streamed with them from its floorplan on. The
routed lane also writes its mean register clock arrival at the slow and fast
corners (``final_views/dvse_lane_CORNER.insertion``), to which the top's tree
is balanced. The finishing stage writes the netlist without fillers and tap
cells, and extracts the SPEF after the database and DEF are saved. ``make
backend-reports`` times each level in all three modes at the slow and fast
corners on that SPEF. The SRAMs have no layout in the kit, so their cells stay
empty in the GDS of the top.

7.2 Placement Views
-------------------

``make lane-views`` writes a second set of lane views from the placed lane, in
``build/dvse_lane/views/``, for early checks of the top before the routed lane
exists (``signoff run --early`` in CI). Section 9 gives their limits.

8. Constraints
==============

8.1 Files by Mode
-----------------

Each level has one SDC for each mode in ``constraints/``, named
``LEVEL.MODE.sdc``, and each sources the scan port file of its level
(``LEVEL.scan.sdc``). The clocks that each file creates are listed below.

=========  =========  ==================================================================
Level      Mode       Clocks
=========  =========  ==================================================================
dvse_top   lockstep   core_clk, pin_clk, apb_clk, and sel_clk generated from core_clk
dvse_top   freerun    core_clk, pin_clk, apb_clk, and sel_clk generated from pin_clk
dvse_top   shift      scan_clk, and sel_clk generated from scan_clk
dvse_lane  lockstep   core_clk, pin_clk, and lane_clk generated from core_clk
dvse_lane  freerun    core_clk, pin_clk, and lane_clk generated from pin_clk
dvse_lane  shift      scan_clk on both lane clock ports, and lane_clk generated from it
dvse_lane  views      core_clk and pin_clk only, for writing the lane timing views
=========  =========  ==================================================================

Every mode applies 5% OCV (early 0.95, late 1.05) and the setup and hold
uncertainties of the specification. Each mode file sources
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets each port delay
against the mean clock arrival at the registers. With ideal clocks it names the
clock alone. After the clock tree it adds a reference pin for each corner, and
a timing run on a routed level therefore sets ``::clock_tree_built`` to 1
before it reads the SDC. The files name cells of the synthesized netlist (for
example ``clock_select$*`` and ``u_stall_ctrl.push_gray*``), so they apply to
the netlists that this flow writes.

8.2 Exceptions
--------------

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

9. Timing View Caveats
======================

The lane Liberty views are written from ``constraints/dvse_lane.views.sdc``,
which carries both lane clocks through the mux and sets no driving cell, so
one set of views serves all three modes of the top. The views of the routed
lane are timed on its extracted SPEF. Each corner is written in a separate
OpenROAD session, at the corners below.

==========  ==================================  ========================
Corner      Library                             Conditions
==========  ==================================  ========================
slow        ``dvse_lane_slow``                  SS, 0.63 V, 100 C
typical     ``dvse_lane_typical``               TT, 0.70 V, 25 C
fast        ``dvse_lane_fast``                  FF, 0.77 V, 0 C
==========  ==================================  ========================

The figures from these views carry the caveats below:

* The placement views in ``build/dvse_lane/views/`` come from a lane without a
  clock tree. To give them an insertion delay near the final one, the slow
  session builds a trial tree in a copy of the placed lane
  (``trial_tree.odb``) with wire parasitics estimated from placement, and the
  other corners read that copy. Timing of the top from these views is an
  estimate until the views of the routed lane replace them.
* The fakeram_256x128 Liberty of the kit has a typical corner only (TT, 0.7 V,
  25 C), and it is read at all corners. Each top mode derates its cell delays
  by a further 10% each way (early 0.90, late 1.10). Figures that rest on an
  SRAM path are estimates.
* A view holds only the boundary arcs of the lane. A top timing run with the
  views leaves out the paths inside the lanes, which the lane run covers.

The sign-off configuration of the top names the views of the routed lane in
``build/dvse_lane/final_views/`` and the routed lane's GDS, the same files that
the top's own stages read from its floorplan on.

10. Sign-off Configuration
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

No whole sign-off run has been made at either level yet, and the block is not
signed off.
