===================================================================
r35  Fifth repair round: SLVT twins on the top's paths into lane 0
===================================================================

r35 is the top of r34 (branch ``lanetree``, built from an empty build
folder at 14 threads on the lane views with the lane's 5% derates) with a
fifth repair round after its last detailed routing
(``flow/lane_input_vt.tcl``, commits 2060353 and 8ff6f9d). Sessions 1 to
34 kept their keys and databases from r34; only the two new sessions, the
finishing, the stream and the hand-off ran again. The lane is r34's, whose
layout is r26's.

1. Cause
========

r34's finished top read flat setup at SS of -3.4 ps in lockstep and in
freerun on one path, ``datapath_reset`` into lane 0's fail record
(``u_lane_0/u_fail_record.read_binary[3]`` through ``vec_rst``), where
the top's own reading of the lane view passed it by 4.0 ps. Flat, the path
leaves ``datapath_reset`` at 574.3 ps (its leaf carries ten delay buffers
of the clock repair), crosses the die through 13 top buffers in 444 ps and
enters lane 0 at 1085.6 ps; five of those buffers were LVT or RVT
(``place12925``, ``place12924``, ``wire14813``, ``wire21075``,
``wire20657``). The residual between the two readings, 7.4 to 7.5 ps, is
the view's: the view holds the input's setup check at one slew, and flat
the lane's register checks it at the slew that the lane's input buffers
pass on (r34's record, section 3). A margin in the fourth round's setup
repair does not reach the path, since the last detailed routing reroutes
every net from its guides (branch ``lanemargin``: -7.0 ps).

2. Two Repairs Read Flat
========================

Both repairs were tried in a flat reading of r34's finished top (the
flow's extraction of ``final.odb`` with the lane's sign-off netlist and
parasitics, ``scripts/flat_load.tcl``), editing the linked netlist in the
timer (``connect_pin`` and ``replace_cell``), with the slack of every path
from ``datapath_reset`` taken by level:

==================================================  ========  ========  ========
Reading                                             SS setup  FF hold   FF hold
                                                    lane 0    top       worst
==================================================  ========  ========  ========
r34 as routed                                       -3.4      +29.9     +4.8
``datapath_reset`` clocked ahead of its leaf        +33.1     +11.1     +4.8
buffer (one stage up its delay chain)
the five LVT and RVT buffers as SLVT twins          +28.2     +29.9     +4.8
==================================================  ========  ========  ========

Moving the launch clock costs 18.8 ps of hold at FF on the register's own
paths and needs a new clock wire, routed in a session of its own. The
SLVT twins share their outline and pin shapes with the LVT and RVT cells,
so the swap changes no wire and needs no routing, and it leaves every
hold figure as it was. The worst flat setup elsewhere stayed +5.5 ps.

The fifth round therefore swaps, after the last routing, the LVT and RVT
cells of the worst path into each lane input whose setup in the top's own
reading is under 15 ps (twice the residual), in both functional modes at
SS. Registers, clock cells and the lanes keep their masters, and each swap
is made only where the twin's outline and pins equal the cell's.

==========  ==========================  =====================  ======  ======================
Session     Lane input                  Top's reading before   Cells   After
==========  ==========================  =====================  ======  ======================
35          ``u_lane_0/clock_select``   +2.67 ps               8       +52.38 ps
(lockstep)  ``u_lane_0/vec_rst``        +3.98 ps               5       +35.61 ps
36          none under 15 ps            -                      0       -
(freerun)
==========  ==========================  =====================  ======  ======================

The top's worst setup in its own reading rose from +2.67 to +11.24 ps;
hold at SS stayed +27.29 ps. ``clock_select`` is bounded by one core_clk
period and has no hold check (its two-flop synchronizers in each mux leg).

3. First Stream: the Session's Extraction
=========================================

The first run of the two sessions wrote the database that they had timed.
Their extraction had rewritten every wire as an ordered path and dropped
the detailed router's patches, which no session had shown before, since
every earlier session is followed by a detailed routing of the whole
level. Sign-off of that first stream (``signoff run signoff/dvse_top.toml
--record``, stopped after its DRC) failed LVS on four M2 wire ends that
the stream lacked (``gds/wires``: the DEF reader draws a path whose last
segment is shorter than half its width, with no end extension, as one
wire that ends 6 nm short) and DRC on seven rules in the sampled windows,
22,059 of them ``V1.M2.EN.2`` at stacked M1-M3 vias that had lost the M2
patch around their V1. The DEF written from session 34's database holds
50,782 patches (``RECT``) and no joined wire; the one written from session
36's held 1,253 patches and 13,485 stacked M1-M3 vias with no M2 wire.

The session now makes its swaps again on a second copy of its starting
database, read with odb alone and never extracted, and writes that copy.
The stream's make rule now fails where the DEF reader joins a wire
(``flow/backend.mk``); it was seen to fail on the first try's DEF. The
second run's DEF has no joined wire and all 50,782 of the router's
patches, as session 34's.

4. Sign-off and Flat Readings
=============================

``signoff run signoff/dvse_top.toml --record -j 12`` on the second run's
layout gave SIGNOFF PASS (31 checks passed; frozen, antenna and record not
applicable) in 88 minutes, beside other runs on the machine, and wrote the
top's figures to ``runs/signoff.csv``
(``runs/excerpts/r35_top_signoff.txt``):

=================================  ==========================  ==================
Figure                             r35                         r33
=================================  ==========================  ==================
setup, worst (lockstep and         +11.2 ps, ``s_axis_tdata``  +3.2 ps
freerun, SS)                       [59] to ``beat_count_one``
hold, worst (lockstep, freerun     +5.0 ps, ``u_fail_merger``  +7.6 ps
and shift, FF)                     read pointer to the log
                                   SRAM's address
hold at TT                         +19.4 ps                    +20.8 ps
clock slew at TT (limit 60 ps)     48.6 ps                     47.7 ps
static drop at 0.70 V, VDD / VSS   0.75% / 0.95%               0.86% (worst)
cell area                          4,515.0 um2                 4,467.8 um2
power at the workload, TT          181.05 mW                   180.71 mW
=================================  ==========================  ==================

The top's hand-off views were written from this layout (``make
handoff``), committed in ``views/dvse_top`` and compared by the run's
``rebuilt`` check (14 of 14). Its abstract LEF equals r33's byte for byte.

