// ----------------------------------------------------------------------------
// tcm_top_tb.sv : self-checking top-level testbench of tcm_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tcm_top_tb;
  import tcm_bench_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         scan_enable;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  logic         vc_gather_valid;
  logic         vc_gather_ready;
  logic [13:0]  vc_gather_base;
  logic [127:0] vc_gather_index;
  logic [4:0]   vc_gather_tag;
  logic         vc_ls_valid;
  logic         vc_ls_ready;
  logic         vc_ls_write;
  logic [10:0]  vc_ls_addr;
  logic [255:0] vc_ls_wdata;
  logic [4:0]   vc_ls_tag;
  logic         vc_resp_valid;
  logic         vc_resp_ready;
  logic [1:0]   vc_resp_kind;
  logic [4:0]   vc_resp_tag;
  logic [255:0] vc_resp_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [15:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [15:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  tcm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .vc_gather_valid (vc_gather_valid),
    .vc_gather_ready (vc_gather_ready),
    .vc_gather_base  (vc_gather_base),
    .vc_gather_index (vc_gather_index),
    .vc_gather_tag   (vc_gather_tag),
    .vc_ls_valid     (vc_ls_valid),
    .vc_ls_ready     (vc_ls_ready),
    .vc_ls_write     (vc_ls_write),
    .vc_ls_addr      (vc_ls_addr),
    .vc_ls_wdata     (vc_ls_wdata),
    .vc_ls_tag       (vc_ls_tag),
    .vc_resp_valid   (vc_resp_valid),
    .vc_resp_ready   (vc_resp_ready),
    .vc_resp_kind    (vc_resp_kind),
    .vc_resp_tag     (vc_resp_tag),
    .vc_resp_data    (vc_resp_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam real APB_HALF_NS  = 5.0;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real APB_RESET_NS = 2.0;
  localparam int  WEIGHTS_BANK = 5;
  localparam int  CREDIT_BANK  = 6;

  localparam real RATIO_MARGIN        = 0.10;
  localparam int  RATIO_WARMUP        = 60;
  localparam int  RATIO_HEAVY_GATHERS = 8;
  localparam int  RATIO_LIGHT_GATHERS = 12;

  string test_name;
  int    seed;
  real   period_ns;
  real   drive_ns;
  real   reset_edge_ns;
  real   apb_offset_ns;
  int    watchdog_cycles;
  bit    failed;

  bench_random     rng;
  bench_scoreboard sb;
  bench_stimulus   stim;

  // ==========================================================================
  // Engine state
  // ==========================================================================
  int cycle;
  bit checks_on;
  int core_reset_edges;
  bit reset_offer_gather;
  bit reset_offer_ls;
  int stat_first_gather_offer;
  int stat_loads_accepted;

  // request channels
  gather_request_t gather_queue[$];
  gather_request_t gather_current;
  bit              gather_presented;
  bit              gather_taken;
  int              gather_idle_pct;
  int              gather_limit;
  int              gathers_waiting;
  ls_request_t     ls_queue[$];
  ls_request_t     ls_current;
  bit              ls_presented;
  bit              ls_taken;
  int              ls_idle_pct;
  bit              hold_requests;

  // response readies, in percent of cycles
  int resp_ready_pct;
  int b_ready_pct;
  int r_ready_pct;

  // AXI channels
  axi_address_t    aw_queue[$];
  int              aw_queue_seq[$];
  axi_address_t    aw_current;
  int              aw_current_seq;
  bit              aw_presented;
  bit              aw_taken;
  int              aw_presented_seq;
  axi_write_beat_t w_queue[$];
  int              w_queue_seq[$];
  int              w_queue_beat[$];
  axi_write_beat_t w_current;
  int              w_current_seq;
  int              w_current_beat;
  bit              w_presented;
  bit              w_taken;
  axi_address_t    ar_queue[$];
  axi_address_t    ar_current;
  bit              ar_presented;
  bit              ar_taken;

  // held outputs
  bit           prev_resp_stall;
  logic [1:0]   prev_resp_kind;
  logic [4:0]   prev_resp_tag;
  logic [255:0] prev_resp_data;
  bit           prev_b_stall;
  logic [3:0]   prev_bid;
  logic [1:0]   prev_bresp;
  bit           prev_r_stall;
  logic [3:0]   prev_rid;
  logic [127:0] prev_rdata;
  logic [1:0]   prev_rresp;
  bit           prev_rlast;

  // commit hold watch
  bit commit_watch;

  // core domain reset as seen at the ports
  bit      core_held;
  realtime core_fall_time;
  realtime clk_rise_time;
  realtime clk_rise_period;
  realtime apb_rise_time;
  int      apb_reset_completions;
  bit      apb_sweep_on;

  // random traffic
  bit traffic_on;
  int traffic_gather_pct;
  int traffic_ls_pct;
  int traffic_write_pct;
  int traffic_read_pct;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
      $error("%s", message);
    end
    $finish;
  endfunction

  function automatic void check(input string message);
    if (message != "") begin
      fail(message);
    end
  endfunction

  task automatic finish_pass();
    if (!engine_idle()) begin
      fail("requests still outstanding at the end of the run");
    end
    if (sb.stat_overflow != 0) begin
      $display("FIGURE candidate_overflows %0d", sb.stat_overflow);
    end
    $display("FIGURE checked_elements %0d", sb.stat_checked);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_apb_clock();
    #(apb_offset_ns);
    forever begin
      #(APB_HALF_NS);
      apb_pclk = ~apb_pclk;
    end
  endtask

  // ==========================================================================
  // Bench initialization
  // ==========================================================================
  task automatic init_bench();
    clk         = 1'b0;
    apb_pclk    = 1'b0;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    scan_enable = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    vc_gather_valid = 1'b0;
    vc_gather_base  = '0;
    vc_gather_index = '0;
    vc_gather_tag   = '0;
    vc_ls_valid     = 1'b0;
    vc_ls_write     = 1'b0;
    vc_ls_addr      = '0;
    vc_ls_wdata     = '0;
    vc_ls_tag       = '0;
    vc_resp_ready   = 1'b0;
    axi_awvalid     = 1'b0;
    axi_awid        = '0;
    axi_awaddr      = '0;
    axi_awlen       = '0;
    axi_awsize      = '0;
    axi_awburst     = '0;
    axi_wvalid      = 1'b0;
    axi_wdata       = '0;
    axi_wstrb       = '0;
    axi_wlast       = 1'b0;
    axi_bready      = 1'b0;
    axi_arvalid     = 1'b0;
    axi_arid        = '0;
    axi_araddr      = '0;
    axi_arlen       = '0;
    axi_arsize      = '0;
    axi_arburst     = '0;
    axi_rready      = 1'b0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;

    failed           = 1'b0;
    cycle            = 0;
    checks_on        = 1'b0;
    core_reset_edges = 0;
    watchdog_cycles  = 20000;
    stat_first_gather_offer = -1;
    stat_loads_accepted     = 0;

    gather_presented = 1'b0;
    gather_taken     = 1'b0;
    gather_idle_pct  = 0;
    gather_limit     = 0;
    gathers_waiting  = 0;
    ls_presented     = 1'b0;
    ls_taken         = 1'b0;
    ls_idle_pct      = 0;
    hold_requests    = 1'b0;
    resp_ready_pct   = 100;
    b_ready_pct      = 100;
    r_ready_pct      = 100;
    aw_presented     = 1'b0;
    aw_taken         = 1'b0;
    aw_presented_seq = -1;
    w_presented      = 1'b0;
    w_taken          = 1'b0;
    ar_presented     = 1'b0;
    ar_taken         = 1'b0;

    prev_resp_stall      = 1'b0;
    prev_b_stall         = 1'b0;
    prev_r_stall         = 1'b0;
    commit_watch         = 1'b0;
    apb_reset_completions = 0;
    apb_sweep_on          = 1'b0;

    traffic_on         = 1'b0;
    traffic_gather_pct = 0;
    traffic_ls_pct     = 0;
    traffic_write_pct  = 0;
    traffic_read_pct   = 0;
  endtask

  // ==========================================================================
  // Engine: sample at the rising edge, drive just after it
  // ==========================================================================
  always @(posedge clk) begin
    sample_edge();
    #(drive_ns);
    drive_edge();
  end

  function automatic void sample_edge();
    cycle++;
    gather_taken = 1'b0;
    ls_taken     = 1'b0;
    aw_taken     = 1'b0;
    w_taken      = 1'b0;
    ar_taken     = 1'b0;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    end
    if (!checks_on) begin
      return;
    end

    // core reset: a response offered at the first edge may be taken, none after it
    if (!rst_n) begin
      core_reset_edges++;
      if (vc_gather_ready || vc_ls_ready || axi_awready || axi_wready || axi_arready) begin
        fail($sformatf("a ready output is high at edge %0d of the core reset", core_reset_edges));
      end
      if (core_reset_edges == 1) begin
        reset_offer_gather = vc_gather_valid;
        reset_offer_ls     = vc_ls_valid;
        take_responses();
        gathers_waiting = 0;
        sb.flush_after_reset(stim.hash == '0, cycle);
        flush_axi_channels();
        stim.hash    = '0;
        commit_watch = 1'b0;
      end else if (vc_resp_valid || axi_bvalid || axi_rvalid) begin
        fail($sformatf("a response valid is high at edge %0d of the core reset", core_reset_edges));
      end
      prev_resp_stall = 1'b0;
      prev_b_stall    = 1'b0;
      prev_r_stall    = 1'b0;
      return;
    end
    core_reset_edges = 0;

    check_stability();
    take_responses();

    // a commit holds every request ready low until nothing is in flight
    if (commit_watch && (vc_gather_ready || vc_ls_ready || axi_awready || axi_arready)) begin
      if (sb.exp_count != 0) begin
        fail($sformatf("a ready rose during a commit with %0d responses outstanding", sb.exp_count));
      end
      commit_watch = 1'b0;
    end

    // acceptances, reads ahead of writes so that a write of the same edge may be seen
    if (vc_gather_valid && stat_first_gather_offer < 0) begin
      stat_first_gather_offer = cycle;
    end
    gather_taken = vc_gather_valid && vc_gather_ready;
    ls_taken     = vc_ls_valid && vc_ls_ready;
    ar_taken     = axi_arvalid && axi_arready;
    aw_taken     = axi_awvalid && axi_awready;
    w_taken      = axi_wvalid && axi_wready;
    if (gather_taken) begin
      sb.accept_gather(gather_current, cycle);
      gathers_waiting++;
    end
    if (ls_taken) begin
      check(sb.accept_ls(ls_current, cycle));
      if (!ls_current.write) begin
        stat_loads_accepted++;
      end
    end
    if (ar_taken) begin
      check(sb.accept_ar(ar_current, cycle));
    end
    if (aw_taken) begin
      sb.accept_aw(aw_current_seq, cycle);
    end
    if (w_taken) begin
      if (w_current_seq > aw_presented_seq) begin
        fail("bench sent a W beat ahead of its AW");
      end
      check(sb.accept_w(w_current_seq, w_current_beat, w_current, cycle));
    end
    if (sb.exp_count > 32) begin
      fail($sformatf("%0d vector requests in flight, more than the 32 slots", sb.exp_count));
    end
    if (sb.exp_count > sb.max_in_flight) begin
      sb.max_in_flight = sb.exp_count;
    end

    prev_resp_stall = vc_resp_valid && !vc_resp_ready;
    prev_resp_kind  = vc_resp_kind;
    prev_resp_tag   = vc_resp_tag;
    prev_resp_data  = vc_resp_data;
    prev_b_stall    = axi_bvalid && !axi_bready;
    prev_bid        = axi_bid;
    prev_bresp      = axi_bresp;
    prev_r_stall    = axi_rvalid && !axi_rready;
    prev_rid        = axi_rid;
    prev_rdata      = axi_rdata;
    prev_rresp      = axi_rresp;
    prev_rlast      = axi_rlast;
  endfunction

  function automatic void take_responses();
    if (vc_resp_valid && vc_resp_ready) begin
      check(sb.check_response(vc_resp_kind, vc_resp_tag, vc_resp_data, cycle));
      if (vc_resp_kind == 2'(KIND_GATHER) && gathers_waiting > 0) begin
        gathers_waiting--;
      end
    end
    if (axi_bvalid && axi_bready) begin
      check(sb.check_b(axi_bid, axi_bresp, cycle));
    end
    if (axi_rvalid && axi_rready) begin
      check(sb.check_r(axi_rid, axi_rdata, axi_rresp, axi_rlast, cycle));
    end
  endfunction

  function automatic void check_stability();
    if (prev_resp_stall) begin
      if (!vc_resp_valid) begin
        fail("vc_resp_valid fell before the response was taken");
      end else if (vc_resp_kind != prev_resp_kind || vc_resp_tag != prev_resp_tag || vc_resp_data != prev_resp_data) begin
        fail("a response changed while vc_resp_ready was low");
      end
    end
    if (prev_b_stall) begin
      if (!axi_bvalid) begin
        fail("axi_bvalid fell before the B response was taken");
      end else if (axi_bid != prev_bid || axi_bresp != prev_bresp) begin
        fail("a B response changed while axi_bready was low");
      end
    end
    if (prev_r_stall) begin
      if (!axi_rvalid) begin
        fail("axi_rvalid fell before the R beat was taken");
      end else if (axi_rid != prev_rid || axi_rdata != prev_rdata || axi_rresp != prev_rresp || axi_rlast != prev_rlast) begin
        fail("an R beat changed while axi_rready was low");
      end
    end
  endfunction

  // the NoC port is reset with the core domain
  function automatic void flush_axi_channels();
    aw_queue.delete();
    aw_queue_seq.delete();
    aw_presented = 1'b0;
    w_queue.delete();
    w_queue_seq.delete();
    w_queue_beat.delete();
    w_presented = 1'b0;
    ar_queue.delete();
    ar_presented = 1'b0;
  endfunction

  function automatic void drive_edge();
    logic [127:0] junk;

    // gather
    if (gather_presented && gather_taken) begin
      gather_presented = 1'b0;
    end
    if (!gather_presented && !hold_requests && gather_queue.size() > 0 && !rng.chance(gather_idle_pct) &&
        (gather_limit == 0 || gathers_waiting < gather_limit)) begin
      gather_current   = gather_queue.pop_front();
      gather_presented = 1'b1;
    end
    junk = rng.next128();
    vc_gather_valid = gather_presented;
    vc_gather_base  = gather_presented ? gather_current.base : junk[13:0];
    vc_gather_index = gather_presented ? gather_current.index : rng.next128();
    vc_gather_tag   = gather_presented ? gather_current.tag : junk[20:16];

    // load/store
    if (ls_presented && ls_taken) begin
      ls_presented = 1'b0;
    end
    if (!ls_presented && !hold_requests && ls_queue.size() > 0 && !rng.chance(ls_idle_pct)) begin
      ls_current   = ls_queue.pop_front();
      ls_presented = 1'b1;
    end
    junk = rng.next128();
    vc_ls_valid = ls_presented;
    vc_ls_write = ls_presented ? ls_current.write : junk[0];
    vc_ls_addr  = ls_presented ? ls_current.addr : junk[11:1];
    vc_ls_wdata = ls_presented ? ls_current.wdata : {junk, rng.next128()};
    vc_ls_tag   = ls_presented ? ls_current.tag : junk[20:16];

    // response readies
    vc_resp_ready = rng.chance(resp_ready_pct);
    axi_bready    = rng.chance(b_ready_pct);
    axi_rready    = rng.chance(r_ready_pct);

    // AXI write address
    if (aw_presented && aw_taken) begin
      aw_presented = 1'b0;
    end
    if (!aw_presented && !hold_requests && aw_queue.size() > 0) begin
      aw_current       = aw_queue.pop_front();
      aw_current_seq   = aw_queue_seq.pop_front();
      aw_presented     = 1'b1;
      aw_presented_seq = aw_current_seq;
    end
    junk = rng.next128();
    axi_awvalid = aw_presented;
    axi_awid    = aw_presented ? aw_current.id : junk[3:0];
    axi_awaddr  = aw_presented ? aw_current.addr : junk[31:16];
    axi_awlen   = aw_presented ? aw_current.len : junk[39:32];
    axi_awsize  = aw_presented ? aw_current.size : junk[42:40];
    axi_awburst = aw_presented ? aw_current.burst : junk[44:43];

    // AXI write data, never ahead of its own AW
    if (w_presented && w_taken) begin
      w_presented = 1'b0;
    end
    if (!w_presented && w_queue.size() > 0 && w_queue_seq[0] <= aw_presented_seq) begin
      w_current      = w_queue.pop_front();
      w_current_seq  = w_queue_seq.pop_front();
      w_current_beat = w_queue_beat.pop_front();
      w_presented    = 1'b1;
    end
    junk = rng.next128();
    axi_wvalid = w_presented;
    axi_wdata  = w_presented ? w_current.data : rng.next128();
    axi_wstrb  = w_presented ? w_current.strb : junk[15:0];
    axi_wlast  = w_presented ? w_current.last : junk[16];

    // AXI read address
    if (ar_presented && ar_taken) begin
      ar_presented = 1'b0;
    end
    if (!ar_presented && !hold_requests && ar_queue.size() > 0) begin
      ar_current   = ar_queue.pop_front();
      ar_presented = 1'b1;
    end
    junk = rng.next128();
    axi_arvalid = ar_presented;
    axi_arid    = ar_presented ? ar_current.id : junk[3:0];
    axi_araddr  = ar_presented ? ar_current.addr : junk[31:16];
    axi_arlen   = ar_presented ? ar_current.len : junk[39:32];
    axi_arsize  = ar_presented ? ar_current.size : junk[42:40];
    axi_arburst = ar_presented ? ar_current.burst : junk[44:43];
  endfunction

  function automatic bit engine_idle();
    return gather_queue.size() == 0 && !gather_presented && ls_queue.size() == 0 && !ls_presented &&
           aw_queue.size() == 0 && !aw_presented && w_queue.size() == 0 && !w_presented &&
           ar_queue.size() == 0 && !ar_presented && sb.idle();
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  always @(posedge apb_pclk) begin
    if (checks_on && !apb_presetn && apb_psel && apb_penable && apb_pready) begin
      fail("apb_pready is high during the APB reset");
    end
  end

  logic [31:0] apb_rdata_last;
  bit          apb_slverr_last;
  bit          apb_aborted_last;
  int          apb_wait_last;
  realtime     apb_done_time;

  // One transfer. An APB reset abandons it, as it resets the master too.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int reset_edges;
    apb_aborted_last = 1'b0;
    apb_slverr_last  = 1'b0;
    apb_rdata_last   = '0;
    apb_wait_last    = 0;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : rng.next32();
    @(posedge apb_pclk);
    if (!apb_presetn) begin
      apb_aborted_last = 1'b1;
    end else begin
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      reset_edges = 0;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          reset_edges++;
          if (reset_edges >= 2) begin
            apb_aborted_last = 1'b1;
            break;
          end
        end else if (reset_edges > 0) begin
          apb_aborted_last = 1'b1;
          break;
        end else if (apb_pready) begin
          apb_rdata_last  = apb_prdata;
          apb_slverr_last = apb_pslverr;
          apb_done_time   = $realtime;
          break;
        end else begin
          apb_wait_last++;
          if (apb_wait_last > 3000) begin
            fail($sformatf("APB access to 0x%03h got no apb_pready in 3000 cycles", addr));
            break;
          end
        end
      end
    end
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(rng.next32());
    apb_pwdata  = rng.next32();
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_transfer(1'b1, addr, data);
    if (apb_aborted_last || apb_slverr_last) begin
      fail($sformatf("APB write to 0x%03h %s", addr, apb_aborted_last ? "was cut off" : "ended with PSLVERR"));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0);
    if (apb_aborted_last || apb_slverr_last) begin
      fail($sformatf("APB read of 0x%03h %s", addr, apb_aborted_last ? "was cut off" : "ended with PSLVERR"));
    end
    data = apb_rdata_last;
  endtask

  // staging writes complete with no wait state
  task automatic stage_config(input logic [35:0] hash, input logic [11:0] weights);
    logic [11:0] addr [3];
    logic [31:0] data [3];
    addr = '{REG_HASH0, REG_HASH1, REG_WEIGHTS};
    data = '{{5'd0, hash[26:0]}, {23'd0, hash[35:27]}, {20'd0, weights}};
    for (int i = 0; i < 3; i++) begin
      apb_write(addr[i], data[i]);
      if (apb_wait_last != 0) begin
        fail($sformatf("staging write to 0x%03h took %0d wait states", addr[i], apb_wait_last));
      end
    end
  endtask

  task automatic read_live(output logic [35:0] hash, output logic [11:0] weights);
    logic [31:0] words [3];
    logic [11:0] addr [3];
    addr = '{REG_HASH0, REG_HASH1, REG_WEIGHTS};
    for (int i = 0; i < 3; i++) begin
      apb_read(addr[i], words[i]);
    end
    if (words[0][31:27] != 0 || words[1][31:9] != 0 || words[2][31:12] != 0) begin
      fail("a reserved register bit reads as 1");
    end
    hash    = {words[1][8:0], words[0][26:0]};
    weights = words[2][11:0];
  endtask

  task automatic expect_live(input logic [35:0] hash, input logic [11:0] weights, input string when);
    logic [35:0] live_hash;
    logic [11:0] live_weights;
    read_live(live_hash, live_weights);
    if (live_hash != hash || live_weights != weights) begin
      fail($sformatf("%s: live hash 0x%09h weights 0x%03h, expected 0x%09h and 0x%03h", when, live_hash,
                     live_weights, hash, weights));
    end
  endtask

  // COMMIT reads 1 until the core domain has applied the commit
  task automatic wait_commit_applied();
    logic [31:0] value;
    int          reads;
    reads = 0;
    forever begin
      apb_read(REG_COMMIT, value);
      if (value[31:1] != 0) begin
        fail($sformatf("COMMIT reads 0x%08h, reserved bits set", value));
      end
      if (!value[0]) begin
        break;
      end
      reads++;
      if (reads > 400) begin
        fail("COMMIT still reads 1 after 400 reads");
        break;
      end
    end
  endtask

  // a hash change leaves memory undefined until it is written again
  task automatic commit_hash(input logic [35:0] hash, input logic [1:0] groups);
    sb.unsettled = 1'b1;
    sb.invalidate();
    apb_write(REG_COMMIT, {30'd0, groups});
    wait_commit_applied();
    stim.hash    = hash;
    sb.unsettled = 1'b0;
  endtask

  task automatic read_conflicts(output logic [31:0] counts [16]);
    for (int b = 0; b < 16; b++) begin
      apb_read(REG_CONFLICTS + 12'(4 * b), counts[b]);
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  // beats come from the stimulus' wbeat_data and wbeat_strb
  function automatic void enqueue_write(input axi_address_t a);
    int              seq;
    bit              bad_strobe;
    axi_write_beat_t beat;
    seq = sb.next_owner();
    bad_strobe = 1'b0;
    for (int i = 0; i <= int'(a.len); i++) begin
      beat.data = stim.wbeat_data[i];
      beat.strb = stim.wbeat_strb[i];
      beat.last = (i == int'(a.len));
      bad_strobe |= strobe_is_illegal(beat.strb);
      w_queue.push_back(beat);
      w_queue_seq.push_back(seq);
      w_queue_beat.push_back(i);
    end
    sb.register_burst(seq, a, (burst_is_illegal(a) || bad_strobe) ? RESP_SLVERR : RESP_OKAY);
    aw_queue.push_back(a);
    aw_queue_seq.push_back(seq);
  endfunction

  function automatic void write_burst(input axi_address_t a);
    stim.prepare_beats(a);
    enqueue_write(a);
  endfunction

  function automatic void read_burst(input axi_address_t a);
    ar_queue.push_back(a);
  endfunction

  // a row is 16 words: four lines for the store port, or one 8-beat burst
  function automatic void fill_row(input int row, input bit by_axi);
    if (by_axi) begin
      write_burst(stim.build_burst(16'(row * 128), 8, 4, BURST_INCR, 8'd0));
    end else begin
      for (int k = 0; k < 4; k++) begin
        ls_queue.push_back(stim.build_ls(1'b1, 11'(row * 4 + k), rng.next256(), 8'd0));
      end
    end
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int n;
    n = 0;
    while (!engine_idle() && n <= limit) begin
      @(posedge clk);
      n++;
    end
    if (n > limit) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d responses, %0d R beats, %0d B outstanding)",
                     what, limit, sb.exp_count, sb.rb_count, sb.b_expect_seq.size()));
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_mark_done(input int m, input int limit, input string what);
    int n;
    n = 0;
    while (sb.mark_done[m] < 0 && n <= limit) begin
      @(posedge clk);
      n++;
    end
    if (n > limit) begin
      fail($sformatf("%s: no response in %0d cycles", what, limit));
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic traffic_loop();
    forever begin
      @(posedge clk);
      if (traffic_on && !failed) begin
        if (gather_queue.size() < 2 && stim.gather_pool.size() > 0 && rng.chance(traffic_gather_pct)) begin
          gather_queue.push_back(stim.random_gather());
        end
        if (ls_queue.size() < 2 && stim.ls_pool.size() > 0 && rng.chance(traffic_ls_pct)) begin
          ls_queue.push_back(stim.random_ls());
        end
        if (aw_queue.size() == 0 && sb.b_expect_seq.size() < 3 && stim.dma_row_count > 0 &&
            rng.chance(traffic_write_pct)) begin
          enqueue_write(stim.random_write_burst());
        end
        if (ar_queue.size() == 0 && sb.rb_count < 48 && stim.read_rows.size() > 0 && rng.chance(traffic_read_pct)) begin
          read_burst(stim.random_read_burst());
        end
      end
    end
  endtask

  function automatic void set_traffic(input int gather_pct, input int ls_pct, input int write_pct, input int read_pct);
    traffic_gather_pct = gather_pct;
    traffic_ls_pct     = ls_pct;
    traffic_write_pct  = write_pct;
    traffic_read_pct   = read_pct;
  endfunction

  function automatic void set_readies(input int resp_pct, input int b_pct, input int r_pct);
    resp_ready_pct = resp_pct;
    b_ready_pct    = b_pct;
    r_ready_pct    = r_pct;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Outputs are judged only once the reset has acted, because gate-level runs start from random state.
  task automatic power_on_reset();
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge clk);
    $asserton(0, dut);
    checks_on        = 1'b1;
    core_reset_edges = 4;
    repeat (12) @(posedge clk);
    @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(reset_edge_ns);
    rst_n = 1'b1;
    wait_ready_after_reset(12);
    repeat (3) @(posedge apb_pclk);
  endtask

  task automatic wait_ready_after_reset(input int limit);
    int n;
    n = 0;
    while (!(vc_gather_ready && vc_ls_ready) && n <= limit) begin
      @(posedge clk);
      n++;
    end
    if (n > limit) begin
      fail($sformatf("vc readies still low %0d cycles after the core reset ended", limit));
    end
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(reset_edge_ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
  endtask

  // Releases the APB reset with a staging write set up at the first or second rising edge of apb_pclk
  // after apb_presetn rises, and returns the edge at which it completed.
  task automatic apb_write_at_release(input int setup_edge, input logic [11:0] addr, input logic [31:0] data,
                                      output int done_edge);
    int edge_count;
    @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
    edge_count  = 0;
    if (setup_edge == 2) begin
      @(posedge apb_pclk);
      edge_count++;
      #(APB_DRIVE_NS);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    edge_count++;
    if (apb_pready) begin
      fail($sformatf("apb_pready high at rising edge %0d after the APB reset ended", edge_count));
    end
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    done_edge   = -1;
    while (done_edge < 0 && edge_count < 12) begin
      @(posedge apb_pclk);
      edge_count++;
      if (apb_pready) begin
        done_edge = edge_count;
        if (apb_pslverr) begin
          fail($sformatf("staging write to 0x%03h at the APB reset release ended with PSLVERR", addr));
        end
      end
    end
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(rng.next32());
    apb_pwdata  = rng.next32();
  endtask

  // ==========================================================================
  // Core domain reset, judged from the ports
  // ==========================================================================

  // The core domain is in reset from the fall of rst_n to the second rising edge of clk after its rise, or
  // to the rise itself in test mode.
  always @(negedge rst_n) begin
    core_held      = 1'b1;
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    if (!test_mode) begin
      repeat (2) @(posedge clk);
    end
    if (rst_n) begin
      core_held = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time   = $realtime;
  end

  always @(posedge apb_pclk) begin
    apb_rise_time = $realtime;
  end

  // reads of a register and COMMIT writes are served by the core domain
  function automatic bit apb_needs_core(input logic write, input logic [11:0] addr);
    if (write) begin
      return addr[11:2] == REG_COMMIT[11:2];
    end
    return addr[11:2] <= REG_COMMIT[11:2] || (addr[11:2] >= REG_CONFLICTS[11:2] && addr[11:2] < REG_CONFLICTS[11:2] + 10'd16);
  endfunction

  always @(posedge apb_pclk) begin
    if (checks_on && core_held && apb_presetn && apb_psel && apb_penable && apb_pready &&
        apb_needs_core(apb_pwrite, apb_paddr)) begin
      apb_reset_completions++;
      if (!apb_sweep_on) begin
        fail($sformatf("APB %s of 0x%03h completed while the core domain was in reset",
                       apb_pwrite ? "write" : "read", apb_paddr));
      end
    end
  end

  // A reset edge within 20 ps of a rising clock edge is moved 40 ps later, so that no race between
  // zero-delay events decides which side of the edge it falls on.
  task automatic keep_clear_of_edges();
    realtime since_clk;
    realtime since_apb;
    for (int n = 0; n < 4; n++) begin
      since_clk = $realtime - clk_rise_time;
      since_apb = $realtime - apb_rise_time;
      if (since_clk < 0.02 || since_clk > clk_rise_period - 0.02 || since_apb < 0.02 ||
          since_apb > 2.0 * APB_HALF_NS - 0.02) begin
        #0.04;
      end else begin
        break;
      end
    end
  endtask

  // ==========================================================================
  // Shared test steps
  // ==========================================================================
  function automatic logic [35:0] random_hash();
    logic [35:0] h;
    h = 36'(rng.next64());
    if (h == '0) begin
      h = 36'h0_0000_0101;
    end
    return h;
  endfunction

  function automatic void clear_stats();
    sb.clear_stats();
    stat_first_gather_offer = -1;
  endfunction

  function automatic logic [11:0] random_weights();
    return 12'(rng.next32()) | 12'h111;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    gather_request_t r;
    int              cycles;
    real             rate;
    real             start_ns;

    // samples 0..2399 are words 0..1199, rows 0..74
    for (int row = 0; row < 75; row++) begin
      fill_row(row, row % 2 == 1);
    end
    wait_idle(3000, "workload fill");

    clear_stats();
    start_ns = $realtime;
    for (int g = 0; g < 300; g++) begin
      for (int l = 0; l < 8; l++) begin
        stim.lane_sample[l] = 14'(turbo_sample(8 * g + l));
      end
      r = stim.build_gather(1'b1, 8'd0);
      gather_queue.push_back(r);
    end
    wait_idle(3000, "workload");
    cycles = sb.stat_last_resp - stat_first_gather_offer + 1;
    rate = 300.0 / real'(cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE gathers_per_cycle %0.3f", rate);
    if (sb.stat_gathers_accepted != 300) begin
      fail($sformatf("workload accepted %0d gathers, expected 300", sb.stat_gathers_accepted));
    end
    if (rate < 0.6) begin
      fail($sformatf("turbo stream rate %0.3f gathers per cycle, below the specification's 0.6", rate));
    end
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================
  task automatic test_latency();
    int          rows[$];
    logic [15:0] sets[$];
    logic [15:0] mask;
    logic [7:0]  patterns[16];
    int          latency;
    int          worst;
    int          best;
    logic [31:0] counts[16];

    // rows in both macros of every bank
    for (int row = 0; row < 16; row++) begin
      rows.push_back(row);
      rows.push_back(256 + row);
    end
    foreach (rows[i]) begin
      fill_row(rows[i], i % 2 == 1);
    end
    wait_idle(2000, "latency fill");

    // four whole tiles: every pair of tiles meets, with both banks of each
    for (int tiles = 0; tiles < 256; tiles++) begin
      if ($countones(tiles) == 4) begin
        mask = '0;
        for (int t = 0; t < 8; t++) begin
          if (tiles[t]) begin
            mask[2*t]     = 1'b1;
            mask[2*t + 1] = 1'b1;
          end
        end
        sets.push_back(mask);
      end
    end

    // one bank in each tile
    patterns = '{8'h00, 8'hFF, 8'h55, 8'hAA, 8'h0F, 8'hF0, 8'h33, 8'hCC,
                 8'h3C, 8'hC3, 8'h5A, 8'hA5, 8'h69, 8'h96, 8'h01, 8'hFE};
    foreach (patterns[p]) begin
      mask = '0;
      for (int t = 0; t < 8; t++) begin
        mask[2*t + int'(patterns[p][t])] = 1'b1;
      end
      sets.push_back(mask);
    end

    worst = -1;
    best  = 1000;
    foreach (sets[i]) begin
      wait_idle(500, "latency");
      wait_cycles(4);
      sb.clear_marks();
      gather_queue.push_back(stim.spread_gather(sets[i], rows, 8'd1));
      wait_mark_done(1, 200, "latency gather");
      latency = sb.mark_done[1] - sb.mark_accept[1];
      if (latency > worst) begin
        worst = latency;
      end
      if (latency < best) begin
        best = latency;
      end
    end
    wait_idle(500, "latency");

    // no element of a conflict-free gather is ever held back
    read_conflicts(counts);
    for (int b = 0; b < 16; b++) begin
      if (counts[b] != 0) begin
        fail($sformatf("CONFLICTS_%0d is %0d after conflict-free gathers alone", b, counts[b]));
      end
    end
    $display("FIGURE gather_latency_cycles %0d", worst);
    $display("FIGURE gather_latency_spread_cycles %0d", worst - best);
    $display("FIGURE latency_gathers %0d", sets.size());
    if (worst > 16) begin
      fail($sformatf("conflict-free gather latency %0d cycles, over the specification's 16", worst));
    end
    if (worst != best) begin
      fail($sformatf("conflict-free gather latency ranges from %0d to %0d cycles over bank sets", best, worst));
    end
  endtask

  // ==========================================================================
  // Test: peak
  // ==========================================================================
  task automatic test_peak();
    int          rows[$];
    int          count;
    logic [15:0] masks[4];
    real         accept_rate;
    real         resp_rate;
    real         rate;
    real         worst_accept;
    real         worst_resp;

    for (int row = 0; row < 16; row++) begin
      rows.push_back(row);
      fill_row(row, row % 2 == 1);
    end
    wait_idle(2000, "peak fill");

    // Every bank takes one element per cycle in some stream: both banks of tiles 0..3, then of tiles 4..7,
    // then one bank of every tile on each side.
    masks = '{16'h00FF, 16'hFF00, 16'h5555, 16'hAAAA};
    count = 256;
    worst_accept = 2.0;
    worst_resp   = 2.0;
    foreach (masks[m]) begin
      clear_stats();
      for (int g = 0; g < count; g++) begin
        gather_queue.push_back(stim.spread_gather(masks[m], rows, 8'd0));
      end
      wait_idle(2000, "peak");
      accept_rate = real'(count) / real'(sb.stat_last_gather_accept - stat_first_gather_offer + 1);
      resp_rate   = real'(count) / real'(sb.stat_last_resp - sb.stat_first_resp + 1);
      rate = (accept_rate < resp_rate) ? accept_rate : resp_rate;
      $display("FIGURE peak_banks_%04h_gathers_per_cycle %0.3f", masks[m], rate);
      if (accept_rate < worst_accept) begin
        worst_accept = accept_rate;
      end
      if (resp_rate < worst_resp) begin
        worst_resp = resp_rate;
      end

      // one gather per cycle, with at most 2 lost cycles over the stream
      if (rate < 0.99) begin
        fail($sformatf("conflict-free stream to banks 0x%04h at %0.3f gathers per cycle, not one per cycle",
                       masks[m], rate));
      end
    end
    $display("FIGURE peak_accept_per_cycle %0.3f", worst_accept);
    $display("FIGURE peak_response_per_cycle %0.3f", worst_resp);
    $display("FIGURE peak_gathers_per_cycle %0.3f", (worst_accept < worst_resp) ? worst_accept : worst_resp);
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================
  task automatic choose_random_regions();
    int row;
    stim.dma_row_first = 8 * rng.below(64);
    stim.dma_row_count = 8;
    for (int i = 0; i < stim.dma_row_count; i++) begin
      stim.pool_row(stim.dma_row_first + i);
      fill_row(stim.dma_row_first + i, 1'b1);
    end
    for (int i = 0; i < 24; i++) begin
      do begin
        row = rng.below(512);
      end while (stim.row_used(row));
      stim.pool_row(row);
      fill_row(row, rng.chance(50));
      if (i < 8) begin
        for (int k = 0; k < 4; k++) begin
          stim.ls_pool.push_back(row * 4 + k);
        end
      end
    end
  endtask

  task automatic directed_meeting(input int trial);
    int              line;
    int              k;
    logic [12:0]     word;
    logic [12:0]     partner;
    logic [255:0]    line_data;
    logic [63:0]     settled;
    axi_address_t    a;

    line    = stim.ls_pool[rng.below(stim.ls_pool.size())];
    k       = rng.below(4);
    word    = 13'(line * 4 + k);
    partner = word ^ 13'd1;

    // everything offered at the same edge
    hold_requests = 1'b1;
    for (int l = 0; l < 8; l++) begin
      stim.lane_sample[l] = {((l < 4) ? word : partner), l[0]};
    end
    gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
    line_data = rng.next256();
    ls_queue.push_back(stim.build_ls(1'b1, 11'(line), line_data, 8'd0));
    ls_queue.push_back(stim.build_ls(1'b0, 11'(line), '0, 8'd0));
    if (trial % 2 == 0) begin
      a = stim.build_burst({word, 3'b000}, 1, 3, BURST_INCR, 8'd0);
    end else begin
      a = stim.build_burst({word[12:1], 4'b0000}, 1, 4, BURST_INCR, 8'd0);
    end
    stim.prepare_beats(a);
    enqueue_write(a);
    read_burst(stim.build_burst({word[12:1], 4'b0000}, 1, 4, BURST_INCR, 8'd0));
    for (int l = 0; l < 8; l++) begin
      stim.lane_sample[l] = {((l % 2 == 0) ? word : partner), l[1]};
    end
    gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
    wait_cycles(1);
    hold_requests = 1'b0;
    wait_idle(1000, "directed meeting");

    // the word now holds one write's data whole, and every reader must agree
    sb.clear_marks();
    ls_queue.push_back(stim.build_ls(1'b0, 11'(line), '0, 8'd9));
    wait_idle(500, "settling load");
    settled = sb.mark_data[9][64*k +: 64];
    sb.settle_word(word, settled, cycle);
    if (trial % 2 == 1) begin
      sb.settle_word(partner, sb.mark_data[9][64*(k ^ 1) +: 64], cycle);
    end
    for (int l = 0; l < 8; l++) begin
      stim.lane_sample[l] = {word, l[0]};
    end
    gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
    read_burst(stim.build_burst({word, 3'b000}, 1, 3, BURST_INCR, 8'd0));
    wait_idle(500, "settled readers");
  endtask

  task automatic test_random();
    choose_random_regions();
    wait_idle(3000, "random fill");

    // light, then back-pressured, then heavy
    stim.error_pct = 4;
    gather_idle_pct = 20;
    ls_idle_pct     = 20;
    set_traffic(60, 50, 25, 25);
    set_readies(100, 100, 100);
    traffic_on = 1'b1;
    wait_cycles(700);
    set_readies(70, 60, 60);
    wait_cycles(700);
    gather_idle_pct = 0;
    ls_idle_pct     = 0;
    stim.hot_bank = rng.below(16);
    set_traffic(90, 70, 30, 30);
    set_readies(95, 90, 90);
    wait_cycles(700);
    traffic_on = 1'b0;
    wait_idle(3000, "random traffic");

    // gather, store, load and DMA meeting on one word
    for (int t = 0; t < 6; t++) begin
      directed_meeting(t);
    end
    $display("FIGURE max_in_flight %0d", sb.max_in_flight);
    $display("FIGURE unchecked_elements %0d", sb.stat_unchecked);
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  // wait for an edge after which both request ports will offer a request that the ready would take
  task automatic wait_busy_edge(input string what);
    int n;
    n = 0;
    forever begin
      @(posedge clk);
      n++;
      if (gather_queue.size() > 0 && ls_queue.size() > 0 && vc_gather_ready && vc_ls_ready && sb.exp_count > 2) begin
        break;
      end
      if (n > 2000) begin
        fail($sformatf("%s: no busy cycle found to reset in", what));
        return;
      end
    end
  endtask

  // requests offered from before the release, accepted as soon as their readies rise
  task automatic offer_first_cycle_requests(input int row);
    int rows[$];
    rows.push_back(row);
    gather_queue.push_back(stim.spread_gather(16'h5A5A, rows, 8'd30));
    ls_queue.push_back(stim.build_ls(1'b1, 11'((row + 1) * 4), rng.next256(), 8'd31));
    write_burst(stim.build_burst(16'((row + 2) * 128), 2, 4, BURST_INCR, 8'd32));
    read_burst(stim.build_burst(16'(row * 128), 2, 4, BURST_INCR, 8'd33));
  endtask

  // With nothing else holding a ready, each vector core request is taken at the third rising edge after rst_n
  // rises, and each AXI request at the fourth.
  task automatic check_first_cycle(input int release_cycle, input bit exact);
    int expected;
    wait_mark_done(30, 300, "gather offered at the release");
    wait_mark_done(31, 300, "store offered at the release");
    wait_mark_done(32, 300, "AXI write offered at the release");
    wait_mark_done(33, 300, "AXI read offered at the release");
    for (int m = 30; m <= 33; m++) begin
      expected = m >= 32 ? 4 : 3;
      if (sb.mark_accept[m] - release_cycle > 8 || (exact && sb.mark_accept[m] - release_cycle != expected)) begin
        fail($sformatf("request %0d offered at the release was accepted at rising edge %0d after it%s", m,
                       sb.mark_accept[m] - release_cycle, exact ? $sformatf(", expected %0d", expected) : ""));
      end
    end
  endtask

  // Eight elements a gather in one bank outrun its single grant a cycle, so this burst fills the bank's gather
  // queue, and the conflict count that it leaves grows with every queue entry that the sorter cannot use.
  task automatic bank_burst_conflicts(input int rows[$], output logic [31:0] count);
    for (int g = 0; g < 24; g++) begin
      gather_queue.push_back(stim.bank_gather(CREDIT_BANK, rows, 8'd0));
    end
    wait_idle(2000, "one-bank burst");
    apb_read(REG_CONFLICTS + 12'(4 * CREDIT_BANK), count);
  endtask

  task automatic test_core_reset();
    logic [35:0] hash_a;
    logic [11:0] weights_a;
    logic [11:0] weights_b;
    logic [31:0] value;
    logic [31:0] counts[16];
    int          release_cycle;
    realtime     release_time;
    bit          read_done;
    logic [31:0] read_value;
    realtime     read_time;
    int          burst_rows[$];
    logic [31:0] burst_count_power_on;
    logic [31:0] burst_count_reset;
    int          accepted_edge;

    // one-bank burst from the power-on state
    for (int row = 0; row < 4; row++) begin
      burst_rows.push_back(row);
      fill_row(row, row % 2 == 1);
    end
    wait_idle(1000, "one-bank burst fill");
    bank_burst_conflicts(burst_rows, burst_count_power_on);
    $display("FIGURE core_reset_burst_conflicts %0d", burst_count_power_on);
    if (burst_count_power_on <= 32'd72) begin
      fail($sformatf("CONFLICTS_%0d is %0d after 24 one-bank gathers, so the burst never filled the queue",
                     CREDIT_BANK, burst_count_power_on));
    end

    // live configuration that the reset must clear
    hash_a    = random_hash();
    weights_a = random_weights();
    stage_config(hash_a, weights_a);
    commit_hash(hash_a, 2'b11);
    expect_live(hash_a, weights_a, "after the first commit");

    for (int row = 0; row < 16; row++) begin
      stim.pool_row(row);
      fill_row(row, row % 2 == 1);
      if (row < 4) begin
        for (int k = 0; k < 4; k++) begin
          stim.ls_pool.push_back(row * 4 + k);
        end
      end
    end
    stim.dma_row_first = 8;
    stim.dma_row_count = 4;
    wait_idle(2000, "core reset fill");

    // mid-traffic with bank conflicts on the hot bank
    stim.hot_bank = 3;
    set_traffic(80, 60, 30, 30);
    set_readies(90, 90, 90);
    traffic_on = 1'b1;
    wait_cycles(300);
    apb_read(REG_CONFLICTS + 12'd12, value);
    if (value == 0) begin
      fail("CONFLICTS_3 still 0 after gathers with conflicts in bank 3");
    end

    // reset A under a nonzero hash, with requests offered at its first edge
    gather_idle_pct = 0;
    ls_idle_pct     = 0;
    wait_busy_edge("core reset A");
    #(reset_edge_ns);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    @(posedge clk);
    #(drive_ns * 0.5);
    if (!reset_offer_gather || !reset_offer_ls) begin
      fail("no gather or load/store was offered at the first edge of the core reset");
    end
    gather_queue.delete();
    ls_queue.delete();
    #(drive_ns * 1.5);
    gather_presented = 1'b0;
    ls_presented     = 1'b0;

    // APB during the core reset: staging writes at once, reads wait
    apb_write(REG_HASH1, 32'h0000_01A5);
    if (apb_wait_last != 0) begin
      fail($sformatf("staging write during the core reset took %0d wait states", apb_wait_last));
    end
    read_done = 1'b0;
    fork
      begin
        apb_transfer(1'b0, REG_WEIGHTS, '0);
        read_value = apb_rdata_last;
        read_time  = apb_done_time;
        read_done  = !apb_aborted_last && !apb_slverr_last;
      end
    join_none
    repeat (10) @(posedge apb_pclk);
    offer_first_cycle_requests(20);
    wait_cycles(2);
    release_core_reset();
    release_time  = $realtime;
    release_cycle = cycle;
    check_first_cycle(release_cycle, 1'b1);
    wait_idle(1000, "after core reset A");
    while (!read_done) begin
      @(posedge apb_pclk);
    end
    if (read_time < release_time) begin
      fail("an APB read completed while the core domain was in reset");
    end
    if (read_value != 0) begin
      fail($sformatf("WEIGHTS read during the core reset returned 0x%08h, expected the reset value 0", read_value));
    end

    // configuration and counters back to reset values
    expect_live('0, '0, "after core reset A");
    apb_read(REG_COMMIT, value);
    if (value != 0) begin
      fail($sformatf("COMMIT reads 0x%08h after the core reset", value));
    end
    read_conflicts(counts);
    for (int b = 0; b < 16; b++) begin
      if (counts[b] != 0) begin
        fail($sformatf("CONFLICTS_%0d is %0d after the core reset", b, counts[b]));
      end
    end

    // memory under hash 0 again
    stim.gather_pool.delete();
    stim.read_rows.delete();
    for (int row = 0; row < 16; row++) begin
      stim.pool_row(row);
      fill_row(row, row % 2 == 0);
    end
    wait_idle(2000, "refill under hash 0");
    traffic_on = 1'b1;
    wait_cycles(200);

    // reset B under hash 0: memory is kept, and a commit written during the reset applies after it
    weights_b = random_weights();
    wait_busy_edge("core reset B");
    #(reset_edge_ns);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    @(posedge clk);
    #(drive_ns * 0.5);
    gather_queue.delete();
    ls_queue.delete();
    #(drive_ns * 1.5);
    gather_presented = 1'b0;
    ls_presented     = 1'b0;
    wait_cycles(4);
    apb_write(REG_WEIGHTS, {20'd0, weights_b});
    read_done = 1'b0;
    fork
      begin
        apb_transfer(1'b1, REG_COMMIT, 32'd2);
        read_time = apb_done_time;
        read_done = !apb_aborted_last && !apb_slverr_last;
      end
    join_none
    repeat (6) @(posedge apb_pclk);
    sb.clear_marks();
    offer_first_cycle_requests(4);
    release_core_reset();
    release_time  = $realtime;
    release_cycle = cycle;
    check_first_cycle(release_cycle, 1'b0);
    while (!read_done) begin
      @(posedge apb_pclk);
    end
    if (read_time < release_time) begin
      fail("a COMMIT write completed while the core domain was in reset");
    end
    wait_commit_applied();
    expect_live('0, weights_b, "after a weights commit written during core reset B");

    // the memory kept across reset B reads back
    traffic_on = 1'b1;
    wait_cycles(200);
    traffic_on = 1'b0;
    wait_idle(2000, "after core reset B");

    // reset C with one bank's gather queue full, whose credits must all come back
    for (int g = 0; g < 40; g++) begin
      gather_queue.push_back(stim.bank_gather(CREDIT_BANK, burst_rows, 8'd0));
    end
    wait_cycles(120);
    if (gather_queue.size() == 0) begin
      fail("the one-bank gathers ran out before core reset C");
    end
    #(reset_edge_ns);
    rst_n = 1'b0;
    @(posedge clk);
    #(drive_ns * 0.5);
    gather_queue.delete();
    #(drive_ns * 1.5);
    gather_presented = 1'b0;
    wait_cycles(4);
    release_core_reset();
    wait_ready_after_reset(12);
    bank_burst_conflicts(burst_rows, burst_count_reset);
    if (burst_count_reset != burst_count_power_on) begin
      fail($sformatf("the one-bank burst raised CONFLICTS_%0d by %0d after core reset C, and by %0d after power-on",
                     CREDIT_BANK, burst_count_reset, burst_count_power_on));
    end

    // Reset D is in test mode. With no synchronizer stage left, every port takes a request at the first edge
    // after the release.
    test_mode = 1'b1;
    @(posedge clk);
    #(reset_edge_ns);
    rst_n = 1'b0;
    wait_cycles(4);
    sb.clear_marks();
    offer_first_cycle_requests(8);
    release_core_reset();
    release_cycle = cycle;
    wait_mark_done(30, 300, "gather offered at the test-mode release");
    wait_mark_done(31, 300, "store offered at the test-mode release");
    wait_mark_done(32, 300, "AXI write offered at the test-mode release");
    wait_mark_done(33, 300, "AXI read offered at the test-mode release");
    for (int m = 30; m <= 33; m++) begin
      accepted_edge = sb.mark_accept[m] - release_cycle;
      if (accepted_edge != 1) begin
        fail($sformatf("request %0d offered at the test-mode release was accepted at rising edge %0d, expected 1",
                       m, accepted_edge));
      end
    end
    wait_idle(1000, "after the test-mode reset");
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Test: APB reset
  // ==========================================================================
  task automatic test_apb_reset();
    logic [35:0] hash_old;
    logic [11:0] weights_old;
    logic [35:0] hash_new;
    logic [11:0] weights_new;
    logic [35:0] live_hash;
    logic [11:0] live_weights;
    logic [31:0] value;
    int          responses_before;
    int          applied;
    int          cancelled;
    int          delays[6];
    logic [11:0] first_writes[2];
    int          done_edge;
    bit          commit_done;
    bit          commit_aborted;
    bit          read_aborted;

    hash_old    = random_hash();
    weights_old = random_weights();
    stage_config(hash_old, weights_old);
    commit_hash(hash_old, 2'b11);

    for (int row = 0; row < 16; row++) begin
      stim.pool_row(row);
      fill_row(row, row % 2 == 1);
      if (row < 4) begin
        for (int k = 0; k < 4; k++) begin
          stim.ls_pool.push_back(row * 4 + k);
        end
      end
    end
    stim.dma_row_first = 8;
    stim.dma_row_count = 4;
    wait_idle(2000, "APB reset fill");

    // reset alone in mid-traffic, cutting off a read that waits for the core domain
    set_traffic(70, 50, 25, 25);
    set_readies(95, 90, 90);
    traffic_on = 1'b1;
    wait_cycles(150);
    read_aborted = 1'b0;
    fork
      begin
        apb_transfer(1'b0, REG_CONFLICTS + 12'd12, '0);
        read_aborted = apb_aborted_last;
      end
    join_none
    repeat (2) @(posedge apb_pclk);
    #(APB_RESET_NS);
    apb_presetn = 1'b0;
    responses_before = sb.stat_responses;
    repeat (5) @(posedge apb_pclk);
    if (sb.stat_responses == responses_before) begin
      fail("no vector responses while the APB domain was in reset");
    end
    if (!read_aborted) begin
      fail("the APB read in progress at the APB reset was not cut off");
    end
    release_apb_reset();

    // an access in the first cycle after release
    apb_read(REG_HASH0, value);
    if (value != {5'd0, hash_old[26:0]}) begin
      fail($sformatf("HASH0 reads 0x%08h after the APB reset, expected 0x%08h", value, {5'd0, hash_old[26:0]}));
    end
    expect_live(hash_old, weights_old, "after the APB reset");
    traffic_on = 1'b0;
    wait_idle(2000, "APB reset in mid-traffic");

    // A staging write set up at the first edge after the release waits one cycle and completes at the third,
    // one set up at the second completes at the third with no wait state. Each must land.
    foreach (first_writes[t]) begin
      first_writes[t] = random_weights();
      assert_apb_reset();
      repeat (3) @(posedge apb_pclk);
      apb_write_at_release(t + 1, REG_WEIGHTS, {20'd0, first_writes[t]}, done_edge);
      if (done_edge != 3) begin
        fail($sformatf("staging write set up at edge %0d after the APB reset completed at edge %0d, expected 3",
                       t + 1, done_edge));
      end
      apb_write(REG_COMMIT, 32'd2);
      wait_commit_applied();
      weights_old = first_writes[t];
      expect_live(hash_old, weights_old, "after a weights write at the APB reset release");
    end

    // resets that meet a commit: the commit lands whole or not at all
    traffic_on = 1'b1;
    delays = '{0, 1, 2, 3, 5, 8};
    applied   = 0;
    cancelled = 0;
    foreach (delays[t]) begin
      hash_new    = random_hash();
      weights_new = random_weights();
      stage_config(hash_new, weights_new);
      sb.unsettled = 1'b1;
      sb.invalidate();
      commit_done = 1'b0;
      commit_aborted = 1'b0;
      fork
        begin
          apb_transfer(1'b1, REG_COMMIT, 32'd3);
          commit_aborted = apb_aborted_last;
          commit_done    = 1'b1;
        end
      join_none
      repeat (delays[t]) @(posedge apb_pclk);
      #(APB_RESET_NS);
      apb_presetn = 1'b0;
      while (!commit_done) begin
        @(posedge apb_pclk);
      end
      release_apb_reset();
      wait_commit_applied();
      read_live(live_hash, live_weights);
      if (live_hash == hash_new && live_weights == weights_new) begin
        applied++;
        hash_old    = hash_new;
        weights_old = weights_new;
      end else if (live_hash == hash_old && live_weights == weights_old) begin
        cancelled++;
        if (!commit_aborted) begin
          fail("a COMMIT write that completed before the APB reset was not applied");
        end
      end else begin
        fail($sformatf("commit cut by the APB reset left hash 0x%09h weights 0x%03h: neither old nor new",
                       live_hash, live_weights));
      end
      stim.hash    = live_hash;
      sb.unsettled = 1'b0;
      wait_cycles(100);
    end
    traffic_on = 1'b0;
    wait_idle(2000, "commits cut by the APB reset");
    $display("FIGURE apb_reset_commits_applied %0d", applied);
    $display("FIGURE apb_reset_commits_cancelled %0d", cancelled);
  endtask

  // ==========================================================================
  // Test: back-pressure
  // ==========================================================================
  task automatic test_backpressure();
    int rows[$];
    int responses;
    int beats;
    int b_count;

    for (int row = 0; row < 16; row++) begin
      rows.push_back(row);
      stim.pool_row(row);
      fill_row(row, row % 2 == 1);
      if (row < 6) begin
        for (int k = 0; k < 4; k++) begin
          stim.ls_pool.push_back(row * 4 + k);
        end
      end
    end
    stim.dma_row_first = 16;
    stim.dma_row_count = 8;
    for (int row = 16; row < 24; row++) begin
      stim.pool_row(row);
      fill_row(row, 1'b1);
    end
    wait_idle(2000, "back-pressure fill");

    // vc_resp_ready toggling, then held low until the ring is full
    set_traffic(90, 70, 0, 0);
    set_readies(50, 100, 100);
    traffic_on = 1'b1;
    wait_cycles(400);
    sb.max_in_flight = 0;
    set_readies(0, 100, 100);
    wait_cycles(150);
    responses = sb.stat_responses;
    wait_cycles(50);
    if (sb.stat_responses != responses) begin
      fail("responses taken while vc_resp_ready was low");
    end
    $display("FIGURE ring_full_in_flight %0d", sb.max_in_flight);
    if (sb.max_in_flight < 31) begin
      fail($sformatf("only %0d requests in flight with responses held, the ring holds 31 or 32", sb.max_in_flight));
    end
    set_readies(30, 100, 100);
    wait_cycles(300);
    traffic_on = 1'b0;
    set_readies(100, 100, 100);
    wait_idle(2000, "vc_resp_ready back-pressure");

    // gathers go on while R is held
    set_readies(100, 100, 0);
    read_burst(stim.build_burst(16'(stim.dma_row_first * 128), 16, 4, BURST_INCR, 8'd1));
    read_burst(stim.build_burst(16'(stim.dma_row_first * 128 + 256), 16, 4, BURST_INCR, 8'd2));
    read_burst(stim.build_burst(16'(stim.dma_row_first * 128 + 512), 16, 3, BURST_INCR, 8'd3));
    wait_cycles(60);
    responses = sb.stat_responses;
    for (int g = 0; g < 150; g++) begin
      gather_queue.push_back(stim.random_gather());
    end
    for (int n = 0; n < 20; n++) begin
      ls_queue.push_back(stim.random_ls());
    end
    beats = sb.stat_r_beats;
    for (int n = 0; n < 2000 && (gather_queue.size() > 0 || ls_queue.size() > 0 || sb.exp_count > 0); n++) begin
      @(posedge clk);
    end
    if (gather_queue.size() > 0 || ls_queue.size() > 0 || sb.exp_count > 0) begin
      fail("gathers and loads stalled while axi_rready was low");
    end
    if (sb.stat_r_beats != beats || !axi_rvalid) begin
      fail("R beats taken, or none offered, while axi_rready was low");
    end
    set_readies(100, 100, 100);
    wait_idle(2000, "axi_rready back-pressure");

    // gathers and the next writes go on while B is held
    set_readies(100, 0, 100);
    for (int n = 0; n < 4; n++) begin
      write_burst(stim.build_burst(16'(stim.dma_row_first * 128 + n * 128), 8, 4, BURST_INCR, 8'd0));
    end
    for (int g = 0; g < 100; g++) begin
      gather_queue.push_back(stim.random_gather());
    end
    for (int n = 0; n < 20; n++) begin
      ls_queue.push_back(stim.random_ls());
    end
    b_count = sb.stat_b;
    for (int n = 0; n < 2000 && (gather_queue.size() > 0 || ls_queue.size() > 0 || sb.exp_count > 0); n++) begin
      @(posedge clk);
    end
    if (gather_queue.size() > 0 || ls_queue.size() > 0 || sb.exp_count > 0) begin
      fail("gathers and stores stalled while axi_bready was low");
    end
    if (sb.stat_b != b_count || !axi_bvalid) begin
      fail("B responses taken, or none offered, while axi_bready was low");
    end
    set_readies(100, 100, 100);
    wait_idle(2000, "axi_bready back-pressure");

    // all three held at random
    set_traffic(80, 60, 30, 30);
    set_readies(30, 30, 30);
    stim.error_pct = 3;
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_on = 1'b0;
    set_readies(100, 100, 100);
    wait_idle(3000, "mixed back-pressure");
  endtask

  // ==========================================================================
  // Test: arbiter weights
  // ==========================================================================
  task automatic test_weights();
    logic [11:0] settings[3];
    logic [31:0] bits;
    int          write_base;
    int          read_base;
    int          load_base;
    int          store_base;
    int          write_wait;
    int          read_wait;
    int          load_gap;
    int          store_gap;
    int          worst_dma;
    int          worst_ls;
    int          row;
    int          bound;
    int          backlog_least;
    real         ratio;
    real         ratio_least;
    real         ratio_most;

    // bank 5 words of rows 0..63: line {row, 1} by store, or words {row, 4} and {row, 5} by AXI
    for (int r = 0; r < 64; r++) begin
      if (r < 32) begin
        ls_queue.push_back(stim.build_ls(1'b1, 11'(r * 4 + 1), rng.next256(), 8'd0));
      end else begin
        write_burst(stim.build_burst(16'((r * 16 + 4) * 8), 1, 4, BURST_INCR, 8'd0));
      end
    end
    wait_idle(2000, "weights fill");

    // idle latencies of each access to bank 5
    sb.clear_marks();
    write_burst(stim.build_burst(16'((40 * 16 + 4) * 8), 1, 4, BURST_INCR, 8'd10));
    wait_idle(500, "idle DMA write");
    read_burst(stim.build_burst(16'((41 * 16 + 4) * 8), 1, 4, BURST_INCR, 8'd11));
    wait_idle(500, "idle DMA read");
    ls_queue.push_back(stim.build_ls(1'b0, 11'(3 * 4 + 1), '0, 8'd12));
    wait_idle(500, "idle load");
    ls_queue.push_back(stim.build_ls(1'b1, 11'(4 * 4 + 1), rng.next256(), 8'd13));
    wait_idle(500, "idle store");
    write_base = sb.mark_done[10] - sb.mark_wlast[10];
    read_base  = sb.mark_done[11] - sb.mark_accept[11];
    load_base  = sb.mark_done[12] - sb.mark_accept[12];
    store_base = sb.mark_done[13] - sb.mark_accept[13];

    // Pass-over bound: a load/store or DMA word waiting at bank 5 sees at most eight grants to others before
    // its own. Its beat then follows at most the six landing entries ahead of it, and the arbiter's room for
    // two beats, so it ends at most 16 cycles after its idle latency. A load or store answers in order, so
    // it is due once the response ahead of it has gone.
    bound = 16;
    settings = '{12'h11F, 12'h1F1, 12'h000};
    worst_dma = 0;
    worst_ls  = 0;
    backlog_least = 1000;
    foreach (settings[s]) begin
      apb_write(REG_WEIGHTS, {20'd0, settings[s]});
      apb_write(REG_COMMIT, 32'd2);
      wait_commit_applied();
      expect_live('0, settings[s], "after a weights commit");

      // gather backlog on bank 5
      sb.clear_marks();
      for (int g = 0; g < 64; g++) begin
        for (int l = 0; l < 8; l++) begin
          bits = rng.next32();
          row = rng.below(64);
          stim.lane_sample[l] = {9'(row), 4'(WEIGHTS_BANK), bits[0]};
        end
        gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
      end
      for (int n = 0; n < 300 && sb.exp_count < 20; n++) begin
        @(posedge clk);
      end
      if (sb.exp_count < backlog_least) begin
        backlog_least = sb.exp_count;
      end

      // load/store and DMA requests together
      hold_requests = 1'b1;
      ls_queue.push_back(stim.build_ls(1'b0, 11'(rng.below(32) * 4 + 1), '0, 8'd20));
      ls_queue.push_back(stim.build_ls(1'b1, 11'(rng.below(32) * 4 + 1), rng.next256(), 8'd21));
      write_burst(stim.build_burst(16'(((32 + rng.below(32)) * 16 + 4) * 8), 1, 4, BURST_INCR, 8'd22));
      read_burst(stim.build_burst(16'(((32 + rng.below(32)) * 16 + 4) * 8), 1, 4, BURST_INCR, 8'd23));
      wait_cycles(1);
      hold_requests = 1'b0;
      wait_idle(3000, "weights backlog");

      write_wait = sb.mark_done[22] - sb.mark_wlast[22] - write_base;
      read_wait  = sb.mark_done[23] - sb.mark_accept[23] - read_base;
      load_gap   = sb.mark_done[20] - ((sb.mark_previous[20] > sb.mark_accept[20] + load_base) ?
                                    sb.mark_previous[20] : sb.mark_accept[20] + load_base);
      store_gap  = sb.mark_done[21] - ((sb.mark_previous[21] > sb.mark_accept[21] + store_base) ?
                                    sb.mark_previous[21] : sb.mark_accept[21] + store_base);
      if (write_wait > worst_dma) worst_dma = write_wait;
      if (read_wait > worst_dma) worst_dma = read_wait;
      if (load_gap > worst_ls) worst_ls = load_gap;
      if (store_gap > worst_ls) worst_ls = store_gap;
      if (write_wait > bound || read_wait > bound) begin
        fail($sformatf("weights 0x%03h: DMA waited %0d/%0d cycles over idle at a busy bank, bound %0d",
                       settings[s], write_wait, read_wait, bound));
      end
      if (load_gap > bound || store_gap > bound) begin
        fail($sformatf("weights 0x%03h: load/store answered %0d/%0d cycles after it was due, bound %0d",
                       settings[s], load_gap, store_gap, bound));
      end
    end
    $display("FIGURE weights_backlog_requests %0d", backlog_least);
    $display("FIGURE weights_dma_wait_cycles %0d", worst_dma);
    $display("FIGURE weights_ls_wait_cycles %0d", worst_ls);

    // Grant ratio at every bank under saturation. Weights 8, 1, 15 (gather, load/store, DMA) give four gather
    // grants per load/store grant, and 1, 8, 0 give four load/store grants per gather grant. With no DMA word
    // waiting the DMA weight counts for nothing, but it would show if a forced grant reloaded the holder's count.
    for (int r = 0; r < 16; r++) begin
      fill_row(r, r % 2 == 1);
    end
    wait_idle(2000, "grant ratio fill");

    apb_write(REG_WEIGHTS, {20'd0, 12'hF18});
    apb_write(REG_COMMIT, 32'd2);
    wait_commit_applied();
    ratio_least = 100.0;
    ratio_most  = 0.0;
    for (int bank = 0; bank < 16; bank++) begin
      check_grant_ratio(bank, 12'hF18, 4.0, 1'b1, ratio);
      if (ratio < ratio_least) ratio_least = ratio;
      if (ratio > ratio_most) ratio_most = ratio;
    end
    $display("FIGURE weights_gather_turn_ratio_least %0.3f", ratio_least);
    $display("FIGURE weights_gather_turn_ratio_most %0.3f", ratio_most);

    apb_write(REG_WEIGHTS, {20'd0, 12'h081});
    apb_write(REG_COMMIT, 32'd2);
    wait_commit_applied();
    ratio_least = 100.0;
    ratio_most  = 0.0;
    for (int bank = 0; bank < 16; bank++) begin
      check_grant_ratio(bank, 12'h081, 0.25, 1'b0, ratio);
      if (ratio < ratio_least) ratio_least = ratio;
      if (ratio > ratio_most) ratio_most = ratio;
    end
    $display("FIGURE weights_ls_turn_ratio_least %0.3f", ratio_least);
    $display("FIGURE weights_ls_turn_ratio_most %0.3f", ratio_most);
  endtask

  // Saturates one bank with gathers and loads and returns the gather grants per load/store grant there, once
  // both queues are full. A load puts one word in the bank. A heavy gather puts all eight elements in it and
  // keeps its gather queue full. A light gather puts one element in it and the others in banks of other tile
  // rows, and at most four are outstanding, so that loads retire without waiting long behind them in the ring.
  task automatic check_grant_ratio(input int bank, input logic [11:0] weights, input real expected,
                                   input bit heavy, output real ratio);
    logic [31:0] bits;
    int          others[$];
    int          other;
    int          swap;
    int          count;
    int          gathers;
    int          loads;

    for (int b = 0; b < 16; b++) begin
      if (b / 4 != bank / 4) begin
        others.push_back(b);
      end
    end
    count = heavy ? RATIO_HEAVY_GATHERS : RATIO_LIGHT_GATHERS;
    for (int g = 0; g < 3 * count + 20; g++) begin
      for (int i = 0; i < 8; i++) begin
        other = i + rng.below(others.size() - i);
        swap = others[i];
        others[i] = others[other];
        others[other] = swap;
      end
      for (int l = 0; l < 8; l++) begin
        bits = rng.next32();
        stim.lane_sample[l] = {9'(rng.below(16)), 4'((heavy || l == 0) ? bank : others[l]), bits[0]};
      end
      gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
    end
    for (int n = 0; n < 200; n++) begin
      ls_queue.push_back(stim.build_ls(1'b0, 11'(rng.below(16) * 4 + bank / 4), '0, 8'd0));
    end
    gather_limit = heavy ? 0 : 4;
    wait_cycles(RATIO_WARMUP);

    // count loads between two gather acceptances, so that whole gathers are counted
    gathers = sb.stat_gathers_accepted;
    for (int n = 0; n < 400 && sb.stat_gathers_accepted == gathers; n++) begin
      @(posedge clk);
    end
    gathers = sb.stat_gathers_accepted;
    loads   = stat_loads_accepted;
    for (int n = 0; n < 2000 && sb.stat_gathers_accepted < gathers + count; n++) begin
      @(posedge clk);
    end
    gathers = sb.stat_gathers_accepted - gathers;
    loads   = stat_loads_accepted - loads;
    if (gathers != count || gather_queue.size() == 0 || ls_queue.size() == 0) begin
      fail($sformatf("bank %0d: %0d of %0d gathers accepted in the grant ratio window, %0d gathers and %0d loads left to offer",
                     bank, gathers, count, gather_queue.size(), ls_queue.size()));
    end

    // requests not yet offered are dropped, so the bank drains quickly
    gather_queue.delete();
    ls_queue.delete();
    wait_idle(2000, "grant ratio");
    gather_limit = 0;
    ratio = (loads == 0) ? 100.0 : real'(heavy ? 8 * gathers : gathers) / real'(loads);
    if (ratio < expected * (1.0 - RATIO_MARGIN) || ratio > expected * (1.0 + RATIO_MARGIN)) begin
      fail($sformatf("bank %0d, weights 0x%03h: %0d gathers and %0d loads accepted, %0.3f gather grants per load/store grant, expected %0.3f",
                     bank, weights, gathers, loads, ratio, expected));
    end
  endtask

  // ==========================================================================
  // Test: hash commit
  // ==========================================================================
  task automatic test_hash_commit();
    logic [35:0] hash_b;
    logic [11:0] weights_b;
    logic [11:0] weights_c;
    logic [11:0] weights_d;
    logic [31:0] value;
    logic [31:0] counts_before[16];
    logic [31:0] counts_after[16];
    int          rows[$];
    int          picked[$];
    logic [3:0]  seen;
    logic [15:0] used;
    logic [3:0]  target;
    logic [3:0]  plain_bank;
    int          reference_latency;
    int          latency;
    logic [31:0] bits;
    int          hash_rows[11];

    for (int r = 0; r < 16; r++) begin
      rows.push_back(r);
      stim.pool_row(r);
      fill_row(r, r % 2 == 1);
      if (r < 4) begin
        for (int k = 0; k < 4; k++) begin
          stim.ls_pool.push_back(r * 4 + k);
        end
      end
    end
    stim.dma_row_first = 16;
    stim.dma_row_count = 8;
    for (int r = 16; r < 24; r++) begin
      stim.pool_row(r);
      fill_row(r, 1'b1);
    end
    wait_idle(2000, "hash commit fill");

    // latency of a conflict-free gather under hash 0, for reference
    sb.clear_marks();
    gather_queue.push_back(stim.spread_gather(16'hF0F0, rows, 8'd1));
    wait_idle(200, "reference gather");
    reference_latency = sb.mark_done[1] - sb.mark_accept[1];

    // a hash with eight rows of distinct offsets, so one gather can fall in one bank
    do begin
      hash_b = random_hash();
      picked.delete();
      used = '0;
      for (int r = 0; r < 32; r++) begin
        seen = bank_of_word(13'(r * 16), hash_b);
        if (!used[seen] && picked.size() < 8) begin
          used[seen] = 1'b1;
          picked.push_back(r);
        end
      end
    end while (picked.size() < 8);
    weights_b = random_weights();

    // unmapped addresses and counter writes change nothing
    apb_transfer(1'b1, 12'h010, 32'hFFFF_FFFF);
    if (!apb_slverr_last) fail("write to unmapped 0x010 without PSLVERR");
    apb_transfer(1'b1, REG_CONFLICTS + 12'd4, 32'hFFFF_FFFF);
    if (!apb_slverr_last) fail("write to CONFLICTS_1 without PSLVERR");
    apb_transfer(1'b0, 12'h020, '0);
    if (!apb_slverr_last || apb_rdata_last != 0) fail("read of unmapped 0x020 without PSLVERR and zero data");
    apb_transfer(1'b1, 12'h7FC, 32'hFFFF_FFFF);
    if (!apb_slverr_last) fail("write to unmapped 0x7FC without PSLVERR");

    // commit under traffic with responses held, so the hold has something to drain
    set_traffic(80, 60, 30, 30);
    set_readies(95, 90, 90);
    traffic_on = 1'b1;
    wait_cycles(250);
    set_readies(0, 90, 90);
    wait_cycles(40);
    stage_config(hash_b, weights_b);
    sb.unsettled = 1'b1;
    sb.invalidate();
    apb_write(REG_COMMIT, 32'd1);
    if (sb.exp_count == 0) begin
      fail("nothing in flight when the commit was captured");
    end
    commit_watch = 1'b1;
    apb_read(REG_COMMIT, value);
    if (value != 32'd1) begin
      fail($sformatf("COMMIT reads 0x%08h while a commit waits, expected 1", value));
    end
    wait_cycles(30);
    set_readies(100, 100, 100);
    for (int n = 0; n < 3000 && commit_watch; n++) begin
      @(posedge clk);
    end
    if (commit_watch) begin
      fail("readies never rose after the commit drained");
    end
    wait_commit_applied();
    stim.hash = hash_b;
    sb.unsettled = 1'b0;
    traffic_on = 1'b0;
    wait_idle(2000, "hash commit under traffic");
    expect_live(hash_b, '0, "after a hash-only commit");

    // the new mapping is used by every port: write by one, read by the others
    for (int r = 0; r < 32; r++) begin
      fill_row(r, r % 2 == 1);
    end
    wait_idle(2000, "fill under the new hash");
    for (int r = 0; r < 32; r++) begin
      for (int g = 0; g < 2; g++) begin
        for (int l = 0; l < 8; l++) begin
          stim.lane_sample[l] = {9'(r), 4'(g * 8 + l), l[0] ^ g[0]};
        end
        gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
      end
      if (r % 2 == 1) begin
        for (int k = 0; k < 4; k++) begin
          ls_queue.push_back(stim.build_ls(1'b0, 11'(r * 4 + k), '0, 8'd0));
        end
      end else begin
        read_burst(stim.build_burst(16'(r * 128), 8, 4, BURST_INCR, 8'd0));
      end
    end
    wait_idle(3000, "read back under the new hash");

    // conflict counts follow the new hash: eight words of one bank under it, of eight banks under hash 0
    target = 4'(rng.below(16));
    read_conflicts(counts_before);
    for (int l = 0; l < 8; l++) begin
      bits = rng.next32();
      stim.lane_sample[l] = {word_in_bank(9'(picked[l]), target, hash_b), bits[0]};
    end
    sb.clear_marks();
    gather_queue.push_back(stim.build_gather(1'b0, 8'd2));
    wait_idle(300, "gather in one bank");
    read_conflicts(counts_after);
    for (int b = 0; b < 16; b++) begin
      if (b == int'(target) && counts_after[b] - counts_before[b] != 3) begin
        fail($sformatf("CONFLICTS_%0d rose by %0d for eight elements in its bank, expected 3", b, counts_after[b] - counts_before[b]));
      end
      if (b != int'(target) && counts_after[b] != counts_before[b]) begin
        fail($sformatf("CONFLICTS_%0d changed for a gather with no element in its bank", b));
      end
    end

    // eight banks under the new hash, one bank under hash 0
    plain_bank = 4'(rng.below(16));
    for (int l = 0; l < 8; l++) begin
      bits = rng.next32();
      stim.lane_sample[l] = {9'(picked[l]), plain_bank, bits[0]};
    end
    sb.clear_marks();
    gather_queue.push_back(stim.build_gather(1'b0, 8'd3));
    wait_idle(300, "gather spread by the new hash");
    latency = sb.mark_done[3] - sb.mark_accept[3];
    if (latency != reference_latency) begin
      fail($sformatf("gather conflict-free under the new hash took %0d cycles, conflict-free takes %0d",
                     latency, reference_latency));
    end
    read_conflicts(counts_before);
    for (int b = 0; b < 16; b++) begin
      if (counts_before[b] != counts_after[b]) begin
        fail($sformatf("CONFLICTS_%0d changed for a gather conflict-free under the new hash", b));
      end
    end

    // a weights-only commit keeps the hash, also after an APB reset cleared the staging hash
    apb_write(REG_COMMIT, 32'd2);
    wait_commit_applied();
    expect_live(hash_b, weights_b, "after a weights-only commit");
    assert_apb_reset();
    repeat (3) @(posedge apb_pclk);
    release_apb_reset();
    expect_live(hash_b, weights_b, "after an APB reset");
    weights_c = random_weights();
    apb_write(REG_WEIGHTS, {20'd0, weights_c});
    apb_write(REG_COMMIT, 32'd2);
    wait_commit_applied();
    expect_live(hash_b, weights_c, "after a weights-only commit following an APB reset");

    // the staging hash was cleared by the APB reset
    commit_hash('0, 2'b01);
    expect_live('0, weights_c, "after a hash commit following an APB reset");

    // two commits back to back apply in order
    weights_d = random_weights();
    apb_write(REG_WEIGHTS, {20'd0, weights_d});
    apb_write(REG_COMMIT, 32'd2);
    apb_write(REG_WEIGHTS, {20'd0, weights_b});
    apb_write(REG_COMMIT, 32'd2);
    wait_commit_applied();
    expect_live('0, weights_b, "after two weights commits");

    // With every bit of H set, each row bit flips all four bank bits. Rows with a single bit set, and both
    // halves of every row, then meet each coefficient in every lane, in the load/store front and in the AXI slave.
    stage_config('1, weights_b);
    commit_hash('1, 2'b01);
    expect_live('1, weights_b, "after a commit of a full hash");
    hash_rows = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};
    foreach (hash_rows[i]) begin
      fill_row(hash_rows[i], i % 2 == 1);
    end
    wait_idle(2000, "fill under the full hash");
    foreach (hash_rows[i]) begin
      for (int g = 0; g < 2; g++) begin
        for (int l = 0; l < 8; l++) begin
          bits = rng.next32();
          stim.lane_sample[l] = {9'(hash_rows[i]), 4'(g * 8 + l), bits[0]};
        end
        gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
      end
      if (i % 2 == 1) begin
        for (int k = 0; k < 4; k++) begin
          ls_queue.push_back(stim.build_ls(1'b0, 11'(hash_rows[i] * 4 + k), '0, 8'd0));
        end
      end else begin
        read_burst(stim.build_burst(16'(hash_rows[i] * 128), 8, 4, BURST_INCR, 8'd0));
      end
    end
    wait_idle(2000, "read back under the full hash");
  endtask

  // ==========================================================================
  // Test: AXI bursts and errors
  // ==========================================================================
  task automatic axi_error_write(input logic [15:0] addr, input int beats, input int size, input logic [1:0] burst);
    axi_address_t a;
    a = stim.build_burst(addr, beats, size, burst, 8'd0);
    for (int i = 0; i < beats; i++) begin
      stim.wbeat_data[i] = rng.next128();
      stim.wbeat_strb[i] = 16'hFFFF;
    end
    enqueue_write(a);
  endtask

  task automatic test_axi();
    axi_address_t a;
    int           lengths[12];
    int           addr;
    logic [3:0]   id;

    // fill 0x8000..0x87FF with INCR bursts of several lengths, AWs back to back
    lengths = '{1, 2, 7, 16, 16, 3, 5, 16, 16, 16, 16, 14};
    addr = 32'h8000;
    foreach (lengths[i]) begin
      write_burst(stim.build_burst(16'(addr), lengths[i], 4, BURST_INCR, 8'd0));
      addr = addr + lengths[i] * 16;
    end
    write_burst(stim.build_burst(16'hFF40, 16, 4, BURST_WRAP, 8'd0));
    write_burst(stim.build_burst(16'h0000, 32, 3, BURST_INCR, 8'd0));
    wait_idle(2000, "AXI fill");

    // reads of every shape, ARs back to back
    for (int len = 1; len <= 16; len++) begin
      read_burst(stim.build_burst(16'(16'h8000 + len * 64), len, 4, BURST_INCR, 8'd0));
    end
    read_burst(stim.build_burst(16'h8108, 5, 3, BURST_INCR, 8'd0));
    read_burst(stim.build_burst(16'h8018, 4, 3, BURST_INCR, 8'd0));
    foreach (lengths[i]) begin
      if (i < 4) begin
        read_burst(stim.build_burst(16'h8230 + 16'(i * 16), 2 << i, 4, BURST_WRAP, 8'd0));
        read_burst(stim.build_burst(16'h8338 + 16'(i * 8), 2 << i, 3, BURST_WRAP, 8'd0));
      end
    end
    read_burst(stim.build_burst(16'hFF00, 16, 4, BURST_INCR, 8'd0));
    read_burst(stim.build_burst(16'h0008, 31, 3, BURST_INCR, 8'd0));
    wait_idle(2000, "AXI reads");

    // WRAP and size-8 writes, then per-word strobes
    write_burst(stim.build_burst(16'h8030, 4, 4, BURST_WRAP, 8'd0));
    write_burst(stim.build_burst(16'h8108, 8, 3, BURST_WRAP, 8'd0));
    write_burst(stim.build_burst(16'h8208, 5, 3, BURST_INCR, 8'd0));
    write_burst(stim.build_burst(16'h8470, 16, 4, BURST_WRAP, 8'd0));
    a = stim.build_burst(16'h8300, 4, 4, BURST_INCR, 8'd0);
    stim.prepare_beats(a);
    stim.wbeat_strb[0] = 16'hFFFF;
    stim.wbeat_strb[1] = 16'h00FF;
    stim.wbeat_strb[2] = 16'hFF00;
    stim.wbeat_strb[3] = 16'h0000;
    enqueue_write(a);
    wait_idle(1000, "WRAP and strobe writes");
    read_burst(stim.build_burst(16'h8000, 64, 4, BURST_INCR, 8'd0));
    read_burst(stim.build_burst(16'h8400, 16, 4, BURST_INCR, 8'd0));
    wait_idle(1000, "read back");

    // a mixed strobe in mid-burst: that beat is not written, the others are
    a = stim.build_burst(16'h8500, 8, 4, BURST_INCR, 8'd0);
    stim.prepare_beats(a);
    stim.wbeat_strb[3] = 16'h0FF0;
    enqueue_write(a);
    a = stim.build_burst(16'h8588, 5, 3, BURST_INCR, 8'd0);
    stim.prepare_beats(a);
    stim.wbeat_strb[2] = stim.wbeat_strb[2] & 16'h3C3C;
    enqueue_write(a);
    a = stim.build_burst(16'h8600, 4, 4, BURST_INCR, 8'd0);
    stim.prepare_beats(a);
    stim.wbeat_strb[1] = 16'hF0FF;
    enqueue_write(a);
    wait_idle(1000, "strobe errors");
    read_burst(stim.build_burst(16'h8500, 16, 4, BURST_INCR, 8'd0));
    read_burst(stim.build_burst(16'h8600, 4, 4, BURST_INCR, 8'd0));
    wait_idle(1000, "read after strobe errors");

    // address-time errors write nothing and read nothing
    axi_error_write(16'h8640, 4, 4, BURST_FIXED);
    axi_error_write(16'h8680, 4, 2, BURST_INCR);
    axi_error_write(16'h86C0, 1, 5, BURST_INCR);
    axi_error_write(16'h8700, 2, 4, 2'd3);
    axi_error_write(16'h8740, 3, 0, BURST_INCR);
    read_burst(stim.build_burst(16'h8640, 3, 4, BURST_FIXED, 8'd0));
    read_burst(stim.build_burst(16'h8680, 2, 2, BURST_INCR, 8'd0));
    read_burst(stim.build_burst(16'h8700, 4, 4, 2'd3, 8'd0));
    read_burst(stim.build_burst(16'h86C0, 1, 5, BURST_INCR, 8'd0));
    wait_idle(1000, "address errors");
    read_burst(stim.build_burst(16'h8640, 16, 4, BURST_INCR, 8'd0));
    wait_idle(1000, "read after address errors");

    // a 4 KB write and read while another read runs, IDs in order
    write_burst(stim.build_burst(16'h9000, 256, 4, BURST_INCR, 8'd0));
    read_burst(stim.build_burst(16'h8000, 64, 4, BURST_INCR, 8'd0));
    for (int n = 0; n < 6; n++) begin
      read_burst(stim.build_burst(16'(16'h8000 + n * 256), 1 + n, 4, BURST_INCR, 8'd0));
    end
    wait_idle(3000, "4 KB write");
    read_burst(stim.build_burst(16'h9000, 256, 4, BURST_INCR, 8'd0));
    wait_idle(3000, "4 KB read");

    // the vector ports see what AXI wrote
    for (int w = 32'h8000 / 8; w < 32'h8800 / 8; w += 8) begin
      for (int l = 0; l < 8; l++) begin
        stim.lane_sample[l] = {13'(w + l), l[1]};
      end
      gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
    end
    for (int line = 32'h9000 / 32; line < 32'h9000 / 32 + 32; line++) begin
      ls_queue.push_back(stim.build_ls(1'b0, 11'(line), '0, 8'd0));
    end
    wait_idle(2000, "vector reads of AXI data");

    // bursts with many IDs back to back on both channels
    for (int n = 0; n < 8; n++) begin
      id = 4'(n * 3);
      a = stim.build_burst(16'(16'hA000 + n * 64), 4, 4, BURST_INCR, 8'd0);
      a.id = id;
      write_burst(a);
      a = stim.build_burst(16'(16'h8000 + n * 64), 4, 4, BURST_WRAP, 8'd0);
      a.id = ~id;
      read_burst(a);
    end
    wait_idle(2000, "ID order");
  endtask

  // ==========================================================================
  // Test: APB accesses met by a core reset
  // ==========================================================================
  localparam int  SWEEP_ACCESSES = 80;
  localparam real SWEEP_STEP_NS  = 0.7;
  localparam int  SWEEP_REPORTS  = 12;
  localparam int  LATE_COMMITS   = 6;

  realtime     sweep_setup_time;
  realtime     sweep_done_time;
  logic [31:0] sweep_rdata;
  bit          sweep_slverr;
  bit          sweep_done;
  bit          sweep_reset_done;

  // One read or COMMIT write. A core reset falls offset_ns after its setup edge and lasts reset_cycles.
  task automatic swept_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input real offset_ns, input int reset_cycles);
    int waits;
    sweep_done       = 1'b0;
    sweep_reset_done = 1'b0;
    sweep_slverr     = 1'b0;
    sweep_rdata      = '0;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : rng.next32();
    @(posedge apb_pclk);
    sweep_setup_time = $realtime;
    fork
      begin
        #(offset_ns);
        keep_clear_of_edges();
        rst_n = 1'b0;
        #(real'(reset_cycles) * period_ns);
        keep_clear_of_edges();
        rst_n = 1'b1;
        sweep_reset_done = 1'b1;
      end
    join_none
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    while (!sweep_done && waits < 400) begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        sweep_done      = 1'b1;
        sweep_rdata     = apb_prdata;
        sweep_slverr    = apb_pslverr;
        sweep_done_time = $realtime;
      end else begin
        waits++;
      end
    end
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(rng.next32());
    apb_pwdata  = rng.next32();
  endtask

  // clears the live hash and weights
  task automatic short_core_reset();
    @(posedge clk);
    #(reset_edge_ns);
    rst_n = 1'b0;
    wait_cycles(3);
    release_core_reset();
    wait_ready_after_reset(12);
  endtask

  // A response waiting at the port may not hold a commit, so four gathers are held: those behind the first
  // are still in the ring, and a commit waits for them.
  task automatic hold_commit_behind_responses(input int rows[$]);
    int n;
    set_readies(0, 100, 100);
    for (int g = 0; g < 4; g++) begin
      gather_queue.push_back(stim.bank_gather(rng.below(16), rows, 8'd0));
    end
    n = 0;
    while (sb.exp_count < 4 && n < 100) begin
      @(posedge clk);
      n++;
    end
    if (sb.exp_count < 4) begin
      fail($sformatf("%0d of the 4 gathers that hold a commit were accepted", sb.exp_count));
    end
  endtask

  // A read or COMMIT write met by a core reset waits until the core domain is out of reset and is then
  // served with the values after reset. One completed before the reset fell keeps the value from before,
  // and a commit that it wrote and that was not yet applied is discarded. The sweep moves the reset over the
  // whole access in steps of SWEEP_STEP_NS, which are locked to neither clock.
  task automatic test_apb_core_reset();
    logic [35:0] hash_a;
    logic [11:0] weights_a;
    logic [35:0] live_hash;
    logic [11:0] live_weights;
    logic [35:0] expected_hash;
    logic [11:0] expected_weights;
    logic [31:0] value_before;
    logic [31:0] expected;
    logic [11:0] addr;
    int          rows[$];
    int          kind;
    int          bank;
    int          reset_cycles;
    int          completions;
    real         offset_ns;
    bit          held;
    bit          live_set;
    bit          fell_first;
    bit          in_reset;
    bit          wrong;
    int          reads;
    int          commits;
    int          met;
    int          during_reset;
    int          wrong_values;
    int          wrong_reads;
    int          applied;
    int          discarded;
    int          reports;
    logic [31:0] value;
    string       access_name;
    string       when;
    string       error;

    watchdog_cycles = 100000;
    for (int row = 0; row < 16; row++) begin
      rows.push_back(row);
    end
    do begin
      hash_a = random_hash();
    end while (hash_a[26:0] == '0);
    weights_a = random_weights();
    stage_config(hash_a, weights_a);

    reads        = 0;
    commits      = 0;
    met          = 0;
    during_reset = 0;
    wrong_values = 0;
    wrong_reads  = 0;
    applied      = 0;
    discarded    = 0;
    reports      = 0;
    live_set     = 1'b0;
    apb_sweep_on = 1'b1;
    for (int k = 0; k < SWEEP_ACCESSES; k++) begin
      kind         = k % 3;
      offset_ns    = 0.13 + SWEEP_STEP_NS * real'(k);
      reset_cycles = 2 + rng.below(20);
      held         = kind == 2 && (k / 3) % 2 == 1;

      // reads: a live non-zero hash and CONFLICTS_b at 3 from one gather in bank b
      if (kind < 2) begin
        commit_hash(hash_a, 2'b11);
        bank = rng.below(16);
        gather_queue.push_back(stim.bank_gather(bank, rows, 8'd0));
        wait_idle(300, "one-bank gather ahead of a swept read");
        addr         = (kind == 0) ? REG_CONFLICTS + 12'(4 * bank) : REG_HASH0;
        value_before = (kind == 0) ? 32'd3 : {5'd0, hash_a[26:0]};
        reads++;
      end

      // COMMIT writes from live values 0, half of them held by a response that is not taken
      if (kind == 2) begin
        if (live_set) begin
          short_core_reset();
          live_set = 1'b0;
        end
        if (held) begin
          hold_commit_behind_responses(rows);
        end
        sb.unsettled = 1'b1;
        sb.invalidate();
        addr = REG_COMMIT;
        commits++;
      end

      completions = apb_reset_completions;
      swept_access(kind == 2, addr, 32'd3, offset_ns, reset_cycles);
      while (!sweep_reset_done) begin
        @(posedge clk);
      end
      while (core_held) begin
        @(posedge clk);
      end
      set_readies(100, 100, 100);
      if (!sweep_done) begin
        $display("FIGURE apb_core_reset_accesses %0d", k + 1);
        fail($sformatf("%s of 0x%03h with a core reset %0.2f ns after its setup edge got no apb_pready in 400 cycles",
                       kind == 2 ? "COMMIT write" : "read", addr, core_fall_time - sweep_setup_time));
      end
      wait_ready_after_reset(12);

      fell_first = core_fall_time < sweep_done_time;
      in_reset   = apb_reset_completions != completions;
      if (fell_first) begin
        met++;
      end
      if (in_reset) begin
        during_reset++;
      end

      // a read returns the value from before the reset only if it completed before the reset fell
      if (kind < 2) begin
        expected = fell_first ? 32'd0 : value_before;
        wrong = sweep_slverr || sweep_rdata != expected;
        live_hash        = '0;
        live_weights     = '0;
        expected_hash    = '0;
        expected_weights = '0;
        sb.unsettled     = 1'b0;
      end else begin
        wait_commit_applied();
        read_live(live_hash, live_weights);
        expected_hash    = fell_first ? hash_a : '0;
        expected_weights = fell_first ? weights_a : '0;
        wrong = sweep_slverr || live_hash != expected_hash || live_weights != expected_weights;
        if (live_hash == hash_a && live_weights == weights_a) begin
          applied++;
        end else if (live_hash == '0 && live_weights == '0) begin
          discarded++;
        end
        stim.hash    = live_hash;
        sb.unsettled = 1'b0;
        live_set     = live_hash != '0 || live_weights != '0;
      end
      if (wrong) begin
        wrong_values++;
        if (kind < 2) begin
          wrong_reads++;
        end
      end
      if ((wrong || in_reset) && reports < SWEEP_REPORTS) begin
        reports++;
        when  = in_reset ? "in reset" : (fell_first ? "after release" : "before the reset");
        error = sweep_slverr ? " with PSLVERR" : "";
        if (kind < 2) begin
          $display("apb_core_reset access %0d: read of 0x%03h, reset at +%0.2f ns for %0d cycles, completed at +%0.2f ns %s, returned 0x%08h%s, expected 0x%08h",
                   k, addr, core_fall_time - sweep_setup_time, reset_cycles, sweep_done_time - sweep_setup_time,
                   when, sweep_rdata, error, expected);
        end else begin
          access_name = held ? "COMMIT write held by a response" : "COMMIT write";
          $display("apb_core_reset access %0d: %s, reset at +%0.2f ns for %0d cycles, completed at +%0.2f ns %s%s, live hash 0x%09h weights 0x%03h after, expected 0x%09h and 0x%03h",
                   k, access_name, core_fall_time - sweep_setup_time, reset_cycles,
                   sweep_done_time - sweep_setup_time, when, error, live_hash, live_weights,
                   expected_hash, expected_weights);
        end
      end
    end

    // COMMIT writes that completed and wait in the core behind a held response, then a core reset
    for (int k = 0; k < LATE_COMMITS; k++) begin
      if (live_set) begin
        short_core_reset();
      end
      hold_commit_behind_responses(rows);
      sb.unsettled = 1'b1;
      sb.invalidate();
      apb_write(REG_COMMIT, 32'd3);
      sweep_done_time = apb_done_time;
      apb_read(REG_COMMIT, value);
      if (sb.exp_count == 0 || value != 32'd1) begin
        fail($sformatf("a commit behind a held response reads COMMIT 0x%08h with %0d responses outstanding",
                       value, sb.exp_count));
      end
      reset_cycles = 2 + rng.below(20);
      #(real'(rng.below(20000)) / 1000.0);
      keep_clear_of_edges();
      rst_n = 1'b0;
      #(real'(reset_cycles) * period_ns);
      keep_clear_of_edges();
      rst_n = 1'b1;
      while (core_held) begin
        @(posedge clk);
      end
      set_readies(100, 100, 100);
      wait_ready_after_reset(12);
      wait_commit_applied();
      read_live(live_hash, live_weights);
      commits++;
      if (live_hash == '0 && live_weights == '0) begin
        discarded++;
      end else begin
        wrong_values++;
        if (reports < SWEEP_REPORTS) begin
          reports++;
          $display("apb_core_reset late commit %0d: completed %0.2f ns before the reset, live hash 0x%09h weights 0x%03h after, expected 0",
                   k, core_fall_time - sweep_done_time, live_hash, live_weights);
        end
      end
      stim.hash    = live_hash;
      sb.unsettled = 1'b0;
      live_set     = live_hash != '0 || live_weights != '0;
    end
    apb_sweep_on = 1'b0;

    $display("FIGURE apb_core_reset_accesses %0d", SWEEP_ACCESSES + LATE_COMMITS);
    $display("FIGURE apb_core_reset_reads %0d", reads);
    $display("FIGURE apb_core_reset_commits %0d", commits);
    $display("FIGURE apb_core_reset_met_before_completion %0d", met);
    $display("FIGURE apb_core_reset_completed_in_reset %0d", during_reset);
    $display("FIGURE apb_core_reset_wrong_values %0d", wrong_values);
    $display("FIGURE apb_core_reset_wrong_reads %0d", wrong_reads);
    $display("FIGURE apb_core_reset_commits_applied %0d", applied);
    $display("FIGURE apb_core_reset_commits_discarded %0d", discarded);
    if (during_reset != 0 || wrong_values != 0) begin
      fail($sformatf("of %0d reads and COMMIT writes met by a core reset, %0d completed while the core domain was in reset and %0d ended with a wrong value",
                     SWEEP_ACCESSES + LATE_COMMITS, during_reset, wrong_values));
    end
  endtask

  // ==========================================================================
  // Test: two-cycle core resets in traffic
  // ==========================================================================
  localparam int TILE_RESETS = 30;

  // rst_n low over exactly two rising edges of clk, at a random phase, with requests offered at the release
  task automatic two_edge_core_reset();
    realtime period;
    realtime phase;
    realtime longest;
    realtime length;
    realtime rise_time;
    @(posedge clk);
    period = clk_rise_period;
    phase  = period * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0);
    #(phase);
    rst_n = 1'b0;
    longest = 3.0 * period - phase - 0.05 * period;
    if (longest > 2.5 * period) begin
      longest = 2.5 * period;
    end
    length    = 2.0 * period + (longest - 2.0 * period) * real'(rng.below(1000)) / 1000.0;
    rise_time = $realtime + length;

    // the first edge in reset drops the AXI channels, so new bursts follow it
    @(posedge clk);
    #(drive_ns * 2.0);
    if (gather_queue.size() == 0) begin
      gather_queue.push_back(stim.random_gather());
    end
    if (ls_queue.size() == 0) begin
      ls_queue.push_back(stim.random_ls());
    end
    if (aw_queue.size() == 0) begin
      enqueue_write(stim.random_write_burst());
    end
    if (ar_queue.size() == 0) begin
      read_burst(stim.random_read_burst());
    end
    #(rise_time - $realtime);
    rst_n = 1'b1;
    if (core_reset_edges != 2) begin
      fail($sformatf("bench reset spanned %0d rising edges of clk, not 2", core_reset_edges));
    end
    rewrite_cut_rows();
  endtask

  // Rows whose words a reset left undefined are written again by stores, because the bench drops its AXI
  // queues at a reset and a rewrite queued there could be lost to the next one.
  task automatic rewrite_cut_rows();
    bit rows[64];
    int row;
    foreach (rows[r]) begin
      rows[r] = 1'b0;
    end
    while (sb.cut_words.size() > 0) begin
      row = sb.cut_words.pop_front() / 16;
      if (row < 64) begin
        rows[row] = 1'b1;
      end
    end
    foreach (rows[r]) begin
      if (rows[r]) begin
        fill_row(r, 1'b0);
      end
    end
  endtask

  function automatic int undefined_words(input int first, input int count);
    int n;
    n = 0;
    for (int w = first; w < first + count; w++) begin
      if (sb.poss_count[w] == 0) begin
        n++;
      end
    end
    return n;
  endfunction

  // Random bursts, gathers, loads and stores to words 0..1023 under hash 0, cut by two-cycle core resets.
  // After each reset every response must carry the memory's data, except for words that a request cut by
  // the reset was writing, which stay unchecked until written again.
  task automatic test_tile_reset();
    int mode;
    int checked_before;
    int responses;

    if (!$value$plusargs("test_mode=%d", mode)) begin
      mode = 1;
    end
    watchdog_cycles = 60000;
    for (int row = 0; row < 64; row++) begin
      stim.pool_row(row);
      fill_row(row, row % 2 == 1);
      for (int k = 0; k < 4; k++) begin
        stim.ls_pool.push_back(row * 4 + k);
      end
    end
    stim.dma_row_first = 0;
    stim.dma_row_count = 64;
    wait_idle(4000, "fill of words 0 to 1023");

    test_mode   = 1'(mode);
    scan_enable = 1'b0;
    sb.cut_writes_undefined = 1'b1;
    checked_before = sb.stat_checked;
    gather_idle_pct = 10;
    ls_idle_pct     = 10;
    set_traffic(70, 50, 100, 100);
    set_readies(100, 100, 100);
    traffic_on = 1'b1;
    wait_cycles(60);
    for (int r = 0; r < TILE_RESETS; r++) begin
      wait_cycles(30 + rng.below(120));
      two_edge_core_reset();
    end
    wait_cycles(100);
    traffic_on = 1'b0;
    wait_idle(3000, "traffic after the last reset");
    $display("FIGURE tile_reset_undefined_words %0d", undefined_words(0, 1024));

    // every word read back by AXI and by gathers
    for (int n = 0; n < 32; n++) begin
      read_burst(stim.build_burst(16'(n * 256), 16, 4, BURST_INCR, 8'd0));
    end
    for (int g = 0; g < 128; g++) begin
      for (int l = 0; l < 8; l++) begin
        stim.lane_sample[l] = {13'(g * 8 + l), 1'(rng.below(2))};
      end
      gather_queue.push_back(stim.build_gather(1'b0, 8'd0));
    end
    wait_idle(3000, "read back of words 0 to 1023");
    responses = sb.stat_checked - checked_before;
    $display("FIGURE tile_reset_test_mode %0d", mode);
    $display("FIGURE tile_reset_resets %0d", TILE_RESETS);
    $display("FIGURE tile_reset_checked_after_resets %0d", responses);
    $display("FIGURE tile_reset_words_cut %0d", sb.stat_cut_words);
    $display("FIGURE unchecked_elements %0d", sb.stat_unchecked);
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    // The design's own assertions wait for the reset too. A tile registers
    // its reset once, so in a netlist that starts in a random state its
    // assertions would otherwise judge random counters at the first edge.
    $assertoff(0, dut);
    init_bench();

    // Both resets fall before the first clock edge, so that the synchronizers'
    // asynchronous clear acts on a netlist that starts in a random state.
    #0.05;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_ns      = period_ns * 0.15;
    reset_edge_ns = period_ns * 0.3;
    apb_offset_ns = 0.37 + 0.29 * real'(seed % 7);
    rng  = new(seed);
    sb   = new();
    stim = new(rng);
    fork
      run_core_clock();
      run_apb_clock();
      traffic_loop();
    join_none

    power_on_reset();
    case (test_name)
      "workload":             test_workload();
      "latency":              test_latency();
      "peak":                 test_peak();
      "random":               test_random();
      "core_reset":           test_core_reset();
      "apb_reset":            test_apb_reset();
      "backpressure":         test_backpressure();
      "weights":              test_weights();
      "hash_commit":          test_hash_commit();
      "axi":                  test_axi();
      "apb_core_reset":       test_apb_core_reset();
      "tile_reset_test_mode": test_tile_reset();
      default:                fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_pass();
  end

endmodule
