// ----------------------------------------------------------------------------
// tcm_retire.sv : slot ring, lane buffers and response register
// ----------------------------------------------------------------------------
module tcm_retire
  import tcm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // slot allocation
  input  logic         alloc_gather,
  input  logic [4:0]   alloc_gather_tag,
  input  logic         alloc_ls,
  input  logic [1:0]   alloc_ls_kind,
  input  logic [4:0]   alloc_ls_tag,
  output logic [4:0]   alloc_slot_gather,
  output logic [4:0]   alloc_slot_ls,
  output logic         alloc_ok,
  output logic         ring_empty,

  // lane writes from the return unit
  input  logic [7:0]   lw_valid,
  input  logic [7:0]   lw_ack,
  input  logic [39:0]  lw_slot,
  input  logic [255:0] lw_data,

  // response port
  output logic         vc_resp_valid,
  input  logic         vc_resp_ready,
  output logic [1:0]   vc_resp_kind,
  output logic [4:0]   vc_resp_tag,
  output logic [255:0] vc_resp_data
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [SLOT_BITS-1:0]        head;
  logic [SLOTS-1:0]            head_select;
  logic [SLOTS-1:0]            slot_complete;
  logic [SLOT_BITS-1:0]        tail;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic [COUNT_BITS-1:0]       outstanding;
  logic [COUNT_BITS-1:0]       outstanding_next;
  logic                        resp_taken;
  logic [SLOTS-1:0][LANES-1:0] lane_written;
  logic [1:0]                  slot_kind [SLOTS];
  logic [4:0]                  slot_tag [SLOTS];
  logic                        head_complete;
  logic                        retire;
  logic                        read_valid;
  logic [1:0]                  read_kind;
  logic [4:0]                  read_tag;
  logic                        resp_load;
  logic [31:0]                 lane_read [LANES];
  logic [LANES-1:0]            lw_valid_q;
  logic [LANES-1:0]            lw_ack_q;
  logic [5*LANES-1:0]          lw_slot_q;
  logic [32*LANES-1:0]         lw_data_q;

  // ==========================================================================
  // Slot ring
  // ==========================================================================
  assign alloc_slot_gather = tail;
  assign alloc_slot_ls     = tail + SLOT_BITS'(alloc_gather);

  assign count_next = count + COUNT_BITS'(alloc_gather) + COUNT_BITS'(alloc_ls) - COUNT_BITS'(retire);

  // A request stays outstanding until its response is taken, so the read
  // stage and the response register count against the 32 slots too.
  assign resp_taken       = vc_resp_valid && vc_resp_ready;
  assign outstanding_next = outstanding + COUNT_BITS'(alloc_gather) + COUNT_BITS'(alloc_ls) - COUNT_BITS'(resp_taken);

  // alloc_ok resets high because the fronts gate their readies with the
  // synchronized reset, and a request may then be taken in the first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      head_select <= SLOTS'(1);
      tail        <= '0;
      count       <= '0;
      outstanding <= '0;
      alloc_ok    <= 1'b1;
      ring_empty  <= 1'b1;
    end else begin
      if (retire) begin
        head        <= head + 1'b1;
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      tail        <= tail + SLOT_BITS'(alloc_gather) + SLOT_BITS'(alloc_ls);
      count       <= count_next;
      outstanding <= outstanding_next;
      alloc_ok    <= outstanding_next <= COUNT_BITS'(SLOTS - 2);
      ring_empty  <= count_next == '0;
    end
  end

  // kind and tag table
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       take_gather;
    logic       take_ls;
    logic       slot_gclk;
    logic [1:0] kind_q;
    logic [4:0] tag_q;

    assign take_gather = alloc_gather && alloc_slot_gather == SLOT_BITS'(s);
    assign take_ls     = alloc_ls && alloc_slot_ls == SLOT_BITS'(s);

    tcm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_gather || take_ls),
      .scan_enable (scan_enable),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      kind_q <= take_gather ? RESP_GATHER : alloc_ls_kind;
      tag_q  <= take_gather ? alloc_gather_tag : alloc_ls_tag;
    end

    assign slot_kind[s] = kind_q;
    assign slot_tag[s]  = tag_q;
  end

  assert property (@(posedge clk) disable iff (!rst_n) count_next <= COUNT_BITS'(SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n) head_select == SLOTS'(1) << head);

  // ==========================================================================
  // Lane write stage
  // ==========================================================================
  // The lane writes from the return unit are registered before they reach
  // the lane buffers and the lane-written bits. A lane buffer's write port
  // then sees a register beside it instead of the return unit's 16-to-1
  // selection, whose short paths needed hold delay for the buffer's hold
  // time on the same wires as its long ones. A vector completes one cycle
  // later; the write and its lane-written bit still take effect at the same
  // edge, so a retire reads every lane of its vector after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid_q <= '0;
    end else begin
      lw_valid_q <= lw_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_write
    logic write_gclk;

    tcm_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (lw_valid[l]),
      .scan_enable (scan_enable),
      .gclk        (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
      lw_ack_q[l]            <= lw_ack[l];
      lw_slot_q[5*l +: 5]    <= lw_slot[5*l +: 5];
      lw_data_q[32*l +: 32]  <= lw_data[32*l +: 32];
    end
  end

  // ==========================================================================
  // Lane-written bits
  // ==========================================================================
  // A store acknowledgement on even lane L also marks lane L + 1, and lane
  // L + 1 may take its own beat for another slot in the same cycle.
  for (genvar s = 0; s < SLOTS; s++) begin : g_written
    logic [LANES-1:0] lane_set;

    for (genvar l = 0; l < LANES; l++) begin : g_set
      if (l % 2 == 1) begin : g_odd
        assign lane_set[l] = (lw_valid_q[l] && lw_slot_q[5*l +: 5] == SLOT_BITS'(s))
                          || (lw_valid_q[l-1] && lw_ack_q[l-1] && lw_slot_q[5*(l-1) +: 5] == SLOT_BITS'(s));
      end else begin : g_even
        assign lane_set[l] = lw_valid_q[l] && lw_slot_q[5*l +: 5] == SLOT_BITS'(s);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_written[s] <= '0;
      end else if (retire && head_select[s]) begin
        lane_written[s] <= '0;
      end else begin
        lane_written[s] <= lane_written[s] | lane_set;
      end
    end

    assign slot_complete[s] = lane_written[s] == '1;

    assert property (@(posedge clk) disable iff (!rst_n) (lane_written[s] & lane_set) == '0);
  end

  // ==========================================================================
  // Completion and retire
  // ==========================================================================
  // This loop closes in one cycle: the head's lane bits decide the retire,
  // which clears them, advances the head and starts the lane buffer read.
  // The one-hot copy of the head keeps a 32-way multiplexer out of the loop.
  assign head_complete = (head_select & slot_complete) != '0;
  assign resp_load     = read_valid && (!vc_resp_valid || vc_resp_ready);
  assign retire        = head_complete && (!read_valid || resp_load);

  // lane buffers
  // While the response register is stalled the read stage holds its word on
  // the lane buffer outputs, which keep their data until the next read.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tcm_lane_sram u_sram (
      .clk           (clk),
      .write_enable  (lw_valid_q[l] && !lw_ack_q[l]),
      .write_address (lw_slot_q[5*l +: 5]),
      .write_data    (lw_data_q[32*l +: 32]),
      .read_enable   (retire),
      .read_address  (head),
      .read_data     (lane_read[l])
    );
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (retire) begin
      read_valid <= 1'b1;
    end else if (resp_load) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      read_kind <= slot_kind[head];
      read_tag  <= slot_tag[head];
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================
  logic resp_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc_resp_valid <= 1'b0;
    end else if (resp_load) begin
      vc_resp_valid <= 1'b1;
    end else if (vc_resp_ready) begin
      vc_resp_valid <= 1'b0;
    end
  end

  // kind and tag are reset so that no control output is unknown after reset
  tcm_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (resp_load || !rst_n),
    .scan_enable (scan_enable),
    .gclk        (resp_gclk)
  );

  always_ff @(posedge resp_gclk) begin
    if (!rst_n) begin
      vc_resp_kind <= 2'd0;
      vc_resp_tag  <= 5'd0;
    end else begin
      vc_resp_kind <= read_kind;
      vc_resp_tag  <= read_tag;
    end
    for (int l = 0; l < LANES; l++) begin
      vc_resp_data[32*l +: 32] <= (read_kind == RESP_STORE) ? 32'd0 : lane_read[l];
    end
  end

endmodule
