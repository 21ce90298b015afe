=====================================================================
r31  SRAM clock pins delayed into the spread window
=====================================================================

r29's build from its second repair round on, with a session after the
round's clock repair that delays each SRAM clock pin to 40 ps before the
lanes' mean register arrival (branch ``lanetree``, commit aad28b7,
``flow/sram_clock.tcl``), the round's hold and setup sessions again, the
pin-hold sessions of r30 and the last detailed routing. Its finished
netlist and extraction were read by ``scripts/flat_check.sh clocks``;
the run then went on into the third round of r32, and was not signed off.

1. SRAM Clock Session
=====================

On the extracted wires the lanes' mean register arrival was 506.9 ps at
SS, so the window's edge 466.9 ps. The session put 13 delay buffers ahead
of the clock buffers of ten SRAMs (two each for bank pair 0's SRAMs and
the fail-log SRAM), and read every SRAM clock pin at 457.1 ps or later on
its estimate (before: from 426.0 ps).

2. Flat Clocks
==============

Every clock item passed (``runs/excerpts/r31_flat_clocks.txt``, verdict
PASS):

==============================  ==========  ==========
Figure, across both levels      r29         r31
==============================  ==========  ==========
core_clk insertion, SS / FF     582.3 /     582.0 /
                                352.2 ps    351.9 ps
core_clk spread, SS / FF        114.7 /     84.4 /
                                67.7 ps     63.8 ps
scan_clk spread in shift,       114.7 /     84.4 /
SS / FF                         67.7 ps     63.8 ps
pin_clk spread in freerun,      37.2 /      37.3 /
SS / FF                         23.6 ps     23.9 ps
apb_clk spread, SS / FF         2.9 /       2.8 /
                                3.2 ps      3.7 ps
==============================  ==========  ==========

The earliest core_clk sink at SS is now at 459.0 ps, the latest (a CSR
register) at 543.3 ps. These are the first figures that meet the
specification's insertion and spread limits in every domain, mode and
corner, on a layout that has not been signed off.
