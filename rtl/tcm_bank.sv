// ----------------------------------------------------------------------------
// tcm_bank.sv : one bank with queues, arbiter, SRAMs and return
// ----------------------------------------------------------------------------
module tcm_bank
  import tcm_pkg::*;
#(
  parameter int GATHER_QUEUE_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        send_rst_n,
  input  logic        scan_enable,
  input  logic [11:0] weights,

  input  logic [1:0]  gather_valid,
  input  logic [4:0]  gather_slot,
  input  logic [17:0] gather_row,
  input  logic [1:0]  gather_half,
  input  logic [5:0]  gather_lane,
  output logic        gather_credit,

  input  logic        ls_valid,
  input  logic        ls_write,
  input  logic [8:0]  ls_row,
  input  logic [4:0]  ls_slot,
  input  logic [1:0]  ls_word,
  input  logic [63:0] ls_wdata,
  output logic        ls_credit,

  input  logic        dma_valid,
  input  logic        dma_write,
  input  logic [8:0]  dma_row,
  input  logic [2:0]  dma_entry,
  input  logic        dma_upper,
  input  logic [63:0] dma_wdata,
  output logic        dma_credit,

  output logic        ret_valid,
  output logic [1:0]  ret_kind,
  output logic [4:0]  ret_slot,
  output logic [2:0]  ret_lane,
  output logic [31:0] ret_data,
  input  logic        ret_credit
);

  localparam int GATHER_WIDTH = 18;
  localparam int LS_WIDTH     = 81;
  localparam int DMA_WIDTH    = 78;

  logic [2:0]                   eligible;
  logic [2:0]                   select;
  logic [2:0]                   grant;
  logic                         room;

  // ==========================================================================
  // Request queues
  // ==========================================================================

  logic [1:0][GATHER_WIDTH-1:0] gather_element;
  logic [GATHER_WIDTH-1:0]      gather_head;
  logic [4:0]                   gather_head_slot;
  logic [8:0]                   gather_head_row;
  logic                         gather_head_half;
  logic [2:0]                   gather_head_lane;

  assign gather_element[0] = {gather_slot, gather_row[8:0], gather_half[0], gather_lane[2:0]};
  assign gather_element[1] = {gather_slot, gather_row[17:9], gather_half[1], gather_lane[5:3]};

  tcm_gather_queue #(
    .DEPTH (GATHER_QUEUE_DEPTH),
    .WIDTH (GATHER_WIDTH)
  ) u_gather_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (gather_valid),
    .push_data   (gather_element),
    .pop         (grant[0]),
    .not_empty   (eligible[0]),
    .head_data   (gather_head)
  );

  assign {gather_head_slot, gather_head_row, gather_head_half, gather_head_lane} = gather_head;

  logic [LS_WIDTH-1:0] ls_head;
  logic                ls_head_write;
  logic [8:0]          ls_head_row;
  logic [4:0]          ls_head_slot;
  logic [1:0]          ls_head_word;
  logic [63:0]         ls_head_wdata;

  tcm_request_fifo #(
    .WIDTH (LS_WIDTH),
    .DEPTH (LS_QUEUE_DEPTH)
  ) u_ls_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (ls_valid),
    .push_data   ({ls_write, ls_row, ls_slot, ls_word, ls_wdata}),
    .pop         (grant[1]),
    .not_empty   (eligible[1]),
    .head_data   (ls_head)
  );

  assign {ls_head_write, ls_head_row, ls_head_slot, ls_head_word, ls_head_wdata} = ls_head;

  logic [DMA_WIDTH-1:0] dma_head;
  logic                 dma_head_write;
  logic [8:0]           dma_head_row;
  logic [2:0]           dma_head_entry;
  logic                 dma_head_upper;
  logic [63:0]          dma_head_wdata;

  tcm_request_fifo #(
    .WIDTH (DMA_WIDTH),
    .DEPTH (DMA_QUEUE_DEPTH)
  ) u_dma_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (dma_valid),
    .push_data   ({dma_write, dma_row, dma_entry, dma_upper, dma_wdata}),
    .pop         (grant[2]),
    .not_empty   (eligible[2]),
    .head_data   (dma_head)
  );

  assign {dma_head_write, dma_head_row, dma_head_entry, dma_head_upper, dma_head_wdata} = dma_head;

  // ==========================================================================
  // Arbiter and SRAM access
  // ==========================================================================

  logic        grant_one;
  logic        grant_two;
  logic        access;
  logic        access_write;
  logic [8:0]  access_row;
  logic [63:0] access_wdata;
  logic [1:0]  access_kind;
  logic [4:0]  access_slot;
  logic [2:0]  access_lane;
  logic        access_half;
  logic [63:0] read_data [2];

  tcm_bank_arbiter u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .weights  (weights),
    .eligible (eligible),
    .room     (room),
    .select   (select),
    .grant    (grant)
  );

  // gather is the default of every select mux
  logic unused_select;
  assign unused_select = select[0];

  assign grant_two = (grant[1] & ~ls_head_write) | (grant[2] & ~dma_head_write);
  assign grant_one = grant[0] | (grant[1] & ls_head_write) | (grant[2] & dma_head_write);

  // room gates only the enables, the wide muxes follow the select
  assign access       = |grant;
  assign access_write = (select[1] & ls_head_write) | (select[2] & dma_head_write);
  assign access_wdata = select[2] ? dma_head_wdata : ls_head_wdata;

  always_comb begin
    access_row  = gather_head_row;
    access_kind = KIND_LANE_DATA;
    access_slot = gather_head_slot;
    access_lane = gather_head_lane;
    access_half = gather_head_half;
    if (select[1]) begin
      access_row  = ls_head_row;
      access_kind = ls_head_write ? KIND_STORE_ACK : KIND_LANE_DATA;
      access_slot = ls_head_slot;
      access_lane = {ls_head_word, 1'b0};
      access_half = 1'b0;
    end else if (select[2]) begin
      access_row  = dma_head_row;
      access_kind = dma_head_write ? KIND_DMA_ACK : KIND_DMA_READ;
      access_slot = {2'b00, dma_head_entry};
      access_lane = {1'b0, dma_head_upper, 1'b0};
      access_half = 1'b0;
    end
  end

  // row bit 8 picks the macro
  for (genvar m = 0; m < 2; m++) begin : g_sram
    tcm_bank_sram u_sram (
      .clk        (clk),
      .enable     (access & (access_row[8] == 1'(m))),
      .write      (access_write),
      .address    (access_row[7:0]),
      .write_data (access_wdata),
      .read_data  (read_data[m])
    );
  end

  // ==========================================================================
  // SRAM stage
  // ==========================================================================

  logic        stage_valid;
  logic        stage_two;
  logic [1:0]  stage_kind;
  logic [4:0]  stage_slot;
  logic [2:0]  stage_lane;
  logic        stage_half;
  logic        stage_select;
  logic [63:0] stage_word;
  logic [31:0] stage_low;
  logic [41:0] beat_first;
  logic [41:0] beat_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= access;
    end
  end

  always_ff @(posedge clk) begin
    stage_two    <= grant_two;
    stage_kind   <= access_kind;
    stage_slot   <= access_slot;
    stage_lane   <= access_lane;
    stage_half   <= access_half;
    stage_select <= access_row[8];
  end

  // acknowledgements carry zero data
  assign stage_word  = stage_select ? read_data[1] : read_data[0];
  assign stage_low   = stage_half ? stage_word[63:32] : stage_word[31:0];
  assign beat_first  = {stage_kind, stage_slot, stage_lane, stage_kind[0] ? 32'd0 : stage_low};
  assign beat_second = {stage_kind, stage_slot, stage_lane[2:1], 1'b1, stage_word[63:32]};

  // ==========================================================================
  // Return channel
  // ==========================================================================

  tcm_return_buffer #(
    .DEPTH   (4),
    .CREDITS (LANDING_DEPTH)
  ) u_return_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .send_rst_n    (send_rst_n),
    .scan_enable   (scan_enable),
    .grant_one     (grant_one),
    .grant_two     (grant_two),
    .room          (room),
    .stage_valid   (stage_valid),
    .stage_two     (stage_two),
    .beat_first    (beat_first),
    .beat_second   (beat_second),
    .credit_return (ret_credit),
    .ret_valid     (ret_valid),
    .ret_kind      (ret_kind),
    .ret_slot      (ret_slot),
    .ret_lane      (ret_lane),
    .ret_data      (ret_data)
  );

  // queue credits, reset from send_rst_n like the return channel's valid
  always_ff @(posedge clk) begin
    if (!send_rst_n) begin
      gather_credit <= 1'b0;
      ls_credit     <= 1'b0;
      dma_credit    <= 1'b0;
    end else begin
      gather_credit <= grant[0];
      ls_credit     <= grant[1];
      dma_credit    <= grant[2];
    end
  end

endmodule
