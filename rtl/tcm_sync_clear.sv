// ----------------------------------------------------------------------------
// tcm_sync_clear.sv : two-stage synchronizer with an asynchronous clear
// ----------------------------------------------------------------------------
// Both stages clear as soon as clear_n falls, and clear_n must be released
// synchronously to clk (it comes from a tcm_reset_sync of clk's domain).
// rst_n clears them synchronously as tcm_sync does.
module tcm_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      q     <= 1'b0;
    end else if (!rst_n) begin
      first <= 1'b0;
      q     <= 1'b0;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
