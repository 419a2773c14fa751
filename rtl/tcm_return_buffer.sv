// ----------------------------------------------------------------------------
// tcm_return_buffer.sv : bank return beats, channel register and credits
// ----------------------------------------------------------------------------
module tcm_return_buffer #(
  parameter int DEPTH   = 4,
  parameter int CREDITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        send_rst_n,
  input  logic        scan_enable,
  input  logic        grant_one,
  input  logic        grant_two,
  output logic        room,
  input  logic        stage_valid,
  input  logic        stage_two,
  input  logic [41:0] beat_first,
  input  logic [41:0] beat_second,
  input  logic        credit_return,
  output logic        ret_valid,
  output logic [1:0]  ret_kind,
  output logic [4:0]  ret_slot,
  output logic [2:0]  ret_lane,
  output logic [31:0] ret_data
);

  localparam int POINTER_BITS = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int COUNT_BITS   = POINTER_BITS + 1;
  localparam int CREDIT_BITS  = (CREDITS > 7) ? 4 : 3;

  logic [CREDIT_BITS-1:0]  credit_count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   reserved_sent;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_second;
  logic [POINTER_BITS-1:0] tail_next;
  logic                    not_empty;
  logic                    send;
  logic                    bypass;
  logic                    pop;
  logic                    push_first;
  logic                    push_second;
  logic [41:0]             entry [DEPTH];
  logic [41:0]             head_beat;
  logic [41:0]             out_beat;

  // channel credit
  assign send = ((credit_count != '0) | credit_return) & (not_empty | stage_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(credit_return) - CREDIT_BITS'(send);
    end
  end

  // Room counts every beat granted and not yet sent, including the SRAM
  // stage. Grants arrive late, so the three outcomes are compared first.
  assign reserved_sent = reserved - COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      room     <= 1'b1;
    end else begin
      reserved <= reserved_sent + COUNT_BITS'(grant_one) + COUNT_BITS'({grant_two, 1'b0});
      if (grant_two) begin
        room <= reserved_sent <= COUNT_BITS'(DEPTH - 4);
      end else if (grant_one) begin
        room <= reserved_sent <= COUNT_BITS'(DEPTH - 3);
      end else begin
        room <= reserved_sent <= COUNT_BITS'(DEPTH - 2);
      end
    end
  end

  // buffer pointers
  assign bypass      = send & ~not_empty;
  assign pop         = send & not_empty;
  assign push_first  = stage_valid & ~bypass;
  assign push_second = stage_valid & stage_two;

  assign head_next   = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_second = (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign count_next  = count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);

  always_comb begin
    tail_next = tail;
    if (push_first & push_second) begin
      tail_next = (tail_second == POINTER_BITS'(DEPTH - 1)) ? '0 : tail_second + 1'b1;
    end else if (push_first | push_second) begin
      tail_next = tail_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      not_empty <= 1'b0;
    end else begin
      head      <= pop ? head_next : head;
      tail      <= tail_next;
      count     <= count_next;
      not_empty <= count_next != '0;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic        first_here;
    logic        second_here;
    logic [41:0] value;

    assign first_here  = push_first & (tail == POINTER_BITS'(i));
    assign second_here = push_second & (push_first ? (tail_second == POINTER_BITS'(i)) : (tail == POINTER_BITS'(i)));

    tcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here | second_here),
      .scan_enable (scan_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= first_here ? beat_first : beat_second;
    end

    assign entry[i] = value;
  end

  assign head_beat = entry[head];
  assign out_beat  = not_empty ? head_beat : beat_first;

  // channel register, reset one cycle before the rest of the tile and
  // released with it (tcm_tile, send_reset_n)
  always_ff @(posedge clk) begin
    if (!send_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {ret_kind, ret_slot, ret_lane, ret_data} <= out_beat;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= COUNT_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) credit_count <= CREDIT_BITS'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_one || grant_two) || room);

endmodule
