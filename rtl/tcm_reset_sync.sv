// ----------------------------------------------------------------------------
// tcm_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------
// STAGES flip-flops release the reset at the STAGES-th rising clock edge
// after rst_n_in rises. All stages assert with rst_n_in.
module tcm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // the tester drives reset directly during scan
  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
