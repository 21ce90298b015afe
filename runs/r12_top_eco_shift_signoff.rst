=====================================================
r12  Top routed repair in shift, with a design margin
=====================================================

The routed repair stage of r11's top was run again by ``make top-final``
(flow of commit 0b787d2) from the same detailed routing, and the sign-off
command ran every check on the result with ``--record``. Two sessions were
added and one changed:

* Shift hold sessions at SS and FF. In shift, scan_clk reaches the APB
  registers some 350 ps before the core registers, so the functional paths
  between the two (the request synchronizers' first stages, ``cfg_wdata``)
  and the APB outputs, whose output budget counts from the core-clocked mean,
  missed hold by up to 272.5 ps. The SS session started at -272.5 ps and put
  333 buffers on them, the FF session 127.
* The design step of the first session leaves 15% of the slew and
  capacitance limits free (``design_margin``), since sign-off read 12 slews
  up to 43 ps over the limit that the plain step had left alone.

==============================  ==================  ==================
Figure                          r11                 r12
==============================  ==================  ==================
Setup, lockstep SS              -9.8 ps, 1 end      -21.1 ps, 41 ends
Hold, lockstep FF               -10.7 ps, 22 ends   -9.5 ps, 19 ends
Hold, lockstep TT               -2.8 ps, 1 end      -1.4 ps, 1 end
Hold, shift SS / TT / FF        -272.5 / -205.9 /   -10.1 / -14.9 /
                                -172.6 ps           -20.0 ps (46 ends)
Output hold, shift SS / FF      -165.9 / -99.6 ps   met / -10.5 ps (33)
Slew over the limit, SS         12 pins, 363 ps     2 pins, 330 ps
Port-register spread, SS        93.3 ps             93.1 ps
Clock slew, TT                  162.0 ps, 23 pins   161.3 ps, 27 pins
Power (workload)                180.5 mW            180.5 mW
IR drop                         0.86%               0.86%
Cell area (top cells)           3,985 um2           4,031 um2
Checks passed / open            19 / 3              19 / 3
==============================  ==================  ==================

The shift hold misses fell from 272.5 to 20.0 ps and the slews from 12 pins
to 2. Setup got worse: the worst path now runs from ``u_decoder.row_second``
through the placement buffers of its 128-bit select fan-out into the write
data of bank pair 5's odd SRAM (-21.1 ps), where two hold buffers sit ahead
of the SRAM pin. Of the 41 endpoints that miss, 40 are SRAM write data of
bank pairs 5 and 6 behind that fan-out, and one is ``s_axis_tvalid`` into
the ingest's held gate as in r11. The ECO's setup repair had ended at
+5.9 ps before the hold sessions and the last detailed routing. The ports and the clock slew are unchanged, since no step touches
the tree. The checks that failed only on their pending rows are the same as
in r11, because the run started before those rows were removed.

The summary lines of the run are in ``runs/excerpts/r12_top_signoff.txt``.
