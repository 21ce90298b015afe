// ============================================================================
// dvse_tb.sv    Self-checking top-level testbench of dvse_top
// ============================================================================

`timescale 1ns/1ps

module dvse_tb;

  import dvse_tb_pkg::*;
  import dvse_tb_test_pkg::*;

  dvse_tb_if   bus ();
  dvse_tb_test test;

  // ==========================================================================
  // Design
  // ==========================================================================
  dvse_top dut (
    .core_clk      (bus.core_clk),
    .pin_clk       (bus.pin_clk),
    .apb_clk       (bus.apb_clk),
    .scan_clk      (bus.scan_clk),
    .core_rst_n    (bus.core_rst_n),
    .pin_rst_n     (bus.pin_rst_n),
    .apb_rst_n     (bus.apb_rst_n),
    .s_axis_tdata  (bus.s_axis_tdata),
    .s_axis_tuser  (bus.s_axis_tuser),
    .s_axis_tlast  (bus.s_axis_tlast),
    .s_axis_tvalid (bus.s_axis_tvalid),
    .s_axis_tready (bus.s_axis_tready),
    .apb_psel      (bus.apb_psel),
    .apb_penable   (bus.apb_penable),
    .apb_pwrite    (bus.apb_pwrite),
    .apb_paddr     (bus.apb_paddr),
    .apb_pwdata    (bus.apb_pwdata),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .irq           (bus.irq),
    .pin_drive     (bus.pin_drive),
    .pin_drive_en  (bus.pin_drive_en),
    .pin_valid     (bus.pin_valid),
    .pin_in        (bus.pin_in),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (48'h0),
    .scan_out      (bus.scan_out)
  );

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic finish_run();
    if (bus.errors == 0) begin
      $display("[%0.3f ns] %s done", $realtime, bus.test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in %s", bus.errors, bus.test_name);
    end
    $finish;
  endtask

  initial begin
    dvse_random phases;

    if (!$value$plusargs("test=%s", bus.test_name))
      bus.test_name = "workload";
    if (!$value$plusargs("seed=%d", bus.seed))
      bus.seed = 1;

    // Clock phases first: the clocks start once the core_clk period is set
    phases        = new(bus.seed + 1000);
    bus.pin_phase = phases.range(0, 1249) / 1000.0;
    bus.apb_phase = phases.range(0, 9999) / 1000.0;
    if (!$value$plusargs("period_ns=%f", bus.core_period))
      bus.core_period = 0.8889;
    bus.note($sformatf("test %s, seed %0d, core_clk %0.4f ns", bus.test_name, bus.seed, bus.core_period));

    test = new(bus, bus.seed);
    test.run(bus.test_name);
    finish_run();
  end

  // Watchdog
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 300000.0;
    #(watchdog_ns);
    bus.fail($sformatf("watchdog: the test did not finish within %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
