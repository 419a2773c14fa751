// ----------------------------------------------------------------------------
// tcm_tile.sv : hardened tile of two memory banks
// ----------------------------------------------------------------------------
module tcm_tile #(
  parameter int GATHER_QUEUE_DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [11:0]  cfg_weights,

  input  logic [3:0]   gq_valid,
  input  logic [4:0]   gq_slot,
  input  logic [35:0]  gq_row,
  input  logic [3:0]   gq_half,
  input  logic [11:0]  gq_lane,
  output logic [1:0]   gq_credit,

  input  logic         ls_valid,
  input  logic         ls_write,
  input  logic [8:0]   ls_row,
  input  logic [4:0]   ls_slot,
  input  logic [3:0]   ls_word,
  input  logic [127:0] ls_wdata,
  output logic [1:0]   ls_credit,

  input  logic [1:0]   dma_valid,
  input  logic         dma_write,
  input  logic [8:0]   dma_row,
  input  logic [2:0]   dma_entry,
  input  logic [1:0]   dma_upper,
  input  logic [127:0] dma_wdata,
  output logic [1:0]   dma_credit,

  output logic [1:0]   ret_valid,
  output logic [3:0]   ret_kind,
  output logic [9:0]   ret_slot,
  output logic [5:0]   ret_lane,
  output logic [63:0]  ret_data,
  input  logic [1:0]   ret_credit
);

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The top's reset is registered once here and used synchronously.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The registers that drive valid and credit bits towards the top are
  // cleared from the reset input itself, one cycle before the rest of the
  // tile, and leave reset with it. The top's registers take the core reset
  // one cycle before this input falls, and it is held for two cycles of clk
  // at least, so a beat or credit sent before the clear reaches the top
  // while the top is in reset, in both test_mode values.
  logic send_reset_n;
  assign send_reset_n = rst_n & reset_n;

  logic [3:0]   gq_valid_q;
  logic [4:0]   gq_slot_q;
  logic [35:0]  gq_row_q;
  logic [3:0]   gq_half_q;
  logic [11:0]  gq_lane_q;

  tcm_station #(
    .WIDTH      (61),
    .VALID_BITS (4)
  ) u_gather_input (
    .clk   (clk),
    .rst_n (reset_n),
    .d     ({gq_lane, gq_half, gq_row, gq_slot, gq_valid}),
    .q     ({gq_lane_q, gq_half_q, gq_row_q, gq_slot_q, gq_valid_q})
  );

  logic         ls_valid_q;
  logic         ls_write_q;
  logic [8:0]   ls_row_q;
  logic [4:0]   ls_slot_q;
  logic [3:0]   ls_word_q;
  logic [127:0] ls_wdata_q;

  tcm_station #(
    .WIDTH      (148),
    .VALID_BITS (1)
  ) u_ls_input (
    .clk   (clk),
    .rst_n (reset_n),
    .d     ({ls_wdata, ls_word, ls_slot, ls_row, ls_write, ls_valid}),
    .q     ({ls_wdata_q, ls_word_q, ls_slot_q, ls_row_q, ls_write_q, ls_valid_q})
  );

  logic [1:0]   dma_valid_q;
  logic         dma_write_q;
  logic [8:0]   dma_row_q;
  logic [2:0]   dma_entry_q;
  logic [1:0]   dma_upper_q;
  logic [127:0] dma_wdata_q;

  tcm_station #(
    .WIDTH      (145),
    .VALID_BITS (2)
  ) u_dma_input (
    .clk   (clk),
    .rst_n (reset_n),
    .d     ({dma_wdata, dma_upper, dma_entry, dma_row, dma_write, dma_valid}),
    .q     ({dma_wdata_q, dma_upper_q, dma_entry_q, dma_row_q, dma_write_q, dma_valid_q})
  );

  logic [1:0]   ret_credit_q;
  logic [11:0]  cfg_weights_q;

  tcm_station #(
    .WIDTH      (14),
    .VALID_BITS (2)
  ) u_control_input (
    .clk   (clk),
    .rst_n (reset_n),
    .d     ({cfg_weights, ret_credit}),
    .q     ({cfg_weights_q, ret_credit_q})
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar j = 0; j < 2; j++) begin : g_bank
    tcm_bank #(
      .GATHER_QUEUE_DEPTH (GATHER_QUEUE_DEPTH)
    ) u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .send_rst_n    (send_reset_n),
      .scan_enable   (scan_enable),
      .weights       (cfg_weights_q),
      .gather_valid  (gq_valid_q[2*j +: 2]),
      .gather_slot   (gq_slot_q),
      .gather_row    (gq_row_q[18*j +: 18]),
      .gather_half   (gq_half_q[2*j +: 2]),
      .gather_lane   (gq_lane_q[6*j +: 6]),
      .gather_credit (gq_credit[j]),
      .ls_valid      (ls_valid_q),
      .ls_write      (ls_write_q),
      .ls_row        (ls_row_q),
      .ls_slot       (ls_slot_q),
      .ls_word       (ls_word_q[2*j +: 2]),
      .ls_wdata      (ls_wdata_q[64*j +: 64]),
      .ls_credit     (ls_credit[j]),
      .dma_valid     (dma_valid_q[j]),
      .dma_write     (dma_write_q),
      .dma_row       (dma_row_q),
      .dma_entry     (dma_entry_q),
      .dma_upper     (dma_upper_q[j]),
      .dma_wdata     (dma_wdata_q[64*j +: 64]),
      .dma_credit    (dma_credit[j]),
      .ret_valid     (ret_valid[j]),
      .ret_kind      (ret_kind[2*j +: 2]),
      .ret_slot      (ret_slot[5*j +: 5]),
      .ret_lane      (ret_lane[3*j +: 3]),
      .ret_data      (ret_data[32*j +: 32]),
      .ret_credit    (ret_credit_q[j])
    );
  end

endmodule
