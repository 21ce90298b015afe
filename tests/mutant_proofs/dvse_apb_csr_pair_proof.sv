// ============================================================================
// dvse_apb_csr_pair_proof.sv    APB slave and top register miter, two clocks
// ============================================================================

module dvse_apb_csr_pair_proof (
  input logic          apb_clk,
  input logic          core_clk,
  input logic          crossing_reset_apb,
  input logic          crossing_reset_core,
  input logic          config_reset,
  input logic          datapath_reset,
  input logic          datapath_ready,
  input logic          apb_psel,
  input logic          apb_penable,
  input logic          apb_pwrite,
  input logic [15:0]   apb_paddr,
  input logic [31:0]   apb_pwdata,
  input logic [8:0]    clock_select_done,
  input logic          run,
  input logic          halted,
  input logic          vec_push,
  input logic [9:0]    rows_held,
  input logic          idle,
  input logic          test_done,
  input logic          stream_error,
  input logic          log_read_valid,
  input logic [82:0]   log_read_data,
  input logic [8:0]    log_count,
  input logic [15:0]   log_overflow,
  input logic          log_overflowed,
  input logic [7:0]    cfg_ack,
  input logic [255:0]  cfg_rdata,
  // apb_rst_n & core_rst_n, before the crossing reset synchronizers
  input logic          raw_reset_n,
  // Each lane's answer to a request that it has taken, at any later core_clk
  // edge
  input logic [7:0]    lane_complete
);

  // The flops of both copies take their next value only in a step whose clock
  // input is high (tick_map.v). apb_clk and core_clk mark the steps that hold
  // a rising edge of each clock, apart or together, and the rules below bound
  // only how many core_clk edges an apb_clk period holds.
  `include "miter.svh"

  // core_clk edges that every apb_clk period holds at least. The specified
  // clocks (Dahlonega-VSE Specification, section 6.1)
  // give 11; the proofs take 3, which covers them and any core_clk period up
  // to a third of apb_clk's. The control run sets 2, under which the lemma
  // fails.
`ifndef CORE_EDGES
  `define CORE_EDGES 3
`endif

  // ----------------------------------------------------------------------------
  // Crossing reset synchronizers
  // ----------------------------------------------------------------------------
  // dvse_reset_sync in each domain: both stages clear without a clock edge
  // while the raw reset is low, and the output releases on the second edge of
  // its clock after the raw reset rises.
  reg core_first  = 1'b0;
  reg core_second = 1'b0;
  reg apb_first   = 1'b0;
  reg apb_second  = 1'b0;

  always @($global_clock) begin
    if (!raw_reset_n) begin
      core_first  <= 1'b0;
      core_second <= 1'b0;
      apb_first   <= 1'b0;
      apb_second  <= 1'b0;
    end else begin
      if (core_clk) begin
        core_first  <= 1'b1;
        core_second <= core_first;
      end
      if (apb_clk) begin
        apb_first  <= 1'b1;
        apb_second <= apb_first;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Core half of each lane's register handshake
  // ----------------------------------------------------------------------------
  // As in dvse_lane_csr: a lane takes cfg_write, cfg_addr and cfg_wdata at a
  // core_clk edge where its cfg_req is high and it has neither a request
  // pending nor cfg_ack high, and answers with a one-cycle cfg_ack. The lane
  // side's answer time is left free. vec_rst is the top's datapath reset
  // register (Dahlonega-VSE Specification, section 8.1).
  reg  [7:0] lane_pending = 8'd0;
  reg  [7:0] lane_ack     = 8'd0;
  wire [7:0] lane_take    = gold_cfg_req & ~lane_pending & ~lane_ack;
  wire [7:0] lane_done    = lane_pending & lane_complete;

  always @($global_clock) begin
    if (core_clk) begin
      if (datapath_reset) begin
        lane_pending <= 8'd0;
        lane_ack     <= 8'd0;
      end else begin
        lane_ack     <= lane_done;
        lane_pending <= (lane_pending & ~lane_complete) | lane_take;
      end
    end
  end

  // The request fields are read by the lanes only when they take them
  always @* begin
    if (core_clk & (|lane_take)) begin
      assert (gold_cfg_write == gate_cfg_write);
      assert (gold_cfg_addr == gate_cfg_addr);
      assert (gold_cfg_wdata == gate_cfg_wdata);
    end
  end

  // ----------------------------------------------------------------------------
  // Capture lemma
  // ----------------------------------------------------------------------------
  // The request fields are fresh from a setup edge of the APB slave until its
  // next apb_clk edge; the mutant changes them only after that. The lemma:
  // the fields that the CSR captured last are fresh ones whenever it reads
  // them, that is in every access state but idle and at every lane take.
  // Captures made in a reset, when the toggle pair is cleared, are taken
  // again before any read. The lemma is proved on the original alone
  // (LEMMA_STAGE), then assumed where both copies are compared.
  reg fresh          = 1'b1;
  reg captured_stale = 1'b0;

  always @($global_clock) begin
    if (apb_clk) begin
      fresh <= apb_psel & !apb_penable;
    end
    if (core_clk & gold_u_csr_request_new) begin
      captured_stale <= !fresh;
    end
  end

  wire fields_read = core_clk & ((gold_u_csr_access_state != 2'd0) | (|lane_take));

`ifdef LEMMA_STAGE
  // Invariants that make the lemma inductive. They are asserted, so the
  // induction proves them with it.
  wire       toggle      = gold_u_apb_slave_request_toggle;
  wire       pending     = gold_u_apb_slave_pending;
  wire       seen        = gold_u_csr_request_seen;
  wire       answer      = gold_u_csr_acknowledge_toggle;
  wire [1:0] request_at  = gold_u_csr_u_request_sync_stage_0;
  // dvse_apb_slave synchronizes {acknowledge_toggle, core_ready, irq_core};
  // bit 2 is the acknowledge in the first stage, bit 5 in the second
  wire [1:0] answer_at   = {gold_u_apb_slave_u_core_sync_stage_0[5], gold_u_apb_slave_u_core_sync_stage_0[2]};
  wire [1:0] state       = gold_u_csr_access_state;
  wire       quiet       = raw_reset_n & apb_second & core_second;

  always @* begin
    // The synchronizer model's second stage follows its first
    assert (!apb_second | apb_first);
    assert (!core_second | core_first);

    // Each half is clear after its first edge in reset
    if (!raw_reset_n & (reset_apb_edges != 2'd0)) begin
      assert (!toggle & !pending);
    end
    if (crossing_reset_core & core_reset_edge) begin
      assert (!seen & !answer & (state == 2'd0));
    end

    // A raw reset holds an apb_clk edge, so once it is released the APB
    // half has cleared its toggle, and once the core half is out of reset
    // too, the toggle pair and the synchronizer are clear until the APB
    // half leaves reset.
    if (raw_reset_n & !apb_second) begin
      assert (!toggle & !pending);
      if (core_reset_edge) begin
        assert (!seen & !answer & (state == 2'd0));
      end
      // The core half cleared its answer toggle before the APB half's first
      // edge after the release, so that edge synchronizes a clear one
      if (apb_first) begin
        assert (!answer & !answer_at[0]);
      end
      if (!crossing_reset_core) begin
        assert (!seen & !answer & (state == 2'd0));
        assert (request_at == 2'b00);
      end
    end

    if (quiet) begin
      // A transfer is pending only in its access phase
      if (pending) begin
        assert (transfer_last & !ready_last & !gold_apb_pready);
      end

      if (!pending) begin
        // No transfer: the pair agrees and the CSR is idle
        assert ((seen == toggle) & (answer == toggle) & (state == 2'd0));
        assert ((request_at == {2{toggle}}) & (answer_at == {2{toggle}}));
      end else if (seen != toggle) begin
        // Request on its way: it reaches the CSR while the fields are fresh
        assert ((state == 2'd0) & (answer == seen) & (answer_at == {2{answer}}) & fresh);
        assert (((request_at == {2{seen}}) & (core_edges == 4'd0)) |
                ((request_at == {seen, toggle}) & (core_edges == 4'd1)) |
                ((request_at == {2{toggle}}) & (core_edges == 4'd2)));
      end else if (answer != toggle) begin
        // CSR at work on fields that it captured fresh
        assert ((state != 2'd0) & (request_at == {2{toggle}}) & (answer_at == {2{answer}}) & !captured_stale);
      end else begin
        // Answer on its way back
        assert ((state == 2'd0) & (request_at == {2{toggle}}) & !captured_stale);
        assert ((answer_at[1] != toggle) | (answer_at[0] == toggle));
      end
    end

    // A lane takes a request only in the cycle after the CSR raised it,
    // once the power-up values of cfg_req are cleared
    if (lanes_cleared & (|lane_take)) begin
      assert (state == 2'd3);
    end
  end
`endif

  always @* begin
    if (fields_read) begin
`ifdef LEMMA_STAGE
      assert (!captured_stale);
`else
      assume (!captured_stale);
`endif
    end
  end

`ifdef COVER_STAGE
  // What the input rules leave reachable: a register read after the
  // mutant's request address has differed, a lane take, a stale capture in a
  // reset, and a read after it
  reg stale_seen   = 1'b0;
  reg differ_seen  = 1'b0;

  always @($global_clock) begin
    if (captured_stale) begin
      stale_seen <= 1'b1;
    end
    if (gold_u_apb_slave_request_address[0] != gate_u_apb_slave_request_address[0]) begin
      differ_seen <= 1'b1;
    end
  end

  always @* begin
    if (powered_up) begin
      cover (core_clk & (gold_u_csr_access_state == 2'd1) & differ_seen);
      cover (core_clk & (|lane_take));
      cover (captured_stale);
      cover (stale_seen & fields_read);
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // Registers that the mutant can make differ
  // ----------------------------------------------------------------------------
  // Every other register is asserted equal in both copies (the miter's
  // equal-state list), which is the invariant of the induction. The request
  // address differs at most in bit 0, and not while it is fresh; the fields
  // that the CSR captured from it differ only after a capture of stale ones.
  always @* begin
    assert (gold_u_apb_slave_request_address[13:1] == gate_u_apb_slave_request_address[13:1]);
    if (fresh) begin
      assert (gold_u_apb_slave_request_address == gate_u_apb_slave_request_address);
    end
    if (!captured_stale) begin
      assert (gold_u_csr_access_address == gate_u_csr_access_address);
      assert (gold_u_csr_access_register == gate_u_csr_access_register);
    end
  end

  // ----------------------------------------------------------------------------
  // Input history
  // ----------------------------------------------------------------------------
  reg        raw_reset_n_last = 1'b0;
  reg        powered_up       = 1'b0;
  reg        lanes_cleared    = 1'b0;
  reg        core_reset_edge  = 1'b0;
  reg [1:0]  reset_apb_edges  = 2'd0;
  reg [3:0]  core_edges       = 4'd0;
  reg        apb_seen         = 1'b0;
  reg        transfer_last    = 1'b0;
  reg        ready_last       = 1'b0;
  reg [48:0] fields_last      = '0;

  wire [48:0] fields = {apb_pwrite, apb_paddr, apb_pwdata};

  always @($global_clock) begin
    raw_reset_n_last <= raw_reset_n;
    if (raw_reset_n) begin
      powered_up <= 1'b1;
    end
    if (core_clk & datapath_reset) begin
      lanes_cleared <= 1'b1;
    end
    if (!crossing_reset_core) begin
      core_reset_edge <= 1'b0;
    end else if (core_clk) begin
      core_reset_edge <= 1'b1;
    end

    // apb_clk edges while the raw reset is low
    if (raw_reset_n) begin
      reset_apb_edges <= 2'd0;
    end else if (apb_clk & (reset_apb_edges != 2'd3)) begin
      reset_apb_edges <= reset_apb_edges + 2'd1;
    end

    // core_clk edges in the steps after the last apb_clk edge
    if (apb_clk) begin
      core_edges <= 4'd0;
      apb_seen   <= 1'b1;
    end else if (core_clk & (core_edges != 4'd15)) begin
      core_edges <= core_edges + 4'd1;
    end

    // APB signals as sampled at each apb_clk edge
    if (apb_clk) begin
      transfer_last <= apb_psel;
      ready_last    <= apb_penable & gold_apb_pready;
      fields_last   <= fields;
    end
  end

  // ----------------------------------------------------------------------------
  // Input rules
  // ----------------------------------------------------------------------------
  always @* begin
    // Every step holds an edge of at least one clock; a step without one
    // changes no register.
    assume (apb_clk | core_clk);

    // The crossing resets are the synchronizer outputs
    assume (crossing_reset_core == !(raw_reset_n & core_second));
    assume (crossing_reset_apb  == !(raw_reset_n & apb_second));

    // The lanes answer on cfg_ack
    assume (cfg_ack == lane_ack);

    // Start in the reset that follows power-up: core_rst_n low holds every
    // reset of the top until its first release (section 8.2)
    if (!powered_up) begin
      assume (datapath_reset & config_reset);
    end
    if ($initstate) begin
      assume (!raw_reset_n);
    end else begin
      // Each reset is held low for at least 20 ns (Dahlonega-VSE
      // Specification, section 8.3), which holds at least one apb_clk edge
      if (!raw_reset_n_last & raw_reset_n) begin
        assume (reset_apb_edges >= 2'd1);
      end

      // Clock ratio
      if (apb_clk & apb_seen) begin
        assume (core_edges + core_clk >= `CORE_EDGES);
      end

      // APB (AMBA APB protocol): at each apb_clk edge, the access phase
      // follows the setup phase and holds its fields until PREADY
      if (apb_clk) begin
        if (transfer_last & !ready_last) begin
          assume (apb_psel & apb_penable);
          assume (fields == fields_last);
        end else begin
          assume (!apb_penable);
        end
      end
    end
  end

endmodule
