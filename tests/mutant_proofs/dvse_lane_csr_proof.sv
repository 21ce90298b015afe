// ============================================================================
// dvse_lane_csr_proof.sv    Lane register miter, input rules and lemmas
// ============================================================================

module dvse_lane_csr_proof (
  input logic         core_clock,
  input logic         vector_reset,
  input logic         cfg_req,
  input logic         cfg_write,
  input logic [7:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         lane_clock,
  input logic         lane_reset,
  input logic [511:0] fail_counts,
  input logic [15:0]  record_drops,
  input logic [47:0]  stamp
);

  // The flops of both copies take their next value only in a step whose clock
  // input is high (tick_map.v). core_clock and lane_clock therefore mark the
  // steps that hold a rising edge of each clock, in any order and ratio,
  // apart or together, so lockstep and freerun are both covered.
  `include "miter.svh"

  localparam int RESET_EDGES = 8;

  // ----------------------------------------------------------------------------
  // Input history
  // ----------------------------------------------------------------------------
  reg        core_edge_last     = 1'b0;
  reg        lane_edge_last     = 1'b0;
  reg        lane_reset_last    = 1'b1;
  reg        lane_reset_at_core = 1'b1;
  reg [42:0] core_inputs_last   = '0;
  reg [1:0]  reset_core_edges   = 2'd0;
  reg [3:0]  reset_lane_edges   = 4'd0;
  reg        first_reset_done   = 1'b0;

  wire [42:0] core_inputs = {cfg_req, cfg_write, cfg_addr, cfg_wdata, vector_reset};
  wire        vector_reset_last = core_inputs_last[0];

  always @($global_clock) begin
    core_edge_last   <= core_clock;
    lane_edge_last   <= lane_clock;
    lane_reset_last  <= lane_reset;
    core_inputs_last <= core_inputs;
    if (core_clock) begin
      lane_reset_at_core <= lane_reset;
    end
    if (lane_reset_last & !lane_reset) begin
      first_reset_done <= 1'b1;
    end
  end

  // Lane edges in reset, counted after its second core edge
  always @($global_clock) begin
    if (!lane_reset) begin
      reset_core_edges <= 2'd0;
      reset_lane_edges <= 4'd0;
    end else begin
      if (core_clock & (reset_core_edges != 2'd2)) begin
        reset_core_edges <= reset_core_edges + 2'd1;
      end
      if (lane_clock & (reset_core_edges == 2'd2) & (reset_lane_edges != 4'd15)) begin
        reset_lane_edges <= reset_lane_edges + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Input rules
  // ----------------------------------------------------------------------------
  always @* begin
    if ($initstate) begin
      // Start in the datapath reset that follows power-up
      assume (lane_reset);
      assume (vector_reset);
    end else begin
      // A step without an edge changes no register, and the one combinational
      // output, core_reset, follows vector_reset, which changes only after a
      // core edge. The next edge shows the same outputs, so such steps are
      // left out.
      assume (core_clock | lane_clock);

      // vec_rst and the configuration bus are core_clk registers of the top
      // (Dahlonega-VSE Ports and Registers, section 2), so they change only
      // after a core edge.
      if (!core_edge_last) begin
        assume (core_inputs == core_inputs_last);
      end

      // lane_rst falls on a sel_clk edge 8 sel_clk cycles after its
      // synchronizer releases (Dahlonega-VSE Specification, section 8.1), and
      // lane_clk_free carries the same selected clock. The release comes at
      // least 20 ns after the raw reset asserts (section 8.3), or 16 core_clk
      // cycles for an aborted mode change (section 9.1), while core_clk from
      // the chip PLL keeps running. So 8 lane edges with lane_rst high follow
      // the second core edge of every lane reset.
      if (lane_reset_last & !lane_reset) begin
        assume (lane_edge_last);
        assume (reset_lane_edges >= RESET_EDGES);
      end

      // One datapath reset drives both resets (section 8.1). lane_rst and the
      // core_clk synchronizer assert without a clock edge, the vec_rst
      // register follows at the next core edge, and it is held until lane_rst
      // has been seen low in core_clk. So vec_rst is high after every core
      // edge that saw lane_rst high, and rises at no other edge.
      if (lane_reset_at_core) begin
        assume (vector_reset);
      end
      if (!vector_reset_last & vector_reset) begin
        assume (lane_reset_at_core);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake lemma
  // ----------------------------------------------------------------------------
  // Proved on the original alone (HANDSHAKE_STAGE), then assumed by the
  // equivalence stage, where the original copy is the same design under the
  // same rules. Outside a lane reset the access address changes only while
  // the lane side is idle: no step under way, and both request synchronizer
  // stages and the seen flag equal to the request toggle.
  wire lane_idle      = (gold_step == 2'b00) & (gold_u_request_sync_stage_0 == {2{gold_request}}) & (gold_request_seen == gold_request);
  wire address_change = core_clock & gold_take & (cfg_addr != gold_access_addr);

  always @* begin
    if (first_reset_done & !lane_reset & address_change) begin
`ifdef HANDSHAKE_STAGE
      assert (lane_idle);
`else
      assume (lane_idle);
`endif
    end
  end

  // ----------------------------------------------------------------------------
  // Read lemma
  // ----------------------------------------------------------------------------
  // Both copies hold the same counter select and count at every lane edge
  // that loads read_data.
  always @* begin
    if (lane_clock & gold_step[1]) begin
      assert (gold_count_select == gate_count_select);
      assert (gold_count_value == gate_count_value);
    end
  end

  // ----------------------------------------------------------------------------
  // Reach
  // ----------------------------------------------------------------------------
  // Shows that the rules leave the cases of interest open: a lane reset in an
  // access, an answer after it, a fail count read, and lane edges alone.
`ifdef COVER_STAGE
  reg second_reset_done = 1'b0;

  always @($global_clock) begin
    if (first_reset_done & lane_reset_last & !lane_reset) begin
      second_reset_done <= 1'b1;
    end
  end

  always @* begin
    cover (first_reset_done & lane_reset & (gold_step != 2'b00));
    cover (second_reset_done & gold_cfg_ack);
    cover (first_reset_done & gold_cfg_ack & !gold_access_write & (gold_access_addr == 8'h21));
    cover (first_reset_done & !lane_reset & address_change);
    cover (lane_clock & !core_clock & gold_step[1]);
  end
`endif

endmodule
