// ----------------------------------------------------------------------------
// tcm_bench_pkg.sv : testbench types, reference model and stimulus
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
package tcm_bench_pkg;

  // ==========================================================================
  // Request types
  // ==========================================================================

  // sources of memory traffic
  localparam int SOURCE_GATHER = 0;
  localparam int SOURCE_LS     = 1;
  localparam int SOURCE_DMA    = 2;

  // response kinds
  localparam int KIND_GATHER = 0;
  localparam int KIND_LOAD   = 1;
  localparam int KIND_STORE  = 2;

  // AXI burst types and responses
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // APB registers
  localparam logic [11:0] REG_HASH0     = 12'h000;
  localparam logic [11:0] REG_HASH1     = 12'h004;
  localparam logic [11:0] REG_WEIGHTS   = 12'h008;
  localparam logic [11:0] REG_COMMIT    = 12'h00C;
  localparam logic [11:0] REG_CONFLICTS = 12'h040;

  // A mark of 0 means the request is not followed by a test.
  typedef struct packed {
    logic [13:0]  base;
    logic [127:0] index;
    logic [4:0]   tag;
    logic [7:0]   mark;
  } gather_request_t;

  typedef struct packed {
    logic         write;
    logic [10:0]  addr;
    logic [255:0] wdata;
    logic [4:0]   tag;
    logic [7:0]   mark;
  } ls_request_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [15:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [7:0]  mark;
  } axi_address_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } axi_write_beat_t;

  // ==========================================================================
  // Reference functions
  // ==========================================================================

  // xorshift32 step
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // bank of a 64-bit word under hash matrix H (row i in bits [9i+8:9i])
  function automatic logic [3:0] bank_of_word(input logic [12:0] word, input logic [35:0] hash);
    logic [8:0] row;
    logic [3:0] bank;
    row = word[12:4];
    for (int i = 0; i < 4; i++) begin
      bank[i] = word[i] ^ (^(hash[9*i +: 9] & row));
    end
    return bank;
  endfunction

  // word of a row that lands in a given bank
  function automatic logic [12:0] word_in_bank(input logic [8:0] row, input logic [3:0] bank,
                                               input logic [35:0] hash);
    logic [3:0] low;
    for (int i = 0; i < 4; i++) begin
      low[i] = bank[i] ^ (^(hash[9*i +: 9] & row));
    end
    return {row, low};
  endfunction

  // CTC interleaver of IEEE Std 802.16, OFDMA PHY, CTC interleaver subclause
  // (8.4.9.2.3.2 in the 2017 revision), step 2, for N = 2400 couples and
  // P0, P1, P2, P3 = 53, 66, 24, 2.
  function automatic int ctc_address(input int j);
    int n;
    int p;
    n = 2400;
    case (j % 4)
      0:       p = 0;
      1:       p = n / 2 + 66;
      2:       p = 24;
      default: p = n / 2 + 2;
    endcase
    return (53 * j + 1 + p) % n;
  endfunction

  // Position in the decoder's read order: windows of L = 24 couples, each read
  // from its last couple down to its first, as the sliding-window decoder of
  // "Design of a Double Binary Turbo Decoder with Low Cost" (section 3.3) reads them.
  function automatic int turbo_sample(input int position);
    int window;
    int offset;
    window = position / 24;
    offset = position % 24;
    return ctc_address(24 * window + 23 - offset);
  endfunction

  // byte address of one beat of an AXI burst
  function automatic logic [15:0] beat_address(input axi_address_t a, input int beat);
    int bytes;
    int boundary;
    int wrap_base;
    int start;
    bytes = 1 << a.size;
    start = int'(a.addr);
    if (a.burst == BURST_FIXED) begin
      return a.addr;
    end
    if (a.burst == BURST_WRAP) begin
      boundary  = bytes * (int'(a.len) + 1);
      wrap_base = start - (start % boundary);
      return 16'(wrap_base + ((start - wrap_base + beat * bytes) % boundary));
    end
    if (beat == 0) begin
      return a.addr;
    end
    return 16'((start - (start % bytes)) + beat * bytes);
  endfunction

  // Errors known at the address: a size other than 8 or 16 bytes, FIXED or reserved burst.
  function automatic bit burst_is_illegal(input axi_address_t a);
    return !(a.size == 3'd3 || a.size == 3'd4) || !(a.burst == BURST_INCR || a.burst == BURST_WRAP);
  endfunction

  // each 64-bit word's strobes must be all ones or all zeros
  function automatic bit strobe_is_illegal(input logic [15:0] strb);
    return !(strb[7:0] == 8'h00 || strb[7:0] == 8'hFF) || !(strb[15:8] == 8'h00 || strb[15:8] == 8'hFF);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  class bench_random;
    logic [31:0] state;

    function new(input int seed);
      state = next_random(32'h2545_F491 ^ (seed * 32'h9E37_79B9));
    endfunction

    function logic [31:0] next32();
      state = next_random(state);
      return state;
    endfunction

    function int below(input int n);
      logic [31:0] r;
      r = next32();
      if (n <= 0) begin
        return 0;
      end
      return int'(r % n);
    endfunction

    function bit chance(input int pct);
      return below(100) < pct;
    endfunction

    function logic [63:0] next64();
      logic [31:0] high;
      logic [31:0] low;
      high = next32();
      low  = next32();
      return {high, low};
    endfunction

    function logic [127:0] next128();
      logic [63:0] high;
      logic [63:0] low;
      high = next64();
      low  = next64();
      return {high, low};
    endfunction

    function logic [255:0] next256();
      logic [127:0] high;
      logic [127:0] low;
      high = next128();
      low  = next128();
      return {high, low};
    endfunction
  endclass

  // ==========================================================================
  // Reference model and scoreboard
  // ==========================================================================

  // Each word keeps the values it may hold once no write to it is in flight. A read gets as candidates those
  // values and every write in flight to its word, and later writes are added while it is outstanding. A load
  // sees the latest store of its own port instead, because one source is served in order at each bank.
  class bench_scoreboard;
    localparam int RING   = 64;
    localparam int CANDS  = 8;
    localparam int RBEATS = 1024;
    localparam int WRITES = 2048;
    localparam int WORDS  = 8192;
    localparam int MARKS  = 256;
    localparam int POSS   = 4;

    // expected vector responses, oldest at exp_head
    int          exp_head;
    int          exp_count;
    int          exp_kind   [RING];
    logic [4:0]  exp_tag    [RING];
    int          exp_seq    [RING];
    int          exp_mark   [RING];
    bit          exp_check  [RING][8];
    logic [12:0] exp_word   [RING][8];
    bit          exp_half   [RING][8];
    int          exp_ncand  [RING][8];
    logic [63:0] exp_cand   [RING][8][CANDS];

    // expected R beats
    int          rb_head;
    int          rb_count;
    logic [3:0]  rb_id    [RBEATS];
    bit          rb_last  [RBEATS];
    bit          rb_error [RBEATS];
    int          rb_mark  [RBEATS];
    bit          rb_check [RBEATS][2];
    logic [12:0] rb_word  [RBEATS][2];
    int          rb_ncand [RBEATS][2];
    logic [63:0] rb_cand  [RBEATS][2][CANDS];

    // write bursts by sequence number
    axi_address_t burst_address   [256];
    logic [1:0]   burst_resp      [256];
    int           burst_beats_done[256];
    int           b_expect_seq[$];
    int           owner_next;

    // memory
    logic [63:0] poss_value [WORDS][POSS];
    int          poss_source[WORDS][POSS];
    int          poss_done  [WORDS][POSS];
    int          poss_count [WORDS];
    bit          unsettled;
    bit          cut_writes_undefined;
    int          cut_words[$];

    // writes accepted and not yet acknowledged at the port
    bit          fw_valid [WRITES];
    logic [12:0] fw_word  [WRITES];
    logic [63:0] fw_value [WRITES];
    int          fw_source[WRITES];
    int          fw_owner [WRITES];
    int          fw_accept[WRITES];
    int          fw_in_word[WORDS];

    // marks of followed requests
    int           mark_accept  [MARKS];
    int           mark_done    [MARKS];
    int           mark_previous[MARKS];
    int           mark_ahead   [MARKS];
    int           mark_wlast   [MARKS];
    logic [255:0] mark_data    [MARKS];

    // statistics
    int stat_checked;
    int stat_unchecked;
    int stat_overflow;
    int stat_cut_words;
    int stat_responses;
    int stat_b;
    int stat_r_beats;
    int stat_first_gather_accept;
    int stat_last_gather_accept;
    int stat_gathers_accepted;
    int stat_first_resp;
    int stat_last_resp;
    int previous_resp_cycle;
    int max_in_flight;

    function new();
      exp_head   = 0;
      exp_count  = 0;
      rb_head    = 0;
      rb_count   = 0;
      owner_next = 1;
      unsettled  = 1'b0;
      cut_writes_undefined = 1'b0;
      invalidate();
      clear_marks();
      clear_stats();
      stat_checked   = 0;
      stat_unchecked = 0;
      stat_overflow  = 0;
      stat_cut_words = 0;
      max_in_flight  = 0;
    endfunction

    function void clear_marks();
      for (int m = 0; m < MARKS; m++) begin
        mark_accept[m]   = -1;
        mark_done[m]     = -1;
        mark_previous[m] = -1;
        mark_ahead[m]    = -1;
        mark_wlast[m]    = -1;
        mark_data[m]     = '0;
      end
    endfunction

    function void clear_stats();
      stat_responses           = 0;
      stat_b                   = 0;
      stat_r_beats             = 0;
      stat_first_gather_accept = -1;
      stat_last_gather_accept  = -1;
      stat_gathers_accepted    = 0;
      stat_first_resp          = -1;
      stat_last_resp           = -1;
      previous_resp_cycle      = -1;
    endfunction

    function bit idle();
      return exp_count == 0 && rb_count == 0 && b_expect_seq.size() == 0;
    endfunction

    function int next_owner();
      owner_next++;
      return owner_next - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Memory values
    // ------------------------------------------------------------------------

    // forget every value, as after a hash change
    function void invalidate();
      for (int w = 0; w < WORDS; w++) begin
        poss_count[w] = 0;
        fw_in_word[w] = 0;
      end
      for (int i = 0; i < WRITES; i++) begin
        fw_valid[i] = 1'b0;
      end
    endfunction

    function void add_possible(input logic [12:0] w, input logic [63:0] value, input int source, input int done);
      for (int k = 0; k < poss_count[w]; k++) begin
        if (poss_value[w][k] == value) begin
          return;
        end
      end
      if (poss_count[w] < POSS) begin
        poss_value[w][poss_count[w]]  = value;
        poss_source[w][poss_count[w]] = source;
        poss_done[w][poss_count[w]]   = done;
        poss_count[w]++;
      end else begin
        poss_count[w] = 0;
        stat_overflow++;
      end
    endfunction

    // A core reset drops every request. Memory is kept only under hash 0, where a write cut short may or may
    // not have landed. With cut_writes_undefined set, a word that such a write addressed is not checked again
    // until it is written anew.
    function void flush_after_reset(input bit keep_memory, input int cycle);
      exp_head  = 0;
      exp_count = 0;
      rb_head   = 0;
      rb_count  = 0;
      b_expect_seq.delete();
      if (keep_memory && !unsettled) begin
        for (int i = 0; i < WRITES; i++) begin
          if (fw_valid[i]) begin
            if (cut_writes_undefined) begin
              poss_count[fw_word[i]] = 0;
              cut_words.push_back(int'(fw_word[i]));
              stat_cut_words++;
            end else if (poss_count[fw_word[i]] > 0) begin
              add_possible(fw_word[i], fw_value[i], fw_source[i], cycle);
            end
            fw_valid[i] = 1'b0;
          end
        end
        for (int w = 0; w < WORDS; w++) begin
          fw_in_word[w] = 0;
        end
      end else begin
        invalidate();
      end
      unsettled = 1'b0;
    endfunction

    // once a read has shown what a word settled to, later reads must agree
    function void settle_word(input logic [12:0] w, input logic [63:0] value, input int cycle);
      poss_value[w][0]  = value;
      poss_source[w][0] = SOURCE_LS;
      poss_done[w][0]   = cycle;
      poss_count[w]     = 1;
    endfunction

    function void add_vc_candidate(input int e, input int l, input logic [63:0] value);
      for (int c = 0; c < exp_ncand[e][l]; c++) begin
        if (exp_cand[e][l][c] == value) begin
          return;
        end
      end
      if (exp_ncand[e][l] < CANDS) begin
        exp_cand[e][l][exp_ncand[e][l]] = value;
        exp_ncand[e][l]++;
      end else begin
        exp_check[e][l] = 1'b0;
        stat_overflow++;
      end
    endfunction

    function void add_r_candidate(input int b, input int k, input logic [63:0] value);
      for (int c = 0; c < rb_ncand[b][k]; c++) begin
        if (rb_cand[b][k][c] == value) begin
          return;
        end
      end
      if (rb_ncand[b][k] < CANDS) begin
        rb_cand[b][k][rb_ncand[b][k]] = value;
        rb_ncand[b][k]++;
      end else begin
        rb_check[b][k] = 1'b0;
        stat_overflow++;
      end
    endfunction

    function void fill_vc_candidates(input int e, input int l, input logic [12:0] w, input int reader);
      int best;
      exp_word[e][l]  = w;
      exp_ncand[e][l] = 0;
      exp_check[e][l] = 1'b0;
      if (unsettled) begin
        stat_unchecked++;
        return;
      end
      exp_check[e][l] = 1'b1;
      best = -1;
      if (reader == SOURCE_LS && fw_in_word[w] > 0) begin
        for (int i = 0; i < WRITES; i++) begin
          if (fw_valid[i] && fw_word[i] == w && fw_source[i] == SOURCE_LS) begin
            if (best < 0 || fw_owner[i] > fw_owner[best]) begin
              best = i;
            end
          end
        end
      end
      // a read that may come before a write to an undefined word may return anything
      if (best < 0 && poss_count[w] == 0) begin
        exp_check[e][l] = 1'b0;
        stat_unchecked++;
        return;
      end
      if (best >= 0) begin
        add_vc_candidate(e, l, fw_value[best]);
      end else begin
        for (int k = 0; k < poss_count[w]; k++) begin
          add_vc_candidate(e, l, poss_value[w][k]);
        end
      end
      if (fw_in_word[w] > 0) begin
        for (int i = 0; i < WRITES; i++) begin
          if (fw_valid[i] && fw_word[i] == w && !(reader == SOURCE_LS && fw_source[i] == SOURCE_LS)) begin
            add_vc_candidate(e, l, fw_value[i]);
          end
        end
      end
    endfunction

    function void fill_r_candidates(input int b, input int k, input logic [12:0] w);
      rb_word[b][k]  = w;
      rb_ncand[b][k] = 0;
      rb_check[b][k] = 1'b0;
      if (unsettled) begin
        stat_unchecked++;
        return;
      end
      if (poss_count[w] == 0) begin
        stat_unchecked++;
        return;
      end
      rb_check[b][k] = 1'b1;
      for (int p = 0; p < poss_count[w]; p++) begin
        add_r_candidate(b, k, poss_value[w][p]);
      end
      if (fw_in_word[w] > 0) begin
        for (int i = 0; i < WRITES; i++) begin
          if (fw_valid[i] && fw_word[i] == w) begin
            add_r_candidate(b, k, fw_value[i]);
          end
        end
      end
    endfunction

    // a write accepted at the port, also offered to every read still outstanding
    function string accept_write_word(input logic [12:0] w, input logic [63:0] value, input int source,
                                      input int owner, input int cycle);
      int slot;
      int e;
      int b;

      // reads still outstanding may see it, also while a hash change is pending
      for (int n = 0; n < exp_count; n++) begin
        e = (exp_head + n) % RING;
        if (exp_kind[e] == KIND_GATHER || (exp_kind[e] == KIND_LOAD && source != SOURCE_LS)) begin
          for (int l = 0; l < 8; l++) begin
            if (exp_check[e][l] && exp_word[e][l] == w) begin
              add_vc_candidate(e, l, value);
            end
          end
        end
      end
      for (int n = 0; n < rb_count; n++) begin
        b = (rb_head + n) % RBEATS;
        for (int k = 0; k < 2; k++) begin
          if (rb_check[b][k] && rb_word[b][k] == w) begin
            add_r_candidate(b, k, value);
          end
        end
      end

      // settled values are not followed across a hash change
      if (unsettled) begin
        return "";
      end
      slot = -1;
      for (int i = 0; i < WRITES; i++) begin
        if (!fw_valid[i]) begin
          slot = i;
          break;
        end
      end
      if (slot < 0) begin
        return "bench table of writes in flight is full";
      end
      fw_valid[slot]  = 1'b1;
      fw_word[slot]   = w;
      fw_value[slot]  = value;
      fw_source[slot] = source;
      fw_owner[slot]  = owner;
      fw_accept[slot] = cycle;
      fw_in_word[w]++;
      return "";
    endfunction

    // Settle the writes of one store or burst. A write of another source that overlapped it in time may
    // have landed on either side of it, so its value stays possible.
    function void complete_writes(input int owner, input int cycle);
      logic [12:0] w;
      logic [63:0] keep_value [POSS];
      int          keep_source[POSS];
      int          keep_done  [POSS];
      int          keep_count;
      for (int i = 0; i < WRITES; i++) begin
        if (fw_valid[i] && fw_owner[i] == owner) begin
          w = fw_word[i];
          keep_count = 0;
          for (int k = 0; k < poss_count[w]; k++) begin
            if (poss_source[w][k] != fw_source[i] && poss_done[w][k] >= fw_accept[i] && keep_count < POSS - 1) begin
              keep_value[keep_count]  = poss_value[w][k];
              keep_source[keep_count] = poss_source[w][k];
              keep_done[keep_count]   = poss_done[w][k];
              keep_count++;
            end
          end
          poss_value[w][0]  = fw_value[i];
          poss_source[w][0] = fw_source[i];
          poss_done[w][0]   = cycle;
          poss_count[w]     = 1;
          for (int k = 0; k < keep_count; k++) begin
            add_possible(w, keep_value[k], keep_source[k], keep_done[k]);
          end
          fw_valid[i] = 1'b0;
          fw_in_word[w]--;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Acceptances
    // ------------------------------------------------------------------------
    function int new_vc_entry(input int kind, input logic [4:0] tag, input logic [7:0] mark, input int cycle);
      int e;
      e = (exp_head + exp_count) % RING;
      exp_kind[e]   = kind;
      exp_tag[e]    = tag;
      exp_seq[e]    = 0;
      exp_mark[e]   = int'(mark);
      for (int l = 0; l < 8; l++) begin
        exp_check[e][l] = 1'b0;
        exp_ncand[e][l] = 0;
        exp_half[e][l]  = 1'b0;
        exp_word[e][l]  = '0;
      end
      if (mark != 0) begin
        mark_accept[mark] = cycle;
        mark_ahead[mark]  = exp_count;
      end
      exp_count++;
      if (exp_count > max_in_flight) begin
        max_in_flight = exp_count;
      end
      return e;
    endfunction

    function void accept_gather(input gather_request_t r, input int cycle);
      int          e;
      logic [13:0] s;
      e = new_vc_entry(KIND_GATHER, r.tag, r.mark, cycle);
      for (int l = 0; l < 8; l++) begin
        s = r.base + r.index[16*l +: 14];
        exp_half[e][l] = s[0];
        fill_vc_candidates(e, l, s[13:1], SOURCE_GATHER);
      end
      stat_gathers_accepted++;
      if (stat_first_gather_accept < 0) begin
        stat_first_gather_accept = cycle;
      end
      stat_last_gather_accept = cycle;
    endfunction

    function string accept_ls(input ls_request_t r, input int cycle);
      int    e;
      string message;
      if (r.write) begin
        e = new_vc_entry(KIND_STORE, r.tag, r.mark, cycle);
        exp_seq[e] = next_owner();
        for (int k = 0; k < 4; k++) begin
          message = accept_write_word({r.addr, 2'(k)}, r.wdata[64*k +: 64], SOURCE_LS, exp_seq[e], cycle);
          if (message != "") begin
            return message;
          end
        end
      end else begin
        e = new_vc_entry(KIND_LOAD, r.tag, r.mark, cycle);
        for (int k = 0; k < 4; k++) begin
          fill_vc_candidates(e, k, {r.addr, 2'(k)}, SOURCE_LS);
        end
      end
      return "";
    endfunction

    function string accept_ar(input axi_address_t a, input int cycle);
      int          b;
      bit          error;
      logic [15:0] addr;
      error = burst_is_illegal(a);
      for (int i = 0; i <= int'(a.len); i++) begin
        if (rb_count >= RBEATS) begin
          return "bench table of R beats is full";
        end
        b = (rb_head + rb_count) % RBEATS;
        rb_id[b]       = a.id;
        rb_last[b]     = (i == int'(a.len));
        rb_error[b]    = error;
        rb_mark[b]     = int'(a.mark);
        rb_check[b][0] = 1'b0;
        rb_check[b][1] = 1'b0;
        if (!error) begin
          addr = beat_address(a, i);
          fill_r_candidates(b, 0, {addr[15:4], 1'b0});
          fill_r_candidates(b, 1, {addr[15:4], 1'b1});
        end
        rb_count++;
      end
      if (a.mark != 0) begin
        mark_accept[a.mark] = cycle;
      end
      return "";
    endfunction

    function void register_burst(input int seq, input axi_address_t a, input logic [1:0] resp);
      burst_address[seq % 256]    = a;
      burst_resp[seq % 256]       = resp;
      burst_beats_done[seq % 256] = 0;
    endfunction

    function void accept_aw(input int seq, input int cycle);
      axi_address_t a;
      a = burst_address[seq % 256];
      b_expect_seq.push_back(seq);
      if (a.mark != 0) begin
        mark_accept[a.mark] = cycle;
      end
    endfunction

    // a beat writes each word whose strobes are all ones, unless one word's strobes are mixed
    function string accept_w(input int seq, input int beat, input axi_write_beat_t data, input int cycle);
      axi_address_t a;
      logic [15:0]  addr;
      string        message;
      a = burst_address[seq % 256];
      burst_beats_done[seq % 256]++;
      if (!burst_is_illegal(a) && !strobe_is_illegal(data.strb)) begin
        addr = beat_address(a, beat);
        for (int k = 0; k < 2; k++) begin
          if (data.strb[8*k] && (a.size == 3'd4 || addr[3] == k[0])) begin
            message = accept_write_word({addr[15:4], k[0]}, data.data[64*k +: 64], SOURCE_DMA, seq, cycle);
            if (message != "") begin
              return message;
            end
          end
        end
      end
      if (data.last && a.mark != 0) begin
        mark_wlast[a.mark] = cycle;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------
    function string check_response(input logic [1:0] kind, input logic [4:0] tag, input logic [255:0] data,
                                   input int cycle);
      int          e;
      int          m;
      bit          ok;
      logic [31:0] sample;
      logic [63:0] word;
      logic [63:0] cand;
      string       message;
      if (exp_count == 0) begin
        return $sformatf("response (kind %0d, tag %0d) with no request outstanding", kind, tag);
      end
      e = exp_head;
      message = "";
      if (int'(kind) != exp_kind[e]) begin
        message = $sformatf("response kind %0d, expected %0d (tag %0d)", kind, exp_kind[e], exp_tag[e]);
      end else if (tag != exp_tag[e]) begin
        message = $sformatf("response tag %0d, expected %0d (kind %0d)", tag, exp_tag[e], exp_kind[e]);
      end else if (exp_kind[e] == KIND_GATHER) begin
        for (int l = 0; l < 8; l++) begin
          if (exp_check[e][l] && message == "") begin
            sample = data[32*l +: 32];
            ok = 1'b0;
            for (int c = 0; c < exp_ncand[e][l]; c++) begin
              cand = exp_cand[e][l][c];
              if ((exp_half[e][l] ? cand[63:32] : cand[31:0]) == sample) begin
                ok = 1'b1;
              end
            end
            if (!ok) begin
              cand = exp_cand[e][l][0];
              message = $sformatf("gather tag %0d lane %0d (word 0x%0h half %0d): got %08h, expected %08h (%0d possible)",
                                  exp_tag[e], l, exp_word[e][l], exp_half[e][l], sample,
                                  exp_half[e][l] ? cand[63:32] : cand[31:0], exp_ncand[e][l]);
            end
            stat_checked++;
          end
        end
      end else if (exp_kind[e] == KIND_LOAD) begin
        for (int k = 0; k < 4; k++) begin
          if (exp_check[e][k] && message == "") begin
            word = data[64*k +: 64];
            ok = 1'b0;
            for (int c = 0; c < exp_ncand[e][k]; c++) begin
              if (exp_cand[e][k][c] == word) begin
                ok = 1'b1;
              end
            end
            if (!ok) begin
              message = $sformatf("load tag %0d word %0d (word 0x%0h): got %016h, expected %016h (%0d possible)",
                                  exp_tag[e], k, exp_word[e][k], word, exp_cand[e][k][0], exp_ncand[e][k]);
            end
            stat_checked++;
          end
        end
      end else begin
        if (data != '0) begin
          message = $sformatf("store response tag %0d carries nonzero data", exp_tag[e]);
        end
        complete_writes(exp_seq[e], cycle);
      end

      stat_responses++;
      if (stat_first_resp < 0) begin
        stat_first_resp = cycle;
      end
      stat_last_resp = cycle;
      m = exp_mark[e];
      if (m != 0) begin
        mark_done[m]     = cycle;
        mark_previous[m] = previous_resp_cycle;
        mark_data[m]     = data;
      end
      previous_resp_cycle = cycle;
      exp_head  = (exp_head + 1) % RING;
      exp_count = exp_count - 1;
      return message;
    endfunction

    function string check_b(input logic [3:0] id, input logic [1:0] resp, input int cycle);
      int           seq;
      int           slot;
      axi_address_t a;
      string        message;
      if (b_expect_seq.size() == 0) begin
        return $sformatf("B response (id %0d) with no write burst outstanding", id);
      end
      seq  = b_expect_seq.pop_front();
      slot = seq % 256;
      a    = burst_address[slot];
      message = "";
      if (id != a.id) begin
        message = $sformatf("B response id %0d, expected %0d", id, a.id);
      end else if (burst_beats_done[slot] != int'(a.len) + 1) begin
        message = $sformatf("B response (id %0d) after %0d of %0d W beats", a.id, burst_beats_done[slot],
                            int'(a.len) + 1);
      end else if (resp != burst_resp[slot]) begin
        message = $sformatf("BRESP %0d, expected %0d (id %0d, address 0x%04h)", resp, burst_resp[slot], a.id, a.addr);
      end
      complete_writes(seq, cycle);
      stat_b++;
      if (a.mark != 0) begin
        mark_done[a.mark] = cycle;
      end
      return message;
    endfunction

    function string check_r(input logic [3:0] id, input logic [127:0] data, input logic [1:0] resp,
                            input logic last, input int cycle);
      int          b;
      bit          ok;
      logic [63:0] word;
      string       message;
      if (rb_count == 0) begin
        return $sformatf("R beat (id %0d) with no read burst outstanding", id);
      end
      b = rb_head;
      message = "";
      if (id != rb_id[b]) begin
        message = $sformatf("RID %0d, expected %0d", id, rb_id[b]);
      end else if (last != rb_last[b]) begin
        message = $sformatf("RLAST %0d, expected %0d (id %0d)", last, rb_last[b], rb_id[b]);
      end else if (rb_error[b]) begin
        if (resp != RESP_SLVERR) begin
          message = $sformatf("RRESP %0d on a burst with an address error, expected SLVERR", resp);
        end else if (data != '0) begin
          message = "RDATA not zero on a burst with an address error";
        end
      end else if (resp != RESP_OKAY) begin
        message = $sformatf("RRESP %0d, expected OKAY (id %0d)", resp, rb_id[b]);
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (rb_check[b][k] && message == "") begin
            word = data[64*k +: 64];
            ok = 1'b0;
            for (int c = 0; c < rb_ncand[b][k]; c++) begin
              if (rb_cand[b][k][c] == word) begin
                ok = 1'b1;
              end
            end
            if (!ok) begin
              message = $sformatf("R beat id %0d word 0x%0h: got %016h, expected %016h (%0d possible)",
                                  rb_id[b], rb_word[b][k], word, rb_cand[b][k][0], rb_ncand[b][k]);
            end
            stat_checked++;
          end
        end
      end
      stat_r_beats++;
      if (rb_last[b] && rb_mark[b] != 0) begin
        mark_done[rb_mark[b]] = cycle;
      end
      rb_head  = (rb_head + 1) % RBEATS;
      rb_count = rb_count - 1;
      return message;
    endfunction
  endclass

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  class bench_stimulus;
    bench_random rng;
    logic [35:0] hash;
    int          gather_pool[$];
    int          ls_pool[$];
    int          read_rows[$];
    int          dma_row_first;
    int          dma_row_count;
    int          hot_bank;
    int          error_pct;
    logic [13:0]  lane_sample[8];
    logic [127:0] wbeat_data[256];
    logic [15:0]  wbeat_strb[256];

    function new(input bench_random generator);
      rng           = generator;
      hash          = '0;
      dma_row_first = 0;
      dma_row_count = 0;
      hot_bank      = -1;
      error_pct     = 0;
    endfunction

    function void pool_row(input int row);
      for (int k = 0; k < 16; k++) begin
        gather_pool.push_back(row * 16 + k);
      end
      read_rows.push_back(row);
    endfunction

    function bit row_used(input int row);
      foreach (read_rows[i]) begin
        if (read_rows[i] == row) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // lane samples become indexes from a random base, and the index's two top bits wrap away
    function gather_request_t build_gather(input bit plain, input logic [7:0] mark);
      gather_request_t r;
      logic [31:0]     bits;
      logic [13:0]     offset;
      bits   = rng.next32();
      r.base = plain ? 14'd0 : bits[13:0];
      for (int l = 0; l < 8; l++) begin
        bits   = rng.next32();
        offset = lane_sample[l] - r.base;
        r.index[16*l +: 16] = plain ? {2'b00, lane_sample[l]} : {bits[1:0], offset};
      end
      bits   = rng.next32();
      r.tag  = bits[4:0];
      r.mark = mark;
      return r;
    endfunction

    function ls_request_t build_ls(input bit write, input logic [10:0] line, input logic [255:0] data,
                                   input logic [7:0] mark);
      ls_request_t r;
      logic [31:0] bits;
      bits    = rng.next32();
      r.write = write;
      r.addr  = line;
      r.wdata = data;
      r.tag   = bits[4:0];
      r.mark  = mark;
      return r;
    endfunction

    function axi_address_t build_burst(input logic [15:0] addr, input int beats, input int size,
                                       input logic [1:0] burst, input logic [7:0] mark);
      axi_address_t a;
      logic [31:0]  bits;
      bits    = rng.next32();
      a.id    = bits[3:0];
      a.addr  = addr;
      a.len   = 8'(beats - 1);
      a.size  = 3'(size);
      a.burst = burst;
      a.mark  = mark;
      return a;
    endfunction

    // full strobes for each beat's own words, with random data
    function void prepare_beats(input axi_address_t a);
      logic [15:0] addr;
      for (int i = 0; i <= int'(a.len); i++) begin
        addr = beat_address(a, i);
        wbeat_data[i] = rng.next128();
        if (a.size == 3'd3) begin
          wbeat_strb[i] = addr[3] ? 16'hFF00 : 16'h00FF;
        end else begin
          wbeat_strb[i] = 16'hFFFF;
        end
      end
    endfunction

    function int pool_word_in_bank(input int bank);
      int w;
      int tries;
      tries = 0;
      while (tries < 64) begin
        w = gather_pool[rng.below(gather_pool.size())];
        if (int'(bank_of_word(13'(w), hash)) == bank) begin
          return w;
        end
        tries++;
      end
      return gather_pool[rng.below(gather_pool.size())];
    endfunction

    // spread, one hot bank, one word, or conflict-free
    function gather_request_t random_gather();
      int          w;
      int          shape;
      int          bank;
      int          banks[16];
      int          swap;
      int          other;
      logic [31:0] bits;
      shape = rng.below(100);
      if (shape < 55) begin
        for (int l = 0; l < 8; l++) begin
          bits = rng.next32();
          lane_sample[l] = {13'(gather_pool[rng.below(gather_pool.size())]), bits[0]};
        end
      end else if (shape < 70) begin
        bank = (hot_bank >= 0) ? hot_bank : rng.below(16);
        for (int l = 0; l < 8; l++) begin
          bits = rng.next32();
          lane_sample[l] = {13'(pool_word_in_bank(bank)), bits[0]};
        end
      end else if (shape < 80) begin
        w = gather_pool[rng.below(gather_pool.size())];
        for (int l = 0; l < 8; l++) begin
          bits = rng.next32();
          lane_sample[l] = {13'(w), bits[0]};
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          banks[i] = i;
        end
        for (int i = 0; i < 16; i++) begin
          other = rng.below(16);
          swap = banks[i];
          banks[i] = banks[other];
          banks[other] = swap;
        end
        for (int l = 0; l < 8; l++) begin
          bits = rng.next32();
          lane_sample[l] = {13'(pool_word_in_bank(banks[l])), bits[0]};
        end
      end
      return build_gather(1'b0, 8'd0);
    endfunction

    function ls_request_t random_ls();
      int line;
      line = ls_pool[rng.below(ls_pool.size())];
      return build_ls(rng.chance(50), 11'(line), rng.next256(), 8'd0);
    endfunction

    // a legal burst inside [low, high), both 128-byte aligned
    function axi_address_t random_burst(input int low, input int high);
      axi_address_t a;
      int size;
      int bytes;
      int beats;
      int boundary;
      int span;
      int start;
      size  = rng.chance(50) ? 4 : 3;
      bytes = 1 << size;
      span  = high - low;
      if (rng.chance(35)) begin
        beats = 2 << rng.below(4);
        while (beats * bytes > span) begin
          beats = beats / 2;
        end
        boundary = beats * bytes;
        start = low + rng.below(span / boundary) * boundary + rng.below(beats) * bytes;
        a = build_burst(16'(start), beats, size, BURST_WRAP, 8'd0);
      end else begin
        beats = 1 + rng.below(16);
        if (beats * bytes > span) begin
          beats = span / bytes;
        end
        start = low + rng.below(span / bytes - beats + 1) * bytes;
        a = build_burst(16'(start), beats, size, BURST_INCR, 8'd0);
      end
      return a;
    endfunction

    // beats left in wbeat_data and wbeat_strb, sometimes with an error or a word left out
    function axi_address_t random_write_burst();
      axi_address_t a;
      int           beat;
      a = random_burst(dma_row_first * 128, (dma_row_first + dma_row_count) * 128);
      prepare_beats(a);
      if (rng.chance(error_pct)) begin
        case (rng.below(3))
          0: a.burst = BURST_FIXED;
          1: a.size = 3'd2;
          default: begin
            beat = rng.below(int'(a.len) + 1);
            wbeat_strb[beat] = (a.size == 3'd4) ? 16'h0FF0 : (wbeat_strb[beat] & 16'h3C3C);
          end
        endcase
      end else if (rng.chance(20)) begin
        for (int i = 0; i <= int'(a.len); i++) begin
          case (rng.below(4))
            0: wbeat_strb[i] = wbeat_strb[i] & 16'h00FF;
            1: wbeat_strb[i] = wbeat_strb[i] & 16'hFF00;
            default: ;
          endcase
        end
      end
      return a;
    endfunction

    function axi_address_t random_read_burst();
      axi_address_t a;
      int           row;
      if (dma_row_count > 0 && rng.chance(40)) begin
        a = random_burst(dma_row_first * 128, (dma_row_first + dma_row_count) * 128);
      end else begin
        row = read_rows[rng.below(read_rows.size())];
        a = random_burst(row * 128, row * 128 + 128);
      end
      if (rng.chance(error_pct)) begin
        if (rng.chance(50)) begin
          a.burst = BURST_FIXED;
        end else begin
          a.size = 3'd2;
        end
      end
      return a;
    endfunction

    // conflict-free gather over the banks of a mask, in random lane order
    function gather_request_t spread_gather(input logic [15:0] bank_mask, input int rows[$], input logic [7:0] mark);
      int          banks[8];
      int          n;
      int          swap;
      int          other;
      int          row;
      logic [31:0] bits;
      n = 0;
      for (int b = 0; b < 16; b++) begin
        if (bank_mask[b] && n < 8) begin
          banks[n] = b;
          n++;
        end
      end
      for (int i = 0; i < 8; i++) begin
        other = rng.below(8);
        swap = banks[i];
        banks[i] = banks[other];
        banks[other] = swap;
      end
      for (int l = 0; l < 8; l++) begin
        bits = rng.next32();
        row = rows[rng.below(rows.size())];
        lane_sample[l] = {word_in_bank(9'(row), 4'(banks[l]), hash), bits[0]};
      end
      return build_gather(1'b0, mark);
    endfunction

    // all eight elements in one bank
    function gather_request_t bank_gather(input int bank, input int rows[$], input logic [7:0] mark);
      int          row;
      logic [31:0] bits;
      for (int l = 0; l < 8; l++) begin
        bits = rng.next32();
        row  = rows[rng.below(rows.size())];
        lane_sample[l] = {word_in_bank(9'(row), 4'(bank), hash), bits[0]};
      end
      return build_gather(1'b0, mark);
    endfunction
  endclass

endpackage
