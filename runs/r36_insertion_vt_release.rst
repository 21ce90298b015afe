=========================================================================
r36  Clock buffers of the latest sinks as SLVT twins; release sign-off
=========================================================================

r36 is r35's top with the fifth round's last session
(``lockstep:slow:insertion_vt590``, ``flow/insertion_vt.tcl``, commits
bcdf53d and 285d330), on r34's lane. Sessions 1 to 36 kept their keys; the
new session, the finishing, the stream and the hand-off ran again. Both
levels then ran ``signoff run --release`` at commit c3d75f4.

1. Cause
========

``scripts/flat_check.sh clocks`` on r35's sign-off folders passed every
spread but read core_clk insertion at SS of 612.2 ps in lockstep and
freerun (limit 600; r33: 587.6 ps). A flat listing of every core_clk sink
over 590 ps at SS named six CSR registers, ``u_csr.lane_select[0]`` to
``[5]``, at 612.1 to 612.2 ps, then ``row_valid`` at 598.0 ps and the
lanes' CSR access registers at up to 592.2 ps. The six registers hang on
two leaf copies of the clock repair's split (``..._eco_split_1``,
``..._slew_copy``), fed through a delay buffer (``..._eco_delay_0``,
BUFx2) that drives a 62 um wire to one of them: 63.0 and 60.7 ps for two
stages at SS.

2. Repair Read Flat
===================

In a flat reading of r35 (``replace_cell`` in the timer, SS and FF, the
sign-off parasitics of both levels), the SLVT twins of the delay buffer
and the split copy took the six registers to 589.7 to 598.8 ps, with the
delay buffer's feed (``..._leaf_delay15094``) as well to 583.9 to 593.0
ps. The hold from the registers at FF went from +15.7 to +12.2 ps (+10.4
ps with the feed), and no worst setup or hold of the flat check moved.

3. Session
==========

The session follows each top register or SRAM clock pin over 590 ps at SS
back through the buffers of its clock path and gives the LVT and RVT
buffers that clock at most 32 sinks their SLVT twins, one at a time from
the pin back, until the pin reads 590 ps or less. Its first form swapped
every such buffer on the paths and took ``row_valid``, whose path holds a
chain of eight delay buffers, from 598.0 to 547.6 ps; it was stopped
before its result was used, and the session now stops at the limit:

=====================================  ===============  ===============
Clock pin                              Before           After
=====================================  ===============  ===============
``u_csr.lane_select[0]`` to ``[5]``    612.06-612.18    589.85-589.92
``row_valid``                          598.02           588.57
=====================================  ===============  ===============

Four buffers were swapped (``clkbuf_2_1_0__10766__eco_split_1``,
``..._eco_delay_0``, ``..._slew_copy`` and
``clkbuf_2_0__f_core_root_regs_leaf_split15165_eco_split``). Two further
pins read over the limit in the session and were left: the enable flops
of the top's sel_clk mux leg 1, clocked on the inverted clock, whose
rising arrival of 917.4 ps counts from the clock's rising edge; from the
falling edge that clocks them it is 472.9 ps, as the flat check reads it.
Their paths hold no buffer, so nothing was swapped for them.

4. Release Sign-off
===================

At commit c3d75f4, on the build folder of r34 to r36, ``signoff run
signoff/dvse_lane.toml --release -j 3`` gave SIGNOFF PASS (30 checks,
record 18 of 18 against r27's figures) and ``signoff run
signoff/dvse_top.toml --release -j 10`` gave SIGNOFF PASS in 92 minutes
(32 checks, record 18 of 18 against r35's figures; excerpts
``runs/excerpts/r36_lane_release.txt`` and
``runs/excerpts/r36_top_release.txt``). The top reads setup +11.3 ps at SS
(``s_axis_tdata[59]`` into ``beat_count_one``), hold +5.0 ps at FF in
lockstep, freerun and shift (``u_fail_merger`` read pointer into the log
SRAM's address) and +19.4 ps at TT, clock slew 48.6 ps at TT, static drop
0.75% on VDD and 0.95% on VSS, 4,515.0 um2 of cells and 181.1 mW. Both
runs shared the machine with CI and the flat checks.

5. Flat Checks
==============

``scripts/flat_check.sh timing`` and ``clocks`` on r36's own extraction
(``final.v`` and the hand-off SPEF of each corner, with r34's lane
sign-off netlist and parasitics) passed every item:

=============================  ==================  ==================
Figure                         SS                  FF
=============================  ==================  ==================
flat setup, lockstep/freerun   +5.8 / +5.8 ps      +166.5 ps
flat hold, every mode          +16.6 ps            +4.8 ps
core_clk insertion (600)       592.2 ps            376.6 ps
core_clk spread (100)          67.6 ps             70.0 ps
pin_clk spread, freerun        53.9 ps             38.7 ps
scan_clk spread, shift         77.2 ps             76.1 ps
apb_clk spread                 10.1 ps             9.7 ps
=============================  ==================  ==================

The latest core_clk sink is now a lane CSR register of lane 5 (592.2 ps);
the spread at SS fell from 85.5 to 67.6 ps, since the six registers were
its latest sinks. The same checks on the release sign-off folders of both
levels (the sign-off command's own extraction) gave every figure above
unchanged (``runs/excerpts/r36_flat_timing.txt``,
``runs/excerpts/r36_flat_clocks.txt``).
