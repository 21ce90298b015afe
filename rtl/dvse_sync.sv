// ============================================================================
// dvse_sync.sv    Flop chain synchronizer without reset
// ============================================================================

module dvse_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clock) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
