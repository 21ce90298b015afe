// ============================================================================
// dvse_fail_record_proof.sv    Record FIFO miter with gated clocks
// ============================================================================

// The record FIFO writes each row through a clock gate, so its row flops run
// on gated clocks and each gate holds a latch. Every clock is therefore a
// signal that may change in any step (sby multiclock): each flop loads at a
// rising edge of its own clock net, from its input in the step before, and
// each latch follows its input while open. Both copies start from one
// arbitrary state, every register but row 4 and its gate latch is asserted
// equal in every step (miter.svh, from scripts/mutant_miter.py --signals), and
// the invariants below make the comparison inductive. Outputs are compared in
// every step, record_data while record_valid is high.
module dvse_fail_record_proof (
  input logic        lane_clock,
  input logic        lane_reset,
  input logic        compared,
  input logic [31:0] fail,
  input logic        any_fail,
  input logic        clear_drops,
  input logic        core_clock,
  input logic        core_reset,
  input logic        record_ready,
  input logic        scan_en
);

  // Lane edges that a reset holds after the read side has been cleared. The
  // specification gives 8 (section 8.1); the proof takes 2, which covers it.
  localparam int RESET_EDGES = 2;

  `include "miter.svh"

  // ----------------------------------------------------------------------------
  // Input history
  // ----------------------------------------------------------------------------
  reg        lane_clock_last  = 1'b0;
  reg        core_clock_last  = 1'b0;
  reg [35:0] lane_inputs_last = '0;
  reg [1:0]  core_inputs_last = '0;
  reg        lane_reset_last  = 1'b0;
  reg        core_reset_last  = 1'b1;
  reg [1:0]  reset_at_core    = 2'b11;
  reg        fallen           = 1'b0;
  reg        lane_seen        = 1'b0;
  reg        core_since_lane  = 1'b0;
  reg        reader_ever      = 1'b0;
  reg        writer_ever      = 1'b0;
  reg        writer_reset     = 1'b0;
  reg        reader_reset     = 1'b0;
  reg [1:0]  write_samples    = 2'd0;
  reg [1:0]  read_samples     = 2'd0;

  wire lane_rise  = lane_clock & !lane_clock_last;
  wire core_rise  = core_clock & !core_clock_last;
  wire fallen_now = fallen | (!lane_clock & lane_clock_last);
  // A reset episode starts when lane_rst rises
  wire episode    = lane_reset & !lane_reset_last;
  wire both_reset = writer_reset & reader_reset;

  // lane_reset is kept apart: it asserts without a clock edge
  wire [35:0] lane_inputs = {compared, fail, any_fail, clear_drops, lane_reset};
  wire [1:0]  core_inputs = {record_ready, core_reset};

  always @($global_clock) begin
    lane_clock_last  <= lane_clock;
    core_clock_last  <= core_clock;
    lane_inputs_last <= lane_inputs;
    core_inputs_last <= core_inputs;
    lane_reset_last  <= lane_reset;
    core_reset_last  <= core_reset;
    if (!lane_clock & lane_clock_last) begin
      fallen <= 1'b1;
    end
    if (lane_rise) begin
      lane_seen       <= 1'b1;
      core_since_lane <= 1'b0;
    end else if (core_rise) begin
      core_since_lane <= 1'b1;
    end
    // lane_rst as the core side sampled it at its last two edges
    if (core_rise) begin
      reset_at_core <= {reset_at_core[0], lane_reset_last};
    end
    if (core_rise & core_reset_last) begin
      reader_ever <= 1'b1;
    end
    if (lane_rise & lane_reset_last) begin
      writer_ever <= 1'b1;
    end

    // In each episode the write side is cleared at a lane edge that samples
    // lane_rst, the read side at a core edge that samples its reset, and
    // each synchronizer then takes pointers of this episode
    writer_reset <= !episode & (writer_reset | (lane_rise & lane_reset_last));
    reader_reset <= !episode & (reader_reset | (core_rise & core_reset_last));
    if (episode) begin
      write_samples <= 2'd0;
      read_samples  <= 2'd0;
    end else begin
      if (core_rise & writer_reset & (write_samples != 2'd2)) begin
        write_samples <= write_samples + 2'd1;
      end
      if (lane_rise & reader_reset & (read_samples != 2'd2)) begin
        read_samples <= read_samples + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Input rules
  // ----------------------------------------------------------------------------
  always @* begin
    // Functional modes: the row gates' test enable is low
    assume (!scan_en);

    if ($initstate) begin
      // Start in the datapath reset that follows power-up
      assume (lane_reset);
      assume (core_reset);
      assume (!lane_clock & !core_clock);
    end else begin
      // A step changes at least one clock
      assume ((lane_clock != lane_clock_last) | (core_clock != core_clock_last));

      // compared, fail, any_fail and the drop clear are registers on the
      // rising edge of lane_clk_free (dvse_compare, dvse_lane_csr), and
      // lane_rst falls on an edge of the clock that lane_clk_free carries
      // (Dahlonega-VSE Specification, section 8.1); it may rise in any step.
      // lane_clk_free may stop at any time.
      if (!lane_rise) begin
        assume (lane_inputs[35:1] == lane_inputs_last[35:1]);
        assume (lane_reset | !lane_reset_last);
      end

      // record_ready and the core-side reset are core_clk registers
      if (!core_rise) begin
        assume (core_inputs == core_inputs_last);
      end

      // core_clk never stops, and its period is not above that of the clock
      // on lane_clk_free (section 6.1): a core edge comes between two lane
      // edges or with the second
      if (lane_rise & lane_seen) begin
        assume (core_since_lane | core_rise);
      end

      // lane_rst falls after lane edges counted from the read side's reset
      // (sections 8.1 and 8.3)
      if (lane_reset_last & !lane_reset) begin
        assume (read_samples >= RESET_EDGES);
      end

      // One datapath reset drives both sides (section 8.1): lane_rst asserts
      // with the datapath reset synchronizer, and vec_rst follows at the next
      // core edge. So the core side is in reset at every core edge that
      // follows a step with lane_rst high or one of the two core edges that
      // saw it, enters reset at no other edge, and leaves it only after
      // lane_rst has been seen low at two core edges.
      if (core_rise & (lane_reset_last | (|reset_at_core))) begin
        assume (core_reset);
      end
      if (!core_reset_last & core_reset) begin
        assume (lane_reset_last | (|reset_at_core));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Invariants and outputs
  // ----------------------------------------------------------------------------
  function automatic logic [3:0] binary (input logic [3:0] gray);
    binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // The synchronizers hold {second stage, first stage}
  wire [3:0] write_pointer = gold_write_binary;
  wire [3:0] read_pointer  = gold_read_binary;
  wire [3:0] write_seen_0  = binary(gold_u_write_pointer_sync_stage_0[3:0]);
  wire [3:0] write_seen    = binary(gold_u_write_pointer_sync_stage_0[7:4]);
  wire [3:0] read_seen_0   = binary(gold_u_read_pointer_sync_stage_0[3:0]);
  wire [3:0] read_seen     = binary(gold_u_read_pointer_sync_stage_0[7:4]);
  wire       full          = gold_write_gray == {~gold_u_read_pointer_sync_stage_0[7:6], gold_u_read_pointer_sync_stage_0[5:4]};
  wire       row_write_4   = any_fail & !full & (write_pointer[2:0] == 3'd4);

  always @* begin
    // After the first lane edge, every low phase follows a falling edge
    if (lane_seen & !lane_clock) begin
      assert (fallen_now);
    end
    if (writer_ever | writer_reset) begin
      assert (lane_seen);
    end

    // Each side keeps its pointer codes consistent once it has been reset
    if (writer_reset) begin
      assert (writer_ever);
    end
    if (reader_reset) begin
      assert (reader_ever);
    end
    if (reader_ever) begin
      assert (gold_read_gray == (read_pointer ^ (read_pointer >> 1)));
      assert (gold_read_select == (8'd1 << read_pointer[2:0]));
    end
    if (writer_ever) begin
      assert (gold_write_gray == (write_pointer ^ (write_pointer >> 1)));
    end

    // Record data is compared while it is valid
    if (gold_record_valid) begin
      assert (gold_record_data == gate_record_data);
    end

    // The rules order each episode: lane_rst falls only after both sides
    // were cleared, the core side leaves reset only after two core edges
    // that saw lane_rst low, and each synchronizer has taken pointers of
    // the episode by then
    if (!lane_reset) begin
      assert (both_reset & (read_samples == 2'd2));
    end
    assert ((read_samples != 2'd3) & (write_samples != 2'd3));
    if (read_samples != 2'd0) begin
      assert (both_reset);
    end
    if (write_samples != 2'd0) begin
      assert (writer_reset);
    end
    if (writer_reset & lane_reset & !episode) begin
      assert ((write_pointer == 4'd0) & (gold_write_gray == 4'd0));
    end
    if (!lane_reset & !reset_at_core[0]) begin
      assert (write_samples != 2'd0);
    end
    if (!lane_reset & (reset_at_core == 2'b00)) begin
      assert (write_samples == 2'd2);
    end
    if (reader_reset & lane_reset_last & !episode) begin
      assert (core_reset);
    end
    if (|reset_at_core) begin
      assert (core_reset);
    end
    if (reader_reset & core_reset) begin
      assert ((read_pointer == 4'd0) & (gold_read_gray == 4'd0) & (gold_read_select == 8'd1));
    end

    // Once both sides are cleared, the pointers and their synchronized
    // copies keep their order: the read side stays behind the write side by
    // at most eight records, and each copy lies between them
    if (both_reset) begin
      assert (4'(write_pointer - read_pointer) <= 4'd8);
      if (write_samples != 2'd0) begin
        assert (4'(write_seen_0 - read_pointer) <= 4'(write_pointer - read_pointer));
      end
      if (write_samples == 2'd2) begin
        assert (4'(write_seen - read_pointer) <= 4'(write_seen_0 - read_pointer));
      end
      if (read_samples != 2'd0) begin
        assert (5'(4'(write_pointer - read_pointer)) + 5'(4'(read_pointer - read_seen_0)) <= 5'd8);
      end
      if (read_samples == 2'd2) begin
        assert (4'(read_pointer - read_seen_0) <= 4'(read_pointer - read_seen));
        assert (5'(4'(write_pointer - read_pointer)) + 5'(4'(read_pointer - read_seen)) <= 5'd8);
      end

      // Row 4 may differ only while no record in it is waiting to be read,
      // and in a low phase before the original writes row 4, the mutant
      // already holds that record
      if (gold_g_row_4_word != gate_g_row_4_word) begin
        assert (4'(3'(3'd4 - read_pointer[2:0])) >= 4'(write_pointer - read_pointer));
      end
    end

    // In each low phase after a falling edge, the mutant's row 4 gate holds
    // the write select of the cycle, and the row holds the record if it was
    // selected
    if (fallen_now & !lane_clock) begin
      assert (gate_g_row_4_u_row_gate_u_gate_enable_latched == row_write_4);
      if (row_write_4) begin
        assert (gate_g_row_4_word == {gold_stamp, fail});
      end
    end
  end

`ifdef COVER_STAGE
  // What the input rules leave reachable: the mutant's early write of row 4
  // with both halves out of reset, and a record read from row 4
  always @* begin
    cover (!lane_reset & !core_reset & (gold_g_row_4_word != gate_g_row_4_word));
    cover (!core_reset & gold_record_valid & (read_pointer[2:0] == 3'd5));
  end
`endif

endmodule
