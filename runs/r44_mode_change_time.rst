==========================================================
r44  Mode change time, counted edge to edge
==========================================================

r44 builds no layout. It measures, in the project's bench at commit 01b0aa4,
the core_clk edges from the edge at which the CSR takes a ``CONTROL`` write
that changes the mode to the edge at which ``STATUS.mode_busy`` falls, the
reference that the Specification, section 9, now gives for its bound of 25.

1. Method
=========

The bench was compiled as the sign-off command compiles it (Verilator, the
RTL, ``tb/*.sv`` and the command's SRAM model), with one added file that binds
the counter below into ``dvse_csr``. The counter is not part of the
repository's bench; it counts core_clk edges at which ``mode_busy`` is 1 and
prints the count at the first edge at which it is 0 again, so the count runs
from the edge after the accepting one through the edge at which
``mode_state`` returns to idle.

.. code-block:: systemverilog

   module probe_mode (input logic core_clk, input logic mode_busy,
                      input logic sel, input logic force_clk);
     int n = 0;
     always @(posedge core_clk) begin
       if (mode_busy) n++;
       else if (n != 0) begin
         $display("PROBE mode change done at %0t: mode_busy high for %0d core_clk edges, select now %0d, force %0d",
                  $time, n, sel, force_clk);
         n = 0;
       end
     end
   endmodule
   bind dvse_csr probe_mode u_probe (.core_clk(core_clk), .mode_busy(mode_busy),
                                     .sel(clock_select), .force_clk(clock_force));

Six of the bench's runs were played with core_clk at 888.9 ps
(``+period_ns=0.8889``), pin_clk at the bench's 1,250 ps and the seeds of
``design.json``. Every run ended ``BENCH PASS``.

2. Results
==========

=============================  ======================================  ==========================
Bench run                      Completed changes (edges, new select)   Aborted (edges)
=============================  ======================================  ==========================
freerun_throughput             17 to freerun                           none
mode_switch, seed 2            19 to freerun, 21 to lockstep           none
pin_clk_stop, seed 3           17 and 17 to freerun                    277 and 276 to lockstep
reset_in_transfer_cycles,      18, 18, 18, 16, 17, 18 to freerun;      none
seed 5                         15 and 18 to lockstep
reset_mid_traffic, seed 4      17 and 17 to freerun, 17 to lockstep    none
workload                       no mode change                          none
=============================  ======================================  ==========================

Completed changes took 15 to 21 core_clk edges, within the bound of 25. The
two aborts of ``pin_clk_stop`` (pin_clk stopped) took 276 and 277 edges,
within the bound of 537 of section 9.1.

3. Not covered
==============

The runs play both clocks at their rated periods only, for which the bound of
25 is stated. No run changes the mode with pin_clk slower than rated,
where the waits counted in sel_clk cycles take longer (Specification,
section 6.1).
