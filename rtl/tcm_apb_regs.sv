// ----------------------------------------------------------------------------
// tcm_apb_regs.sv : APB registers and configuration crossing
// ----------------------------------------------------------------------------
module tcm_apb_regs (
  // APB side
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  input  logic         clk,
  input  logic         rst_n,
  output logic [35:0]  cfg_hash,
  output logic [11:0]  cfg_weights,
  output logic         cfg_hold,
  input  logic         drained,
  input  logic [511:0] conflict_count
);

  localparam logic [1:0] REG_HASH0   = 2'd0;
  localparam logic [1:0] REG_HASH1   = 2'd1;
  localparam logic [1:0] REG_WEIGHTS = 2'd2;
  localparam logic [1:0] REG_COMMIT  = 2'd3;

  // APB domain
  logic         access;
  logic         control_page;
  logic         counter_page;
  logic         staging_write;
  logic         access_error;
  logic         core_access;
  logic         start;
  logic         core_live;
  logic         ack_seen;
  logic         request;
  logic         done;
  logic         read_valid;
  logic [31:0]  read_data;
  logic [35:0]  staging_hash;
  logic [11:0]  staging_weights;

  // held words towards the core
  logic         transfer_commit;
  logic [4:0]   transfer_select;
  logic [1:0]   transfer_apply;
  logic [35:0]  transfer_hash;
  logic [11:0]  transfer_weights;

  // core domain
  logic         request_seen;
  logic         ack;
  logic         capture;
  logic [31:0]  core_read_data;
  logic [31:0]  live_value;
  logic         hold_hash;
  logic         hold_weights;
  logic [35:0]  pending_hash;
  logic [11:0]  pending_weights;

  logic         unused_write_bits;
  assign unused_write_bits = ^apb_pwdata[31:27];

  // ==========================================================================
  // Address decode
  // ==========================================================================
  assign access        = apb_psel & apb_penable;
  assign control_page  = apb_paddr[11:4] == 8'h00 && apb_paddr[1:0] == 2'b00;
  assign counter_page  = apb_paddr[11:6] == 6'h01 && apb_paddr[1:0] == 2'b00;
  assign staging_write = access & apb_pwrite & control_page & (apb_paddr[3:2] != REG_COMMIT);
  assign access_error  = access & ~(control_page | (counter_page & ~apb_pwrite));
  assign core_access   = access & ~access_error & ~staging_write;

  // ==========================================================================
  // Staging registers
  // ==========================================================================
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      staging_hash    <= '0;
      staging_weights <= '0;
    end else if (staging_write) begin
      case (apb_paddr[3:2])
        REG_HASH0 : staging_hash[26:0]  <= apb_pwdata[26:0];
        REG_HASH1 : staging_hash[35:27] <= apb_pwdata[8:0];
        default   : staging_weights     <= apb_pwdata[11:0];
      endcase
    end
  end

  // ==========================================================================
  // Handshake, APB side
  // ==========================================================================
  // core_live is the APB side's view of the core reset: low as soon as the
  // core reset asserts and released two apb_pclk edges after the core domain
  // has left reset. It always passes its synchronizer, since the core reset
  // is asynchronous to apb_pclk in test mode too. It clears the request,
  // the acknowledge's synchronizer and done at once, so that an access met
  // by a core reset does not complete until the core domain has served it
  // again after the reset, and an acknowledge from before the reset is
  // never used.
  tcm_reset_sync u_core_live_sync (
    .clk       (apb_pclk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_live)
  );

  tcm_sync_clear u_ack_sync (
    .clk     (apb_pclk),
    .clear_n (core_live),
    .rst_n   (apb_rst_n),
    .d       (ack),
    .q       (ack_seen)
  );

  // a new request needs both sides idle and the core out of reset
  assign start = core_access & ~done & ~request & ~ack_seen & core_live;

  always_ff @(posedge apb_pclk or negedge core_live) begin
    if (!core_live) begin
      request <= 1'b0;
      done    <= 1'b0;
    end else if (!apb_rst_n) begin
      request <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      done <= request & ack_seen;
    end
  end

  // The transfer word has no reset. A commit that the core has already seen
  // is then applied whole even if an APB reset clears the request meanwhile.
  // An access that a core reset met is started again with the same word.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      transfer_commit <= apb_pwrite;
      transfer_select <= {apb_paddr[6], apb_paddr[5:2]};
    end
    if (start && apb_pwrite) begin
      transfer_apply   <= apb_pwdata[1:0];
      transfer_hash    <= staging_hash;
      transfer_weights <= staging_weights;
    end
  end

  // ack_seen rises only from an acknowledge given after the last core
  // reset, and core_read_data stays as captured until request falls, which
  // is at this same edge.
  always_ff @(posedge apb_pclk) begin
    if (request && ack_seen) begin
      read_data <= core_read_data;
    end
  end

  // read_valid gates the read word like done, without the clear, so that
  // a core reset at the edge where the master samples apb_pready never
  // changes apb_prdata.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request & ack_seen;
    end
  end

  // APB response
  assign apb_pready  = apb_rst_n & (staging_write | access_error | done);
  assign apb_pslverr = access_error;
  assign apb_prdata  = read_data & {32{read_valid}};

  // ==========================================================================
  // Handshake, core side
  // ==========================================================================
  tcm_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // a second commit waits until the first is applied
  assign capture = request_seen & ~ack & ~(transfer_commit & cfg_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // live value for a read
  always_comb begin
    case (transfer_select[1:0])
      REG_HASH0   : live_value = {5'd0, cfg_hash[26:0]};
      REG_HASH1   : live_value = {23'd0, cfg_hash[35:27]};
      REG_WEIGHTS : live_value = {20'd0, cfg_weights};
      default     : live_value = {31'd0, cfg_hold};
    endcase
    if (transfer_select[4]) begin
      live_value = conflict_count[32 * transfer_select[3:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (capture && !transfer_commit) begin
      core_read_data <= live_value;
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (capture && transfer_commit) begin
      pending_hash    <= transfer_hash;
      pending_weights <= transfer_weights;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_hash    <= 1'b0;
      hold_weights <= 1'b0;
    end else if (capture && transfer_commit) begin
      hold_hash    <= transfer_apply[0];
      hold_weights <= transfer_apply[1];
    end else if (drained) begin
      hold_hash    <= 1'b0;
      hold_weights <= 1'b0;
    end
  end

  assign cfg_hold = hold_hash | hold_weights;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hash    <= '0;
      cfg_weights <= '0;
    end else if (drained) begin
      if (hold_hash) begin
        cfg_hash <= pending_hash;
      end
      if (hold_weights) begin
        cfg_weights <= pending_weights;
      end
    end
  end

endmodule
