=====================================================
r13  Top clock leaves balanced on the extracted wires
=====================================================

The routed repair stage of the top was run again by ``make top-final``
(flow of commit 18bba25) from the detailed routing of r11 and r12, and the
sign-off command ran every check on the result with ``--record``. Its first
session now starts with the clock repair (``REPAIRS=clock`` in
``flow/eco.tcl``): on the extracted wires at SS it found the top's
core_clk registers at a mean of 522.9 ps, put 275 BUFx2 delay buffers ahead
of 152 leaf nets that arrived early (the ingest's held-clock leaves at
431 to 441 ps took four each), and gave ``row_valid`` and one decoder
register, which hung on mid-level nets of the tree, a buffer of their own.
The sessions that follow are those of r12.

==============================  ==================  ==================
Figure                          r12                 r13
==============================  ==================  ==================
Checks passed / open            19 / 3              26 / 3
Port-register spread            93.1 ps at SS       met at every corner
Clock slew, TT                  161.3 ps, 27 pins   64.1 ps, 22 pins
Setup, lockstep SS              -21.1 ps, 41 ends   -38.3 ps, 46 ends
Hold, lockstep FF               -9.5 ps, 19 ends    -12.4 ps, 12 ends
Hold, lockstep TT               -1.4 ps, 1 end      -2.7 ps, 1 end
Hold, shift FF                  -20.0 ps, 46 ends   -12.4 ps, 33 ends
Output hold, shift FF           -10.5 ps, 33 ends   -5.2 ps, 4 ends
Slew over the limit, SS         2 pins, 330 ps      2 pins, 331 ps
Power (workload)                180.5 mW            180.6 mW
IR drop                         0.86%               0.88%
Cell area (top cells)           4,031 um2           4,030 um2
==============================  ==================  ==================

The clock repair closed the port registers' spread, which had missed by up to
49 ps since r10, and the clock slew of ``row_valid`` (161 ps at TT). Every
check but slack, clocks and electrical now passes, and the pending rows left
from r10 are gone, so none fails on its row. What is still open:

* Setup at SS, 46 endpoints: 38 on the select fan-out of
  ``u_decoder.row_second`` into the write data of bank pairs 5 and 6, as in
  r12; 7 from ``row_valid``, whose own clock buffer now launches it later, into
  SRAM chip enables and clock-gate enables (worst -38.3 ps into
  ``u_bank_pair_0.u_bank_odd.u_ram/ce_in``); and ``s_axis_tvalid`` into the
  ingest's held gate.
* Hold at FF, 12 endpoints (worst ``beat_data[7]`` into the scan input of
  ``u_ingest.skid[5]``, -12.4 ps); in shift at FF 33 endpoints, with the same
  worst path; at TT one (-2.7 ps); and 4 APB outputs in shift at FF
  (-5.2 ps).
* Clock slew at TT: 22 registers over 60 ps, worst 64.1 ps, 20 of them on
  two leaf nets under one clock gate (``_10766_``) and 2 under bank pair 5's
  read clock.
* Slew at SS: 2 placement-buffer outputs at 321 and 331 ps against 320 ps.

The summary lines of the run are in ``runs/excerpts/r13_top_signoff.txt``.