``scripts/flat_check.sh timing`` on the sign-off folders of r35's top and
r34's lane (both SS and FF, every mode) passes every item: flat setup
+5.5 ps at SS in lockstep and freerun (``s_axis_tdata[59]`` into
``beat_count_one``, a top path), flat hold +4.8 ps at FF (inside the
lanes, each lane CSR's read data into its ``cfg_rdata`` register; the
lane alone reads +4.4 ps). The path of r34's miss reads +28.2 ps, and
``lane_rst`` into lane 0 meets as in r34. The same check on the hand-off
parasitics gave the same figures. The flat timing item therefore leaves
``signoff/pending``.

``scripts/flat_check.sh clocks`` on the same folders met every spread and
missed core_clk insertion at SS, which r36 takes up:

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
core_clk insertion (600)   612.2 ps, over      376.6 ps
core_clk spread (100)      85.5 ps             70.0 ps
pin_clk spread, freerun    53.9 ps             38.7 ps
scan_clk spread, shift     95.2 ps             76.1 ps
apb_clk spread             10.1 ps             9.7 ps
=========================  ==================  ==================

The latest core_clk sinks are six CSR registers at 612.1 to 612.2 ps
(r33: 587.6 ps at the worst sink); every other sink of both levels reads
598.0 ps or less (run r36's record).

5. Commands
===========

The flat what-if readings of section 2 ran ``sta`` on r34's finished top
with the script below (``FLAT_*`` as ``scripts/flat_check.sh`` sets them,
lane from r34's sign-off folder, top from ``final.v`` and ``final.spef``),
once per mode and corner; the launch-clock reading moved
``datapath_reset$_SDFF_PN1_/CLK`` to the net of
``clkbuf_leaf_31_core_root_regs_eco_delay_0_1/Y`` with ``disconnect_pin``
and ``connect_pin`` in the same way.

.. code-block:: tcl

   source scripts/flat_load.tcl
   set side [expr {$corner eq "slow" ? "max" : "min"}]
   set reg datapath_reset\$_SDFF_PN1_
   proc show {tag} {
     global reg side
     set paths [find_timing_paths -from [get_cells $reg] -path_delay $side \
       -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
     set worst {}
     foreach p $paths {
       set ep [get_full_name [get_property $p endpoint]]
       set lvl [expr {[regexp {^(u_lane_\d+)/} $ep -> l] ? $l : "top"}]
       set s [get_property $p slack]
       if {![dict exists $worst $lvl] || $s < [dict get $worst $lvl]} { dict set worst $lvl $s }
     }
     puts "WHATIF $tag $::mode/$::corner $side paths [llength $paths]"
     dict for {k v} [lsort -stride 2 $worst] { puts [format "WHATIF   %-10s %8.1f" $k $v] }
     puts [format "WHATIF   overall worst %s %8.1f" $side [expr {[sta::worst_slack_cmd $side]*1e12}]]
   }
   show base
   foreach inst {place12925 place12924 wire14813 wire21075 wire20657} {
     set cell [get_cells $inst]
     set ref [get_property $cell ref_name]
     set new [regsub {_ASAP7_75t_[LR]$} $ref _ASAP7_75t_SL]
     replace_cell $cell [get_lib_cells */$new]
   }
   show swapped
