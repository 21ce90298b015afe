// ============================================================================
// reset_xcheck_tb.sv    Four-state reset release bench for dvse_top
// ============================================================================

`timescale 1ps / 10fs

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD  = 888.9;
  localparam realtime PIN_PERIOD   = 1250.0;
  localparam realtime APB_PERIOD   = 10000.0;
  localparam realtime RESET_LENGTH = 20000.0;
  localparam int      CHECK_CYCLES = 300;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         pin_clk       = 1'b0;
  logic         apb_clk       = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         pin_rst_n     = 1'b1;
  logic         apb_rst_n     = 1'b1;
  logic [255:0] s_axis_tdata  = '0;
  logic [7:0]   s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [15:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [255:0] pin_drive;
  logic [255:0] pin_drive_en;
  logic [7:0]   pin_valid;
  logic [255:0] pin_in        = '0;
  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [47:0]  scan_in       = '0;
  logic [47:0]  scan_out;

  dvse_top dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  // The pin and APB clocks start with odd phase offsets so that no reset
  // release lands on all three edges at once.
  bit pin_clock_running = 1'b1;
  int pin_clock_edges   = 0;

  always @(posedge pin_clk) begin
    pin_clock_edges++;
  end

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(313.0);
    forever begin
      #(PIN_PERIOD / 2);
      if (pin_clock_running) begin
        pin_clk = ~pin_clk;
      end
    end
  end

  initial begin
    #(1717.0);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // ----------------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------------
  int errors = 0;

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Only the first findings are printed, and all are counted.
  task automatic report_unknown(input string name, input int count, input int width);
    if (count != 0) begin
      errors++;
      if (errors <= 24) begin
        $display("XCHECK %0t %s has %0d of %0d bits X or Z", $realtime, name, count, width);
      end
    end
  endtask

  task automatic check_control_outputs();
    report_unknown("s_axis_tready", unknown_bits(s_axis_tready, 1), 1);
    report_unknown("apb_pready", unknown_bits(apb_pready, 1), 1);
    report_unknown("apb_pslverr", unknown_bits(apb_pslverr, 1), 1);
    report_unknown("irq", unknown_bits(irq, 1), 1);
    report_unknown("pin_valid", unknown_bits(pin_valid, 8), 8);
    for (int lane = 0; lane < 8; lane++) begin
      report_unknown($sformatf("pin_drive_en[%0d:%0d]", 32 * lane + 31, 32 * lane),
                     unknown_bits(pin_drive_en[32 * lane +: 32], 32), 32);
    end
  endtask

  task automatic expect_value(input string name, input logic value, input logic wanted);
    if (value !== wanted) begin
      errors++;
      $display("XCHECK %0t %s is %b, expected %b", $realtime, name, value, wanted);
    end
  endtask

  // ----------------------------------------------------------------------------
  // First time each output is known
  // ----------------------------------------------------------------------------
  realtime known_tready    = -1.0;
  realtime known_pready    = -1.0;
  realtime known_pslverr   = -1.0;
  realtime known_irq       = -1.0;
  realtime known_pin_valid = -1.0;
  realtime known_drive_en  = -1.0;
  realtime tready_high     = -1.0;

  always @(posedge core_clk) begin
    if (known_tready < 0 && !$isunknown(s_axis_tready)) known_tready = $realtime;
    if (known_pready < 0 && !$isunknown(apb_pready)) known_pready = $realtime;
    if (known_pslverr < 0 && !$isunknown(apb_pslverr)) known_pslverr = $realtime;
    if (known_irq < 0 && !$isunknown(irq)) known_irq = $realtime;
    if (known_pin_valid < 0 && !$isunknown(pin_valid)) known_pin_valid = $realtime;
    if (known_drive_en < 0 && !$isunknown(pin_drive_en)) known_drive_en = $realtime;
    if (tready_high < 0 && s_axis_tready === 1'b1) tready_high = $realtime;
  end

  // Outputs that were known before a reset of one domain are watched
  // through that reset as well.
  bit watch_outputs = 1'b0;

  always @(negedge core_clk) begin
    if (watch_outputs) begin
      check_control_outputs();
    end
  end

  function automatic string stamp(input realtime at, input realtime release_time);
    if (at < 0) begin
      return "never";
    end
    return $sformatf("%0.1f ns after release", (at - release_time) / 1000.0);
  endfunction

  // ----------------------------------------------------------------------------
  // APB access
  // ----------------------------------------------------------------------------
  task automatic apb_access(input logic write, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    int waits = 0;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waits++;
      if ($isunknown(apb_pready)) begin
        errors++;
        $display("XCHECK %0t apb_pready is X during an access to 0x%04h", $realtime, address);
      end
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("XCHECK %0t no PREADY within 64 apb_clk cycles for 0x%04h", $realtime, address);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic read_after_ready(input logic [15:0] address, input string name,
                                  output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error !== 1'b0) begin
      errors++;
      $display("XCHECK %0t read of %s ends with PSLVERR=%b after the ready time", $realtime, name, error);
    end
    if ($isunknown(rdata)) begin
      errors++;
      $display("XCHECK %0t read of %s returns %h", $realtime, name, rdata);
    end
    $display("INFO %s = %h", name, rdata);
  endtask

  // ----------------------------------------------------------------------------
  // Check window
  // ----------------------------------------------------------------------------
  // Outputs are sampled mid-cycle on every core_clk falling edge from the
  // ready time on, while one STATUS read and one ID read run over APB.
  task automatic check_window(input realtime release_time, input realtime ready_time);
    logic [31:0] status;
    logic [31:0] id;
    #(release_time + ready_time - $realtime);
    watch_outputs = 1'b0;
    $display("INFO check from %0.1f ns (release %0.1f ns + %0.1f ns)",
             $realtime / 1000.0, release_time / 1000.0, ready_time / 1000.0);
    check_control_outputs();
    expect_value("s_axis_tready at the ready time", s_axis_tready, 1'b1);
    fork
      begin
        repeat (CHECK_CYCLES) begin
          @(negedge core_clk);
          check_control_outputs();
        end
      end
      begin
        read_after_ready(16'h0008, "STATUS", status);
        if (status[6] !== 1'b1) begin
          errors++;
          $display("XCHECK %0t STATUS.ready is %b after the ready time", $realtime, status[6]);
        end
        read_after_ready(16'h0000, "ID", id);
      end
    join
    $display("INFO pin_drive has %0d of 256 bits X (data, known once a row is played)",
             unknown_bits(pin_drive, 256));
    $display("INFO apb_prdata has %0d of 32 bits X while idle", unknown_bits(apb_prdata, 32));
    $display("INFO first known after release: s_axis_tready %s, apb_pready %s, apb_pslverr %s",
             stamp(known_tready, release_time), stamp(known_pready, release_time),
             stamp(known_pslverr, release_time));
    $display("INFO first known after release: irq %s, pin_valid %s, pin_drive_en %s",
             stamp(known_irq, release_time), stamp(known_pin_valid, release_time),
             stamp(known_drive_en, release_time));
    $display("INFO s_axis_tready first high %s", stamp(tready_high, release_time));
    $display("INFO pin_clk rising edges %0d", pin_clock_edges);
  endtask

  // ----------------------------------------------------------------------------
  // Scenarios
  // ----------------------------------------------------------------------------
  // Every register starts X. A scenario applies resets of exactly the minimum
  // length and then checks from the specified time to ready.
  task automatic reset_together();
    core_rst_n = 1'b0;
    pin_rst_n  = 1'b0;
    apb_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    pin_rst_n  = 1'b1;
    apb_rst_n  = 1'b1;
  endtask

  task automatic pulse_pin_reset();
    pin_rst_n = 1'b0;
    #(RESET_LENGTH);
    pin_rst_n = 1'b1;
  endtask

  task automatic switch_to_freerun();
    logic [31:0] status;
    logic        error;
    int          polls = 0;
    apb_access(1'b1, 16'h0004, 32'h0000_0002, status, error);
    if (error !== 1'b0) begin
      errors++;
      $display("XCHECK %0t write of CONTROL.mode ends with PSLVERR=%b", $realtime, error);
    end
    do begin
      apb_access(1'b0, 16'h0008, '0, status, error);
      polls++;
    end while (status[1] !== 1'b0 && polls < 50);
    $display("INFO STATUS after the mode change = %h (%0d polls)", status, polls);
    if (status[1] !== 1'b0 || status[2] !== 1'b1) begin
      errors++;
      $display("XCHECK %0t mode change to free-run did not finish (STATUS %h)", $realtime, status);
    end
    apb_access(1'b0, 16'h0004, '0, status, error);
    $display("INFO CONTROL after the mode change = %h", status);
    if (status[1] !== 1'b1) begin
      errors++;
      $display("XCHECK %0t CONTROL.mode reads %b after the change to free-run", $realtime, status[1]);
    end
  endtask

  realtime release_time;
  string   scenario;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "together";
    end
    $display("INFO scenario %s", scenario);

    // Icarus 13 selects the first branch of a case statement on a string
    // whatever its value, so the scenarios are chosen by if and else.
    if (scenario == "together") begin
      // All three resets low from time zero, lockstep
      reset_together();
      release_time = $realtime;
      check_window(release_time, 64 * CORE_PERIOD);

    end else if (scenario == "staggered") begin
      // Resets idle high over the X state, then one pulse each in turn
      #(2000.0);
      apb_rst_n = 1'b0;
      #(RESET_LENGTH);
      apb_rst_n = 1'b1;
      #(7000.0);
      core_rst_n = 1'b0;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      #(9000.0);
      pulse_pin_reset();
      release_time = $realtime;
      check_window(release_time, 64 * CORE_PERIOD);

    end else if (scenario == "no_pin_clk") begin
      // pin_clk never toggles, and lockstep must come up on core_clk alone
      pin_clock_running = 1'b0;
      reset_together();
      release_time = $realtime;
      check_window(release_time, 64 * CORE_PERIOD);

    end else if (scenario == "freerun") begin
      // Lockstep start, switch to free-run, then pin_rst_n alone
      reset_together();
      #(64 * CORE_PERIOD);
      switch_to_freerun();
      #(3100.0);
      watch_outputs = 1'b1;
      pulse_pin_reset();
      release_time = $realtime;
      tready_high  = -1.0;
      check_window(release_time, 32 * PIN_PERIOD + 16 * CORE_PERIOD);

    end else begin
      errors++;
      $display("XCHECK unknown scenario %s", scenario);
    end

    if (errors == 0) begin
      $display("XRESET %s PASS", scenario);
    end else begin
      $display("XRESET %s FAIL (%0d findings)", scenario, errors);
    end
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------
  initial begin
    #(5_000_000.0);
    $display("XCHECK watchdog: the scenario did not end within 5 us");
    $display("XRESET %s FAIL (time-out)", scenario);
    $finish;
  end

endmodule
