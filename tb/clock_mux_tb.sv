// ============================================================================
// clock_mux_tb.sv    Clock mux switching and lane clock alignment
// ============================================================================

`timescale 1ns/1ps

module clock_mux_tb;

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
  // Clock nets inside the design
  // ==========================================================================
  // 0-7 gated lane_clk, 8-15 lane_clk_free, 16 sel_clk
  localparam int NETS = 17;

  wire [NETS-1:0] clock_net = {
    dut.sel_clk,
    dut.u_lane_7.lane_clk_free, dut.u_lane_6.lane_clk_free, dut.u_lane_5.lane_clk_free,
    dut.u_lane_4.lane_clk_free, dut.u_lane_3.lane_clk_free, dut.u_lane_2.lane_clk_free,
    dut.u_lane_1.lane_clk_free, dut.u_lane_0.lane_clk_free,
    dut.u_lane_7.lane_clk, dut.u_lane_6.lane_clk, dut.u_lane_5.lane_clk, dut.u_lane_4.lane_clk,
    dut.u_lane_3.lane_clk, dut.u_lane_2.lane_clk, dut.u_lane_1.lane_clk, dut.u_lane_0.lane_clk
  };

  logic [NETS-1:0] clock_net_last;
  bit              measuring;
  realtime         last_change [NETS];
  real             shortest_ps = 1.0e9;
  int              shortest_net;
  longint          lane_edges  [LANES];
  int              step_errors;

  // Shortest pulse, high or low, on any clock net
  always @(clock_net) begin
    if (measuring) begin
      for (int n = 0; n < NETS; n++) begin
        if (clock_net[n] !== clock_net_last[n]) begin
          if (last_change[n] > 0.0 && ($realtime - last_change[n]) * 1000.0 < shortest_ps) begin
            shortest_ps  = ($realtime - last_change[n]) * 1000.0;
            shortest_net = n;
          end
          last_change[n] = $realtime;
        end
      end
    end
    clock_net_last = clock_net;
  end

  // Rising edges of the gated lane clocks, counted per lane; all lanes must
  // have taken the same edges 10 ps after any of them rises
  always @(posedge clock_net[0]) lane_edges[0]++;
  always @(posedge clock_net[1]) lane_edges[1]++;
  always @(posedge clock_net[2]) lane_edges[2]++;
  always @(posedge clock_net[3]) lane_edges[3]++;
  always @(posedge clock_net[4]) lane_edges[4]++;
  always @(posedge clock_net[5]) lane_edges[5]++;
  always @(posedge clock_net[6]) lane_edges[6]++;
  always @(posedge clock_net[7]) lane_edges[7]++;

  function automatic void check_step(int lane);
    for (int other = 0; other < LANES; other++) begin
      if (lane_edges[other] != lane_edges[lane] && measuring) begin
        step_errors++;
        if (step_errors <= 10)
          bus.fail($sformatf("lane %0d has %0d lane_clk edges, lane %0d has %0d", other, lane_edges[other],
                             lane, lane_edges[lane]));
      end
    end
  endfunction

  always @(posedge clock_net[0]) begin
    #0.01;
    check_step(0);
  end

  always @(posedge clock_net[7]) begin
    #0.01;
    check_step(7);
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int unsigned switches;
    dvse_random  phases;
    string       net_name;

    if (!$value$plusargs("seed=%d", bus.seed))
      bus.seed = 1;
    if (!$value$plusargs("switches=%d", switches))
      switches = 12;
    bus.test_name   = "clock_mux";
    phases          = new(bus.seed + 1000);
    bus.pin_phase   = phases.range(0, 1249) / 1000.0;
    bus.apb_phase   = phases.range(0, 9999) / 1000.0;
    bus.core_period = 0.8889;
    test = new(bus, bus.seed);

    test.power_up(1'b0);
    measuring = 1'b1;

    // Switches in both directions while rows flow, at random phases of the
    // request against both clocks
    for (int unsigned k = 0; k < switches; k++) begin
      dvse_stream stream;
      stream = test.make_traffic(12, 0);
      test.start_stream(stream);
      test.wait_rows(bus.row_index + test.random.range(4, 30), 4000.0, "rows before the switch");
      #(test.random.range(0, 5000) / 1000.0);
      test.set_mode(1 - bus.mode, $sformatf("switch %0d", k));
      test.wait_rows(bus.expected_rows, 6000.0, $sformatf("rows after switch %0d", k));
      test.wait_stream_taken(1000.0, $sformatf("stream of switch %0d", k));
    end
    test.core_cycles(40);
    test.check_log_exact("after the switches");
    test.check_stamps(bus.expected_rows, "after the switches");
    measuring = 1'b0;

    $display("FIGURE mux_min_pulse_ps %0d", int'(shortest_ps));
    if (shortest_net < 8)
      net_name = $sformatf("lane_clk of lane %0d", shortest_net);
    else if (shortest_net < 16)
      net_name = $sformatf("lane_clk_free of lane %0d", shortest_net - 8);
    else
      net_name = "sel_clk";
    $display("shortest pulse %0.0f ps on %s, %0d switches, %0d lane_clk edges in each lane", shortest_ps,
             net_name, switches, lane_edges[0]);
    if (shortest_ps < 400.0)
      bus.fail($sformatf("shortest clock pulse %0.0f ps is below 400 ps", shortest_ps));
    if (bus.errors == 0)
      $display("MUX SIM PASS");
    else
      $display("MUX SIM FAIL %0d failures", bus.errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    bus.fail("watchdog: the switches did not finish within 200 us");
    $display("MUX SIM FAIL %0d failures", bus.errors);
    $finish;
  end

endmodule
