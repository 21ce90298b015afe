=====================================================================
r24  Top rebuilt to detailed routing on the lane of r22
=====================================================================

This run judges the lane's tree change (r22) at the top before the lane is
signed off. The top was rebuilt from its floorplan on r22's lane views
(branch ``lanetree``, commit 15911be, own build folder) to detailed
routing, without the routed repair. The routed database was then finished
in a scratch folder (``flow/finish.tcl``: fill, netlist and extraction)
and read by ``scripts/flat_check.sh clocks`` of commit e01bee6 with r22's
lane netlist and SPEF. Nothing was signed off.

At the end of the top's tree stage, the lanes' insertion seen from the
core_clk port (mean over the eight lanes, the stage's own estimate at SS)
fell from 561.2 ps (r15's tree stage, the same placement flow) to 500.1 ps,
and it balanced the top's registers to them with one delay buffer on the
register tree and eight on sel_clk (r15: one and eleven). Its own estimate
after balancing read core_clk from 477.8 to 558.6 ps at SS.

The flat figures on the routed top are listed below against r21's, which
passed through both repair rounds.

==============================  ==============  ===================
Figure, across both levels      r21 (r09 lane)  r24 (r22 lane),
                                                before routed repair
==============================  ==============  ===================
core_clk insertion, SS          621.0 ps        555.6 ps
core_clk insertion, FF          379.5 ps        339.0 ps
core_clk spread, SS / FF        104.9 /         132.4 /
                                72.8 ps         93.8 ps
scan_clk spread in shift,       104.9 /         271.5 /
SS / FF                         72.8 ps         165.6 ps
pin_clk spread in freerun,      42.7 /          58.1 /
SS / FF                         27.1 ps         32.4 ps
apb_clk spread, SS / FF         14.0 / 6.1 ps   7.5 / 7.7 ps
==============================  ==============  ===================

Insertion now meets 600 ps with 44 ps to spare, and is set by bank pair
3's registers. The spreads are those of a top before its routed repair,
whose clock step balances the leaves to the lanes on the extracted wires
and whose shift session delays scan_clk to the APB registers (in r19 they
took core_clk from 121.3 to 104.8 ps and scan_clk in shift from 368.6 to
104.8 ps). The earliest core_clk register is ``beat_data[88]`` at 388.2 ps
mean, the latest lane register 501.0 ps, so the repair has to bring the
top's early leaves up by some 30 ps for the spread to meet 100 ps.

The lane of r22 is not signed off (r23), so this top goes no further.
