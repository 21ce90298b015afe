=========================================================
r11  Top rebuilt with a wider gap and early SRAM clocks
=========================================================

The top was rebuilt from synthesis to GDS by ``make top-final`` at eight
threads with the routed lane of r09 (commit 49b8120), with every stage of the
flow: the hold repair after global routing and the routed repair (ECO) ran in
full. The sign-off command then ran every check on it with ``--record``. The
layout is functionally correct again: equivalence, the RTL comparison, the
gate simulation, power and IR drop pass.

The lane was rebuilt by ``make lane-final`` with the current flow in the same
session. Its netlist and DEF are identical to those of r09, and a whole run
of the sign-off command on it (without ``--record``) gave **SIGNOFF PASS
dvse_lane** with the figures of r09.

Three changes made the difference to r10:

* **Gap under the lane row.** The first rebuild attempt stopped in the hold
  repair after global routing at -343 ps on a CSR scan input. The capture
  clock of that register reached it 430 ps late through one leaf net of the
  register tree, whose global route ran 737 um of guides for a bounding box of
  181 um: the 8.88 um gap between the lane row and the SRAM band carries every
  horizontal wire between the lanes and the top logic, the lane trunks and
  the leaf buffers, and global routing had pushed clock nets out of it and
  round the SRAM band. The gap is now 17.52 um (the south strip, which held
  480 um2 of cells, gave up the height). The detours are gone: no clock net's
  guides exceed twice its bounding box, plus 2 um a pin, by more than 6 um,
  and the hold repair after global routing ends at -19.6 ps.
* **Bank SRAM clocks.** The bank SRAMs had hung one level above the nearest
  register leaf, up to 100 um away across the SRAM band, and were clocked up
  to 150 ps after the gated registers that drive their write data at FF. The
  tree stage's hold repair put 10,737 buffers on the write data, which cost
  100 ps of setup there. Each bank SRAM's buffer now sits at its clock pin on
  its pair's read-gate clock net: that repair starts at -54 ps instead of
  -121 ps and inserts 5,400 buffers, and setup at global routing (two
  corners) reads -35 ps instead of -97 ps.
* **Routed repair at TT.** The ECO stage got a lockstep session at the
  typical corner, since r10 missed hold there. It found nothing below its
  margin.

==============================  ==================  ==================
Figure                          r10                 r11
==============================  ==================  ==================
Equivalence, RTL, gate sim      fail (SRAM clock)   pass
Setup, lockstep SS              -118 ps, 50 ends    -9.8 ps, 1 end
Hold, lockstep FF               -103.9 ps, 2,524    -10.7 ps, 22 ends
Hold, lockstep TT               -84.4 ps, 797       -2.8 ps, 1 end
Hold, shift SS / FF             not judged          -272.5 / -172.6 ps,
                                                    81 / 94 ends
Output hold, shift SS           not judged          -165.9 ps, 35 ends
Removal, clock_force into the   -49.7 ps (FF)       met
sel_clk reset synchronizer
Slew over the limit, SS         85 pins, 412 ps     12 pins, 363 ps
Port-register spread, SS        69.8 ps             93.3 ps
Clock slew, TT                  132.6 ps, 58 pins   162.0 ps, 23 pins
Power (workload)                not run             180.5 mW
IR drop                         not run             0.86%
Cell area (top cells)           4,229 um2           3,985 um2
DRC, LVS, grid, routing         pass                pass
==============================  ==================  ==================

What is still open, from the run's reports:

* Setup: one path, ``s_axis_tvalid`` into the enable of the ingest's held
  gate (``u_ingest.u_held_gate.u_gate/ENA``), misses by 9.8 ps. The setup
  repair had ended with the worst slack at +5.9 ps before the last detailed
  routing.
* Hold at FF: 22 endpoints, ``beat_data`` into the decoder slices'
  assembly registers, worst -10.7 ps; the fast-corner hold repair had ended
  at +5.0 ps before the last detailed routing.
* Shift hold: in shift, scan_clk reaches the APB registers at about 240 ps
  at SS and the core registers at about 590 ps, so the functional paths from
  APB registers into the core-side synchronizers (``u_csr.u_request_sync``)
  and the APB outputs against the core-clocked output budget miss hold.
  No ECO session ran in shift.
* Slew: 12 placement buffers' outputs between 322 and 363 ps against 320 ps,
  which the routed repair's design step did not repair.
* Port registers: the ingest's port registers (``beat_*``, ``u_ingest.skid``)
  arrive at about 0.44 ns at SS against a mean of 0.523 ns over the top's
  registers, 93 ps early against 44.4 ps allowed; 70.8 ps at TT and
  58.8 ps at FF. On the estimate after global routing they had lain within
  30 ps of the top's mean.
* Clock slew at TT: ``row_valid`` takes its clock from a mid-level net of the
  register tree (``clknet_2_0__leaf_core_root_regs``) at 162 ps; 22 other
  registers, 21 of them under one clock gate (``_10766_``), are between 60.9
  and 67.0 ps.

The run wrote its figures to runs/signoff.csv. The summary lines of the run
are in ``runs/excerpts/r11_top_signoff.txt``. The scan shift simulation
(``scripts/scan_shift_sim build/dvse_top/final.odb --chains 40-47``) flushed
all eight top chains (5,572 flops) and passed.
