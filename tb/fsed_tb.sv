`timescale 1ns/1ps

module fsed_tb;

  import fsed_pkg::*;

  // vector files written by tests/gen_cases.py
  localparam int RECORD_BITS = 1632;
  localparam int MAX_RECORDS = 400;
  localparam int TABLE_COUNT = 12;
  localparam int ENTRIES = 512;
  localparam int ECC_CASES = 160;

  localparam int TABLE_A = 0;
  localparam int TABLE_A_BAD = 1;
  localparam int TABLE_D = 2;
  localparam int TABLE_M = 3;
  localparam int TABLE_M_ALT = 4;
  localparam int TABLE_N = 5;
  localparam int TABLE_N_ALT = 6;
  localparam int TABLE_M_BAD = 7;
  localparam int TABLE_M_ONES = 8;
  localparam int TABLE_A_LAST = 9;
  localparam int TABLE_EIGHT = 10;
  localparam int TABLE_ZERO = 11;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_MISSING_MARKER = 1;
  localparam int KIND_LEFT_OVER = 2;
  localparam int KIND_RUN_OUT = 3;
  localparam int KIND_NBITS = 4;
  localparam int KIND_LEN_ZERO = 5;
  localparam int KIND_LEN_ABOVE_64 = 6;
  localparam int KIND_LONG_ONE_BEAT = 7;
  localparam int KIND_SHORT_TWO_BEATS = 8;
  localparam int KIND_NBITS_IN_PLACE = 9;
  localparam int KIND_NBITS_LAST = 10;
  localparam int KIND_RUN_OUT_WRAP = 11;
  localparam int KINDS = 12;

  // register map
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CONFIG = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h00C;
  localparam logic [12:0] REG_ECC_FLIP = 13'h010;
  localparam logic [12:0] REG_LINES = 13'h014;
  localparam logic [12:0] REG_RELEASE = 13'h018;
  localparam logic [31:0] ID_VALUE = 32'h46534544;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(WINDOW), 4'(LANES), 4'(LINE_BUFFERS)};

  localparam int TAG_ERR = 0;
  localparam int ECC_CORR = 1;
  localparam int ECC_UNCORR = 2;
  localparam int STREAM_ERR = 3;

  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_BUDGET = 3;
  localparam int CREDIT_GAPS = 4;

  localparam int LATENCY_LIMIT = 43;

  localparam real APB_PERIOD = 10.0;
  localparam real RESET_MIN = 40.0;

  // settle time after a core reset before the bridge must serve transfers again
  localparam real BRIDGE_LAG = 50.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic [5:0] in_tag = '0;
  logic in_set = 1'b0;
  logic [6:0] in_len = '0;
  logic in_active;
  logic [5:0] in_release;
  logic out0_valid;
  logic out0_last;
  logic out0_err;
  logic [5:0] out0_tag;
  logic [255:0] out0_data;
  logic out0_credit = 1'b0;
  logic out0_active;
  logic out1_valid;
  logic out1_last;
  logic out1_err;
  logic [5:0] out1_tag;
  logic [255:0] out1_data;
  logic out1_credit = 1'b0;
  logic out1_active;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fsed_top dut (
    .clk,
    .rst_n,
    .in_valid,
    .in_ready,
    .in_last,
    .in_data,
    .in_tag,
    .in_set,
    .in_len,
    .in_active,
    .in_release,
    .out0_valid,
    .out0_last,
    .out0_err,
    .out0_tag,
    .out0_data,
    .out0_credit,
    .out0_active,
    .out1_valid,
    .out1_last,
    .out1_err,
    .out1_tag,
    .out1_data,
    .out1_credit,
    .out1_active,
    .apb_pclk,
    .apb_presetn,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .irq,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // run settings
  string test_name = "";
  int seed = 1;
  real period = 1.0;
  real apb_phase = 0.7;
  longint unsigned prng = 64'h0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit trace = 1'b0;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0] ^ prng[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_pct(int pct);
    return random_range(0, 99) < pct;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns test=%s: %s", $realtime, test_name, message);
    if (errors >= 8) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // vectors
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [31:0] table_words [TABLE_COUNT*ENTRIES];
  logic [75:0] ecc_cases [ECC_CASES];
  int record_count = 0;
  int ecc_count = 0;

  int rec_len_of [MAX_RECORDS];
  int rec_beats_of [MAX_RECORDS];
  int rec_table_of [MAX_RECORDS];
  bit rec_err_of [MAX_RECORDS];
  int rec_kind_of [MAX_RECORDS];
  int rec_states [MAX_RECORDS][64];
  logic [255:0] rec_data [MAX_RECORDS][2];
  logic [ENTRIES-1:0] rec_mask [MAX_RECORDS];

  function automatic int rec_len(int r);
    return rec_len_of[r];
  endfunction

  function automatic int rec_beats(int r);
    return rec_beats_of[r];
  endfunction

  function automatic int rec_table(int r);
    return rec_table_of[r];
  endfunction

  function automatic bit rec_err(int r);
    return rec_err_of[r];
  endfunction

  function automatic int rec_kind(int r);
    return rec_kind_of[r];
  endfunction

  function automatic int rec_state(int r, int i);
    return rec_states[r][i];
  endfunction

  function automatic logic [255:0] rec_beat(int r, int b);
    return rec_data[r][b];
  endfunction

  function automatic logic [31:0] table_word(int table_id, int entry);
    return table_words[table_id*ENTRIES + entry];
  endfunction

  // lines read by the model are decoded along this family's states
  function automatic bit rec_nbits(int r);
    return rec_kind(r) == KIND_NBITS || rec_kind(r) == KIND_NBITS_IN_PLACE || rec_kind(r) == KIND_NBITS_LAST;
  endfunction

  function automatic int rec_family(int r);
    if (!rec_nbits(r)) return rec_table(r);
    return rec_table(r) == TABLE_M_BAD ? TABLE_M : TABLE_A;
  endfunction

  // lists are fixed arrays with counts, because arrays of queues lose entries in this Verilator
  int normal_recs [TABLE_COUNT][MAX_RECORDS];
  int normal_n [TABLE_COUNT];
  int kind_recs [KINDS][MAX_RECORDS];
  int kind_n [KINDS];
  logic [ENTRIES-1:0] table_need [TABLE_COUNT];

  task automatic load_vectors();
    for (int r = 0; r < MAX_RECORDS; r++) records[r] = '0;
    for (int t = 0; t < TABLE_COUNT; t++) begin
      normal_n[t] = 0;
      table_need[t] = '0;
    end
    for (int k = 0; k < KINDS; k++) kind_n[k] = 0;
    for (int i = 0; i < TABLE_COUNT*ENTRIES; i++) table_words[i] = '0;
    for (int i = 0; i < ECC_CASES; i++) ecc_cases[i] = '0;
    $readmemh("tests/cases/lines.hex", records);
    $readmemh("tests/cases/tables.hex", table_words);
    $readmemh("tests/cases/ecc.hex", ecc_cases);
    $readmemh("tests/cases/short_table.hex", table_words, TABLE_ZERO*ENTRIES);
    record_count = 0;
    while (record_count < MAX_RECORDS && records[record_count][1619] === 1'b1) record_count++;
    $readmemh("tests/cases/short_lines.hex", records, record_count);
    while (record_count < MAX_RECORDS && records[record_count][1619] === 1'b1) record_count++;
    ecc_count = 0;
    while (ecc_count < ECC_CASES && ecc_cases[ecc_count][67] === 1'b1) ecc_count++;
    if (record_count < 100 || ecc_count < 4)
      fail($sformatf("vectors missing: %0d lines, %0d ECC cases", record_count, ecc_count));
    for (int r = 0; r < record_count; r++) begin
      if (int'(records[r][1631:1620]) != r)
        fail($sformatf("vector line %0d is numbered %0d", r, records[r][1631:1620]));
      rec_len_of[r] = int'(records[r][1606:1600]);
      rec_beats_of[r] = int'(records[r][1608:1607]);
      rec_table_of[r] = int'(records[r][1612:1609]);
      rec_err_of[r] = records[r][1613];
      rec_kind_of[r] = int'(records[r][1617:1614]);
      rec_data[r][0] = records[r][255:0];
      rec_data[r][1] = records[r][511:256];
      rec_mask[r] = '0;
      for (int i = 0; i < 64; i++) begin
        rec_states[r][i] = int'(records[r][1024 + 9*i +: 9]);
        rec_mask[r][rec_states[r][i]] = 1'b1;
      end
      if (rec_kind(r) == KIND_NORMAL) begin
        int t;
        t = rec_table(r);
        normal_recs[t][normal_n[t]] = r;
        normal_n[t]++;
        table_need[t] = table_need[t] | rec_mask[r];
      end
      kind_recs[rec_kind(r)][kind_n[rec_kind(r)]] = r;
      kind_n[rec_kind(r)]++;
      // the model's bytes are the table's symbols along the recorded states
      if (!rec_err(r)) begin
        for (int i = 0; i < 64; i++) begin
          if (table_word(rec_table(r), rec_state(r, i)) [7:0] !== records[r][512 + 8*i +: 8])
            fail($sformatf("vector line %0d byte %0d disagrees with its table", r, i));
        end
      end
    end
    table_need[TABLE_M_ALT] = table_need[TABLE_M];
    table_need[TABLE_N_ALT] = table_need[TABLE_N];
  endtask

  // clocks
  task automatic start_clocks();
    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
      begin
        #(apb_phase);
        forever begin
          apb_pclk = 1'b1;
          #(APB_PERIOD / 2.0);
          apb_pclk = 1'b0;
          #(APB_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // resets are driven a quarter period after a falling clk edge, away from both clocks' edges
  function automatic real reset_slot(real not_before);
    real slot;
    slot = $floor(not_before / period) * period + 0.25 * period;
    while (slot < not_before) slot = slot + period;
    return slot;
  endfunction

  longint cycle = 0;
  real core_fall_time = -1.0;
  real core_rise_time = 0.0;
  real apb_fall_time = 0.0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic core_reset(real length);
    #(reset_slot($realtime) - $realtime);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    #(length);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic apb_reset(real length);
    #(reset_slot($realtime) - $realtime);
    apb_presetn = 1'b0;
    apb_fall_time = $realtime;
    #(length);
    apb_presetn = 1'b1;

  endtask

  // core domain view
  int rst_low_edges = 0;
  int rst_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
      rst_high_edges <= 0;
    end else begin
      rst_high_edges <= rst_high_edges + 1;
      rst_low_edges <= 0;
    end
  end

  // shadow of the table sets, with the one write in flight and writes of unknown outcome
  logic [31:0] shadow_word [2][ENTRIES];
  bit shadow_known [2][ENTRIES];
  bit inflight_valid = 1'b0;
  bit inflight_set = 1'b0;
  int inflight_entry = 0;
  logic [31:0] inflight_word = '0;
  int ambiguous_count = 0;
  bit ambiguous_set [8];
  int ambiguous_entry [8];
  logic [31:0] ambiguous_word [8];

  // what the model says a line meets on an entry written with ECC_FLIP set
  localparam int FLIP_ERR = 1;
  localparam int FLIP_CORR = 2;
  localparam int FLIP_UNCORR = 4;
  localparam int FLIP_STREAM = 8;
  localparam int FLIP_STREAM_DC = 16;
  int flip_kind [2][ENTRIES];
  int flip_pending = 0;
  logic [26:0] ecc_flip_now = '0;

  function automatic void shadow_write(bit set, int entry, logic [31:0] word);
    shadow_word[set][entry] = word;
    shadow_known[set][entry] = 1'b1;
    if (ecc_flip_now != '0 && flip_pending == 0) fail("bench: table write under ECC_FLIP with no outcome given");
    flip_kind[set][entry] = ecc_flip_now != '0 ? flip_pending : 0;
    for (int i = 0; i < ambiguous_count; i++) begin
      if (ambiguous_set[i] == set && ambiguous_entry[i] == entry) begin
        ambiguous_count--;
        ambiguous_set[i] = ambiguous_set[ambiguous_count];
        ambiguous_entry[i] = ambiguous_entry[ambiguous_count];
        ambiguous_word[i] = ambiguous_word[ambiguous_count];
        break;
      end
    end
  endfunction

  function automatic void shadow_ambiguous(bit set, int entry, logic [31:0] word);
    if (ambiguous_count == 8) begin
      fail("bench: too many table writes of unknown outcome");
      return;
    end
    ambiguous_set[ambiguous_count] = set;
    ambiguous_entry[ambiguous_count] = entry;
    ambiguous_word[ambiguous_count] = word;
    ambiguous_count++;
  endfunction

  // expected lines, indexed by tag
  bit exp_valid [64];
  int exp_rec [64];
  bit exp_err [64];
  bit exp_two [64];
  // for each byte the uncertain write that may give exp_data_b instead (0 to 7 of unknown outcome, 8 in flight), or -1
  int exp_source [64][64];
  logic [511:0] exp_data_a [64];
  logic [511:0] exp_data_b [64];
  bit exp_set [64];
  int widen_next = 9;
  longint exp_first_in [64];
  longint exp_last_in [64];
  // known to have left the input buffer, so a later table write must wait for it
  bit exp_counted [64];
  int exp_count = 0;
  logic [3:0] status_exp = '0;
  logic [3:0] status_dc = '0;

  function automatic void make_expected(int tag, int r, bit set);
    bit err;
    bit two;
    int family;
    int u;
    logic [31:0] word;
    logic [511:0] a;
    logic [511:0] b;
    family = rec_family(r);
    // a bit count above 9 is found on the way, in the entries that the set holds
    err = rec_nbits(r) ? 1'b0 : rec_err(r);
    two = 1'b0;
    a = '0;
    b = '0;
    if (err) status_exp[STREAM_ERR] = 1'b1;
    if (!err) begin
      for (int i = 0; i < 64; i++) begin
        u = rec_state(r, i);
        if (!shadow_known[set][u]) begin
          fail($sformatf("bench: line %0d reads entry %0d of set %0d, never written", r, u, set));
          break;
        end
        word = shadow_word[set][u];
        if (word[11:8] > 4'd9) begin
          err = 1'b1;
          status_exp[STREAM_ERR] = 1'b1;
          break;
        end
        if (flip_kind[set][u] != 0) begin
          if (flip_kind[set][u] & FLIP_CORR) status_exp[ECC_CORR] = 1'b1;
          if (flip_kind[set][u] & FLIP_UNCORR) status_exp[ECC_UNCORR] = 1'b1;
          if (flip_kind[set][u] & FLIP_STREAM) status_exp[STREAM_ERR] = 1'b1;
          if (flip_kind[set][u] & FLIP_STREAM_DC) status_dc[STREAM_ERR] = 1'b1;
          if (flip_kind[set][u] & FLIP_ERR) begin
            err = 1'b1;
            break;
          end
        end
        if (word[20:8] !== table_word(family, u) [20:8]) begin
          fail($sformatf("bench: line %0d cannot be predicted, entry %0d of set %0d is from another table", r, u, set));
          break;
        end
        a[8*i +: 8] = word[7:0];
        b[8*i +: 8] = word[7:0];
        exp_source[tag][i] = -1;
        for (int k = 0; k < ambiguous_count; k++) begin
          if (ambiguous_set[k] == set && ambiguous_entry[k] == u) begin
            b[8*i +: 8] = ambiguous_word[k][7:0];
            exp_source[tag][i] = k;
          end
        end
        if (inflight_valid && inflight_set == set && inflight_entry == u) begin
          if (exp_source[tag][i] >= 0 && inflight_word[7:0] != a[8*i +: 8] && inflight_word[7:0] != b[8*i +: 8])
            fail("bench: line meets a write of unknown outcome and a write in flight on one entry");
          if (exp_source[tag][i] < 0) begin
            b[8*i +: 8] = inflight_word[7:0];
            exp_source[tag][i] = 8;
          end
        end
        if (a[8*i +: 8] == b[8*i +: 8]) exp_source[tag][i] = -1;
      end
      two = a != b;
    end
    exp_valid[tag] = 1'b1;
    exp_counted[tag] = 1'b0;
    exp_set[tag] = set;
    exp_rec[tag] = r;
    exp_err[tag] = err;
    exp_two[tag] = two;
    exp_data_a[tag] = a;
    exp_data_b[tag] = b;
    exp_count++;
  endfunction

  // sender
  typedef struct packed {
    logic [15:0] rec;
    logic [5:0] tag;
    logic set;
    logic tag_err;
    logic hold;
    logic [15:0] gap;
    logic [15:0] beat_gap;
  } item_t;

  item_t send_queue [$];
  bit send_busy = 1'b0;
  item_t send_item;
  int send_beat = 0;
  int send_gap = 0;
  bit release_hold = 1'b0;
  bit drove_valid = 1'b0;
  bit ready_seen = 1'b0;
  logic [5:0] junk_tag = '0;
  logic junk_set = 1'b0;
  logic [6:0] junk_len = '0;
  // the sender keeps a line's header on its second beat and on the idle cycles after it
  bit steady_header = 1'b0;
  logic [5:0] rel_seen = '0;
  longint rel_q = 0;
  longint plan_q = 0;
  bit tag_busy [64];
  longint tag_q [64];
  int tag_errors_sent = 0;
  longint lines_accepted = 0;
  // lines dispatched since the core reset, line n going to lane n mod LANES when it is alone in the block
  longint dispatched = 0;
  int exp_lane [64];
  longint first_accept_edge = -1;

  // random traffic
  bit auto_on = 1'b0;
  longint auto_end = 0;
  int auto_left = 0;
  int auto_idle_pct = 0;
  int auto_beat_gap_pct = 0;
  int auto_reorder = 0;
  bit auto_sets [2];
  int auto_pool [2][MAX_RECORDS];
  int pool_n [2];
  longint auto_key [64];
  bit auto_keyed [64];

  // held reads of the workload
  int hold_every = 0;
  int hold_cycles = 0;
  longint sender_edge = 0;
  longint held_of [64];
  longint held_since [64];

  // one read in each block of hold_every, at a place drawn from the seed and the block
  function automatic bit held_read(longint q);
    logic [63:0] mix;
    if (hold_every <= 0) return 1'b0;
    mix = 64'(q / longint'(hold_every)) * 64'h9E3779B97F4A7C15 ^ 64'(seed) * 64'hD1B54A32D192ED03;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return 64'(q % longint'(hold_every)) == mix % 64'(hold_every);
  endfunction

  function automatic bit tag_in_window(logic [5:0] tag);
    return 6'(tag - rel_seen) < 6'(WINDOW) && WINDOW < 64;
  endfunction

  function automatic void plan_item(int r, logic [5:0] tag, bit set, int gap, int beat_gap, bit tag_err, bit hold);
    item_t item;
    item.rec = 16'(r);
    item.tag = tag;
    item.set = set;
    item.tag_err = tag_err;
    item.hold = hold;
    item.gap = 16'(gap);
    item.beat_gap = 16'(beat_gap);
    send_queue.push_back(item);
  endfunction

  // next tag in turn, for a directed line
  function automatic logic [5:0] next_tag();
    logic [5:0] tag;
    tag = 6'(plan_q);
    plan_q++;
    return tag;
  endfunction

  function automatic bit pick_auto(output item_t item);
    longint best;
    longint best_key;
    longint q;
    int t;
    int r;
    bit set;
    best = -1;
    best_key = 0;
    for (q = rel_q; q < rel_q + WINDOW && q < auto_end; q++) begin
      t = int'(q % 64);
      if (tag_busy[t]) continue;
      // a held read is back hold_cycles after its tag entered the window, and goes first
      if (held_read(q)) begin
        if (held_of[t] != q) begin
          held_of[t] = q;
          held_since[t] = sender_edge;
        end
        if (sender_edge < held_since[t] + longint'(hold_cycles)) continue;
        best = q;
        break;
      end
      if (!auto_keyed[t] || tag_q[t] != q) begin
        auto_key[t] = q + longint'(auto_reorder > 0 ? random_range(0, auto_reorder) : 0);
        auto_keyed[t] = 1'b1;
        tag_q[t] = q;
      end
      if (best < 0 || auto_key[t] < best_key) begin
        best = q;
        best_key = auto_key[t];
      end
    end
    if (best < 0) return 1'b0;
    set = auto_sets[0] && auto_sets[1] ? random32() [0] : auto_sets[1];
    r = auto_pool[set][random_range(0, pool_n[set] - 1)];
    item.rec = 16'(r);
    item.tag = 6'(best);
    item.set = set;
    item.tag_err = 1'b0;
    item.hold = 1'b0;
    item.gap = 16'(random_pct(auto_idle_pct) ? random_range(1, 6) : 0);
    item.beat_gap = 16'(random_pct(auto_beat_gap_pct) ? random_range(1, 4) : 0);
    auto_keyed[t] = 1'b0;
    return 1'b1;
  endfunction

  function automatic void beat_taken(longint edge_index);
    int r;
    int t;
    r = int'(send_item.rec);
    t = int'(send_item.tag);
    if (send_beat == 0) begin
      if (send_item.tag_err) begin
        tag_errors_sent++;
        status_exp[TAG_ERR] = 1'b1;
      end else begin
        if (tag_busy[t] || exp_valid[t]) fail($sformatf("bench: tag %0d sent while in use", t));
        tag_busy[t] = 1'b1;
        tag_q[t] = rel_q + longint'(6'(send_item.tag - rel_seen));
        if (tag_q[t] >= plan_q) plan_q = tag_q[t] + 1;
        make_expected(t, r, send_item.set);
        exp_first_in[t] = edge_index;
        exp_lane[t] = int'(dispatched % LANES);
        dispatched++;
        if (trace) $display("trace %0.1f ns cycle %0d: line %0d tag %0d set %0d taken, two %b", $realtime, edge_index,
                            r, t, send_item.set, exp_two[t]);
        lines_accepted++;
        if (auto_on) auto_left--;
      end
      if (first_accept_edge < 0) first_accept_edge = edge_index;
    end
    if (send_beat == rec_beats(r) - 1) begin
      if (!send_item.tag_err) exp_last_in[t] = edge_index;
      send_busy = 1'b0;
      send_gap = 0;
    end else begin
      send_beat++;
      send_gap = int'(send_item.beat_gap);
      junk_tag = 6'(random32());
      junk_set = random32() [0];
      junk_len = 7'(random32());
    end
  endfunction

  function automatic void drive_beat();
    int r;
    r = int'(send_item.rec);
    in_valid = 1'b1;
    in_last = send_beat == rec_beats(r) - 1;
    in_data = rec_beat(r, send_beat);
    // header fields only count on the first beat
    in_tag = send_beat == 0 || steady_header ? send_item.tag : junk_tag;
    in_set = send_beat == 0 || steady_header ? send_item.set : junk_set;
    in_len = send_beat == 0 || steady_header ? 7'(rec_len(r)) : junk_len;
  endfunction

  function automatic void sender_idle();
    in_valid = 1'b0;
    if (steady_header) return;
    in_last = random32() [0];
    in_data = {8{random32()}};
    in_tag = 6'(random32());
    in_set = random32() [0];
    in_len = 7'(random32());
  endfunction

  function automatic void sender_flush();
    send_busy = 1'b0;
    send_queue.delete();
    drove_valid = 1'b0;
    rel_seen = '0;
    rel_q = 0;
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 1'b0;
      auto_keyed[t] = 1'b0;
      held_of[t] = -1;
    end
    auto_end = auto_on ? longint'(auto_left) : 0;
    plan_q = auto_end;
    dispatched = 0;
    sender_idle();
  endfunction

  function automatic void sender_step(longint edge_next);
    item_t item;
    bit ok;
    logic [5:0] step;
    if (drove_valid && ready_seen) beat_taken(edge_next - 1);
    drove_valid = 1'b0;
    sender_edge = edge_next;

    // in_release, and the tags that it passes
    if (in_active === 1'b1) begin
      step = 6'(in_release - rel_seen);
      if (step > 6'd2) fail($sformatf("in_release jumps from %0d to %0d", rel_seen, in_release));
      for (int k = 0; k < int'(step); k++) begin
        int t;
        t = int'(6'(rel_seen + 6'(k)));
        if (!tag_busy[t]) fail($sformatf("in_release passes tag %0d, which was never sent", t));
        tag_busy[t] = 1'b0;
      end
      rel_seen = in_release;
      rel_q = rel_q + longint'(step);
    end

    if (in_active !== 1'b1) begin
      sender_idle();
      return;
    end

    if (!send_busy) begin
      ok = 1'b0;
      if (send_queue.size() > 0) begin
        item = send_queue[0];
        if (item.tag_err || (tag_in_window(item.tag) && !tag_busy[item.tag])) begin
          void'(send_queue.pop_front());
          ok = 1'b1;
        end
      end else if (auto_on && auto_left > 0) begin
        ok = pick_auto(item);
      end
      if (!ok) begin
        sender_idle();
        return;
      end
      send_item = item;
      send_busy = 1'b1;
      send_beat = 0;
      send_gap = int'(item.gap);
    end

    if (send_gap > 0) begin
      send_gap--;
      sender_idle();
      return;
    end
    if (send_beat == 1 && send_item.hold && !release_hold) begin
      sender_idle();
      return;
    end
    drive_beat();
    drove_valid = 1'b1;
    ready_seen = in_ready === 1'b1;
  endfunction

  // output channels and credits
  bit second_due [2];
  logic [5:0] second_tag [2];
  bit second_err [2];
  int choice [2][16];
  logic [5:0] rel_out = '0;
  longint lines_out = 0;
  longint lines_out_total = 0;
  longint last_out_edge = -1;
  int credit_mode [2];
  int credit_pct [2];
  int credit_budget [2];
  int receiver_depth [2];
  int gap_every = 0;
  int gap_cycles = 0;
  int gap_left [2];
  int gap_wait [2];
  int granted [2];
  int received [2];
  bit credit_wait_reset [2];
  int latency_max = 0;
  int latency_min = 1000;
  bit latency_on = 1'b0;
  bit latency_skip [64];
  int latency_lines = 0;
  int latency_where [5];
  // worst and count per lane, channel, beats and set
  int latency_worst [LANES][2][2][2];
  int latency_count [LANES][2][2][2];

  function automatic logic ch_valid(int c);
    return c == 0 ? out0_valid : out1_valid;
  endfunction

  function automatic logic ch_last(int c);
    return c == 0 ? out0_last : out1_last;
  endfunction

  function automatic logic ch_err(int c);
    return c == 0 ? out0_err : out1_err;
  endfunction

  function automatic logic [5:0] ch_tag(int c);
    return c == 0 ? out0_tag : out1_tag;
  endfunction

  function automatic logic [255:0] ch_data(int c);
    return c == 0 ? out0_data : out1_data;
  endfunction

  function automatic logic ch_active(int c);
    return c == 0 ? out0_active : out1_active;
  endfunction

  // a byte from an uncertain write may hold either value, the same for every read of that write's entry
  function automatic void check_beat(int c, logic [5:0] tag, int beat, logic [255:0] data);
    bit bad;
    logic [255:0] want;
    bad = 1'b0;
    want = exp_data_a[tag][256*beat +: 256];
    for (int j = 0; j < 32; j++) begin
      int i;
      int k;
      logic [7:0] got;
      i = 32 * beat + j;
      k = exp_source[tag][i];
      got = data[8*j +: 8];
      if (k < 0 || got === exp_data_a[tag][8*i +: 8]) begin
        if (got !== exp_data_a[tag][8*i +: 8]) bad = 1'b1;
        else if (k >= 0 && choice[c][k] == 2) bad = 1'b1;
        else if (k >= 0) choice[c][k] = 1;
      end else if (got === exp_data_b[tag][8*i +: 8] && choice[c][k] != 1) begin
        choice[c][k] = 2;
        want[8*j +: 8] = got;
      end else begin
        bad = 1'b1;
      end
    end
    if (bad) fail($sformatf("tag %0d (vector line %0d, taken at cycle %0d) beat %0d: data %h, expected %h", tag,
                            exp_rec[tag], exp_first_in[tag], beat, data, want));
  endfunction

  function automatic void first_beat(int c, longint edge_index);
    logic [5:0] tag;
    logic [255:0] data;
    tag = ch_tag(c);
    data = ch_data(c);
    if (tag !== rel_out) begin
      fail($sformatf("channel %0d: line %0d released, expected tag %0d next", c, tag, rel_out));
    end
    if (tag[0] !== 1'(c)) fail($sformatf("tag %0d on channel %0d", tag, c));
    if (ch_last(c) !== 1'b0) fail($sformatf("channel %0d: first beat of tag %0d has last set", c, tag));
    second_due[c] = 1'b1;
    second_tag[c] = tag;
    second_err[c] = ch_err(c);
    for (int k = 0; k < 16; k++) choice[c][k] = 0;
    rel_out = tag + 6'd1;
    lines_out++;
    lines_out_total++;
    if ($isunknown(tag) || !exp_valid[tag]) begin
      fail($sformatf("channel %0d: unexpected line with tag %0d", c, tag));
      return;
    end
    if (ch_err(c) !== exp_err[tag]) begin
      fail($sformatf("tag %0d (vector line %0d): err %b, expected %b", tag, exp_rec[tag], ch_err(c), exp_err[tag]));
    end else if (!exp_err[tag]) begin
      check_beat(c, tag, 0, data);
    end
    if (latency_on && !latency_skip[tag]) begin
      int latency;
      int lane;
      int beats;
      int set;
      latency = int'(edge_index - exp_last_in[tag]);
      lane = exp_lane[tag];
      beats = rec_beats(exp_rec[tag]);
      set = int'(exp_set[tag]);
      if (latency > latency_max) begin
        latency_max = latency;
        latency_where = '{lane, c, beats, set, int'(tag)};
      end
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_worst[lane][c][beats-1][set]) latency_worst[lane][c][beats-1][set] = latency;
      latency_count[lane][c][beats-1][set]++;
      latency_lines++;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("tag %0d: latency %0d cycles, over %0d", tag, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void second_beat(int c, longint edge_index);
    logic [5:0] tag;
    logic [255:0] data;
    tag = second_tag[c];
    data = ch_data(c);
    second_due[c] = 1'b0;
    if (ch_tag(c) !== tag) fail($sformatf("channel %0d: second beat has tag %0d, first had %0d", c, ch_tag(c), tag));
    if (ch_last(c) !== 1'b1) fail($sformatf("channel %0d: second beat of tag %0d without last", c, tag));
    if (ch_err(c) !== second_err[c]) fail($sformatf("channel %0d: err differs between the beats of tag %0d", c, tag));
    if (!exp_valid[tag]) return;
    if (!exp_err[tag] && ch_err(c) === 1'b0) check_beat(c, tag, 1, data);
    exp_valid[tag] = 1'b0;
    exp_count--;
    last_out_edge = edge_index;
  endfunction

  function automatic void monitor_step(longint edge_index);
    int firsts [$];
    for (int c = 0; c < 2; c++) begin
      if (ch_active(c) !== 1'b1) begin
        if (ch_valid(c) !== 1'b0) fail($sformatf("out%0d_valid is %b while out%0d_active is low", c, ch_valid(c), c));
        second_due[c] = 1'b0;
        granted[c] = 0;
        received[c] = 0;
        credit_wait_reset[c] = 1'b0;
        continue;
      end
      if (ch_valid(c) === 1'b1) begin
        // credits counted up to the previous edge are all the core could have seen
        if (!second_due[c] && granted[c] - received[c] < 2)
          fail($sformatf("channel %0d starts a line with %0d credits", c, granted[c] - received[c]));
        received[c]++;
        if (received[c] > granted[c]) fail($sformatf("channel %0d sends a beat without a credit", c));
        if (second_due[c]) second_beat(c, edge_index);
        else firsts.push_back(c);
      end else if (ch_valid(c) !== 1'b0) begin
        fail($sformatf("out%0d_valid is %b", c, ch_valid(c)));
      end else if (second_due[c]) begin
        fail($sformatf("channel %0d: second beat of tag %0d missing", c, second_tag[c]));
        second_due[c] = 1'b0;
      end
    end
    if (firsts.size() == 2 && 6'(out1_tag - rel_out) < 6'(out0_tag - rel_out)) begin
      first_beat(1, edge_index);
      first_beat(0, edge_index);
    end else begin
      foreach (firsts[i]) first_beat(firsts[i], edge_index);
    end
  endfunction

  // receiver of the workload: drains a beat each cycle, except in gaps of gap_cycles
  function automatic bit receiver_drains(int c);
    if (gap_cycles <= 0) return 1'b1;
    if (gap_left[c] > 0) begin
      gap_left[c]--;
      return 1'b0;
    end
    if (gap_wait[c] > 0) begin
      gap_wait[c]--;
      return 1'b1;
    end
    gap_left[c] = gap_cycles - 1;
    gap_wait[c] = random_range(gap_every / 2, gap_every + gap_every / 2);
    return 1'b0;
  endfunction

  function automatic void credit_step();
    for (int c = 0; c < 2; c++) begin
      bit give;
      bit drains;
      give = 1'b0;
      drains = credit_mode[c] == CREDIT_GAPS && ch_active(c) === 1'b1 ? receiver_drains(c) : 1'b0;
      if (ch_active(c) === 1'b1 && granted[c] - received[c] < CREDIT_MAX && !credit_wait_reset[c]) begin
        case (credit_mode[c])
          CREDIT_PROMPT: give = 1'b1;
          CREDIT_RANDOM: give = random_pct(credit_pct[c]);
          CREDIT_BUDGET: give = credit_budget[c] > 0;
          CREDIT_GAPS: give = drains && granted[c] - received[c] < receiver_depth[c];
          default: give = 1'b0;
        endcase
      end
      if (give) begin
        granted[c]++;
        if (credit_mode[c] == CREDIT_BUDGET) credit_budget[c]--;
      end
      if (c == 0) out0_credit = give;
      else out1_credit = give;
    end
  endfunction

  // core domain checks, all at the falling clk edge
  bit core_was_active = 1'b0;
  bit flush_due = 1'b0;
  int inactive_after_rise = 0;

  function automatic void flush_lines();
    for (int t = 0; t < 64; t++) exp_valid[t] = 1'b0;
    exp_count = 0;
    rel_out = '0;
    lines_out = 0;
    second_due[0] = 1'b0;
    second_due[1] = 1'b0;
    // registers of the core domain restart too
    status_exp = '0;
    status_dc = '0;
    ecc_flip_now = '0;
  endfunction

  always @(negedge clk) begin
    longint edge_next;
    edge_next = cycle + 1;
    if (checks_on) begin
      if (rst_low_edges >= 4 || (rst_high_edges >= 1 && rst_high_edges <= 2)) begin
        if (in_ready !== 1'b0 || in_active !== 1'b0 || out0_active !== 1'b0 || out1_active !== 1'b0
            || out0_valid !== 1'b0 || out1_valid !== 1'b0)
          fail($sformatf("core reset: in_ready %b in_active %b out_active %b%b out_valid %b%b", in_ready, in_active,
                         out1_active, out0_active, out1_valid, out0_valid));
      end
      if (in_active === 1'b0 && in_ready !== 1'b0) fail("in_ready high while in_active is low");
      if (rst_n && in_active !== 1'b1) begin
        inactive_after_rise++;
        if (inactive_after_rise == 12) fail("in_active does not rise after the core reset");
      end else begin
        inactive_after_rise = 0;
      end
      if (scan_out !== '0) fail("scan_out is not low in functional mode");
      if ($isunknown({in_ready, in_active, out0_active, out1_active, out0_valid, out1_valid}))
        fail("unknown value on a control output");
      if (in_active === 1'b1 && $isunknown(in_release)) fail("in_release unknown");

      if (core_was_active && in_active !== 1'b1) flush_due = 1'b1;
      if (flush_due && in_active !== 1'b1 && out0_active !== 1'b1 && out1_active !== 1'b1) begin
        flush_lines();
        sender_flush();
        flush_due = 1'b0;
      end
      core_was_active = in_active === 1'b1;

      monitor_step(edge_next);
      credit_step();
      if (!flush_due) sender_step(edge_next);
      else sender_idle();
    end
  end

  // APB side checks
  int apb_low_edges = 0;
  bit irq_check = 1'b0;
  bit irq_expect = 1'b0;
  real irq_since = 0.0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) apb_low_edges <= apb_low_edges + 1;
    else apb_low_edges <= 0;
  end

  always @(negedge apb_pclk) begin
    if (checks_on) begin
      if (apb_low_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0))
        fail($sformatf("APB reset: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, irq));
      if (apb_presetn && $isunknown({apb_pready, irq})) fail("unknown pready or irq");
      if (irq_check && apb_presetn && $realtime - irq_since > 4.0 * APB_PERIOD && irq !== irq_expect)
        fail($sformatf("irq is %b, expected %b", irq, irq_expect));
    end
  end

  function automatic void expect_irq(bit level);
    irq_check = 1'b1;
    irq_expect = level;
    irq_since = $realtime;
  endfunction

  // APB master
  real apb_free_time = -1.0;
  real xfer_start = 0.0;
  real xfer_end = 0.0;
  longint xfer_end_cycle = 0;
  bit expect_cancel = 1'b0;

  function automatic bit is_table(logic [12:0] addr);
    return addr[12] == 1'b1;
  endfunction

  // a transfer that overlaps a core reset may fail, and carries out nothing if it began inside it
  function automatic real core_rise_or_now();
    return core_rise_time < core_fall_time ? $realtime + 1000.0 : core_rise_time;
  endfunction

  function automatic bit core_reset_overlaps(real start, real finish);
    return core_fall_time >= 0.0 && start <= core_rise_or_now() + BRIDGE_LAG && finish >= core_fall_time;
  endfunction

  function automatic bit began_in_core_reset(real start);
    return core_fall_time >= 0.0 && start >= core_fall_time + 4.0 * period && start <= core_rise_or_now();
  endfunction

  // one process drives the bus; tasks hand it a request and wait for the result
  bit request_valid = 1'b0;
  bit request_write = 1'b0;
  logic [12:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] reply_data = '0;
  // The write order is set where a line leaves the input buffer, so a line taken at the port and not yet
  // released when a table write starts may decode with either word, the same one for every read of the entry.
  function automatic void widen_pending(bit set, int entry, logic [31:0] word);
    int k;
    bit used;
    k = widen_next;
    used = 1'b0;
    for (int t = 0; t < 64; t++) begin
      if (!exp_valid[t] || exp_err[t] || exp_set[t] != set || exp_counted[t]) continue;
      if ((second_due[0] && second_tag[0] == 6'(t)) || (second_due[1] && second_tag[1] == 6'(t))) continue;
      for (int i = 0; i < 64; i++) begin
        if (rec_state(exp_rec[t], i) != entry || exp_source[t][i] >= 0) continue;
        if (word[7:0] == exp_data_a[t][8*i +: 8]) continue;
        exp_data_b[t][8*i +: 8] = word[7:0];
        exp_source[t][i] = k;
        used = 1'b1;
      end
    end
    if (used) widen_next = widen_next == 15 ? 9 : widen_next + 1;
  endfunction

  int reply_result = 0;

  initial begin
    int waits;
    bit set;
    int entry;
    int result;
    logic [31:0] rdata;
    forever begin
      wait (request_valid);
      if ($realtime != apb_free_time) @(negedge apb_pclk);
      while (!apb_presetn) @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_addr;
      apb_pwdata = request_write ? request_wdata : random32();
      xfer_start = $realtime;
      if (trace) $display("trace %0.1f ns cycle %0d: APB %s %h data %h", $realtime, cycle,
                          request_write ? "write" : "read", request_addr, request_wdata);
      set = request_addr[11];
      entry = int'(request_addr[10:2]);
      if (request_write && is_table(request_addr)) begin
        widen_pending(set, entry, request_wdata);
        inflight_valid = 1'b1;
        inflight_set = set;
        inflight_entry = entry;
        inflight_word = request_wdata;
      end
      result = APB_ABORTED;
      rdata = '0;
      @(negedge apb_pclk);
      waits = 0;
      if (apb_presetn) begin
        apb_penable = 1'b1;
        forever begin
          if (!apb_presetn) break;
          if (apb_pready === 1'b1) begin
            rdata = apb_prdata;
            result = apb_pslverr === 1'b1 ? APB_ERROR : APB_OKAY;
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("pslverr unknown at completion");
            break;
          end
          waits++;
          if (waits == 2000) fail($sformatf("APB transfer to %h does not complete", request_addr));
          @(negedge apb_pclk);
        end
      end
      xfer_end = $realtime;
      xfer_end_cycle = cycle;
      // deep inside a core reset the bridge answers without waiting for the core
      if (result == APB_ERROR && xfer_start >= core_fall_time + RESET_MIN && rst_n === 1'b0
          && xfer_end - xfer_start > 3.0 * APB_PERIOD)
        fail($sformatf("transfer during a core reset takes %0d ns", int'(xfer_end - xfer_start)));
      if (result != APB_ABORTED) begin
        @(negedge apb_pclk);
        if ((request_write || result == APB_ERROR) && rdata !== '0)
          fail($sformatf("prdata %h on a write or an error, address %h", rdata, request_addr));
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_free_time = $realtime;
      if (trace) $display("trace %0.1f ns cycle %0d: APB done, result %0d data %h", $realtime, cycle, result, rdata);

      if (request_write && request_addr[12:2] == REG_ECC_FLIP[12:2] && result == APB_OKAY)
        ecc_flip_now = request_wdata[26:0];
      if (request_write && is_table(request_addr)) begin
        inflight_valid = 1'b0;
        if (result == APB_OKAY) begin
          shadow_write(set, entry, request_wdata);
        end else if (result == APB_ERROR) begin
          if (!began_in_core_reset(xfer_start)) shadow_ambiguous(set, entry, request_wdata);
        end else if (!expect_cancel) begin
          shadow_ambiguous(set, entry, request_wdata);
        end
      end
      reply_data = rdata;
      reply_result = result;
      request_valid = 1'b0;
    end
  end

  task automatic apb_xfer(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int result);
    while (request_valid) @(negedge apb_pclk);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_valid = 1'b1;
    wait (!request_valid);
    rdata = reply_data;
    result = reply_result;
  endtask

  task automatic apb_write(logic [12:0] addr, logic [31:0] data, output int result);
    logic [31:0] rdata;
    apb_xfer(1'b1, addr, data, rdata, result);
  endtask

  task automatic apb_read(logic [12:0] addr, output logic [31:0] data, output int result);
    apb_xfer(1'b0, addr, '0, data, result);
  endtask

  // register access that must succeed
  task automatic write_ok(logic [12:0] addr, logic [31:0] data);
    int result;
    apb_write(addr, data, result);
    if (result != APB_OKAY) fail($sformatf("write of %h to %h: result %0d", data, addr, result));
  endtask

  task automatic read_check(logic [12:0] addr, logic [31:0] want, string what);
    int result;
    logic [31:0] data;
    apb_read(addr, data, result);
    if (result != APB_OKAY) fail($sformatf("read of %s: result %0d", what, result));
    else if (data !== want) fail($sformatf("%s reads %h, expected %h", what, data, want));
  endtask

  task automatic read_value(logic [12:0] addr, output logic [31:0] data);
    int result;
    apb_read(addr, data, result);
    if (result != APB_OKAY) fail($sformatf("read of %h: result %0d", addr, result));
  endtask

  task automatic expect_error(bit write, logic [12:0] addr);
    int result;
    logic [31:0] data;
    apb_xfer(write, addr, random32(), data, result);
    if (result != APB_ERROR) fail($sformatf("%s of %h: result %0d, expected pslverr", write ? "write" : "read", addr,
                                            result));
  endtask

  function automatic logic [12:0] table_addr(bit set, int entry);
    return 13'h1000 + (set ? 13'h800 : 13'h0) + 13'(4 * entry);
  endfunction

  task automatic table_write(bit set, int entry, logic [31:0] word);
    write_ok(table_addr(set, entry), word);
  endtask

  task automatic load_table(bit set, int table_id, logic [ENTRIES-1:0] mask);
    for (int u = 0; u < ENTRIES; u++) begin
      if (mask[u]) table_write(set, u, table_word(table_id, u));
    end
  endtask

  function automatic logic [ENTRIES-1:0] entries_of(int r);
    logic [ENTRIES-1:0] mask;
    mask = '0;
    for (int i = 0; i < 64; i++) mask[rec_state(r, i)] = 1'b1;
    return mask;
  endfunction

  task automatic check_status(string where);
    logic [31:0] data;
    read_value(REG_STATUS, data);
    if ((data[3:0] & ~status_dc) !== (status_exp & ~status_dc) || data[31:4] !== '0)
      fail($sformatf("%s: STATUS %h, expected %h", where, data, status_exp));
  endtask

  task automatic clear_status();
    write_ok(REG_STATUS, 32'hF);
    status_exp = '0;
    status_dc = '0;
    read_check(REG_STATUS, 32'h0, "STATUS after clearing");
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  function automatic bit drained();
    return send_queue.size() == 0 && !send_busy && !(auto_on && auto_left > 0) && exp_count == 0
           && !second_due[0] && !second_due[1];
  endfunction

  task automatic wait_drain(int limit, string where);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf({"%s: traffic does not drain (queue %0d, lines waiting %0d, next release %0d, in_release %0d, ",
                        "credits %0d/%0d)"}, where, send_queue.size(), exp_count, rel_out, in_release,
                       granted[0] - received[0], granted[1] - received[1]));
        return;
      end
    end
    auto_on = 1'b0;
    wait_cycles(4);
  endtask

  task automatic wait_active();
    int waited;
    waited = 0;
    while (!(in_active === 1'b1 && out0_active === 1'b1 && out1_active === 1'b1 && !flush_due)) begin
      @(negedge clk);
      waited++;
      if (waited == 200) begin
        fail("core domain does not become active");
        return;
      end
    end
  endtask

  // counters and registers that mirror the traffic, at a quiet point
  task automatic check_counts(string where);
    logic [31:0] data;
    read_value(REG_LINES, data);
    if (data !== 32'(lines_out)) fail($sformatf("%s: LINES %0d, expected %0d", where, data, lines_out));
    read_value(REG_RELEASE, data);
    if (data !== {26'h0, 6'(lines_out)}) fail($sformatf("%s: RELEASE %0d, expected %0d", where, data, 6'(lines_out)));
    if (in_release !== 6'(lines_out)) fail($sformatf("%s: in_release %0d, expected %0d", where, in_release,
                                                     6'(lines_out)));
  endtask

  // credits of a new mode, from the first active cycle after the next core reset
  function automatic void set_credits_after_reset(int c, int mode, int value);
    credit_wait_reset[c] = 1'b1;
    set_credits(c, mode, value);
  endfunction

  function automatic void set_credits(int c, int mode, int value);
    credit_mode[c] = mode;
    if (mode == CREDIT_RANDOM) credit_pct[c] = value;
    if (mode == CREDIT_BUDGET) credit_budget[c] = value;
    if (mode == CREDIT_GAPS) begin
      receiver_depth[c] = value;
      gap_left[c] = 0;
      gap_wait[c] = random_range(0, gap_every);
    end
  endfunction

  function automatic void start_auto(int count, bit set0, bit set1, int reorder, int idle_pct, int beat_gap_pct);
    if ((set0 && pool_n[0] == 0) || (set1 && pool_n[1] == 0)) fail("bench: random traffic with no lines to draw");
    auto_sets[0] = set0;
    auto_sets[1] = set1;
    auto_reorder = reorder;
    auto_idle_pct = idle_pct;
    auto_beat_gap_pct = beat_gap_pct;
    auto_end = plan_q + count;
    plan_q = auto_end;
    auto_left = count;
    auto_on = 1'b1;
  endfunction

  function automatic void pool_add(bit set, int table_id);
    for (int i = 0; i < normal_n[table_id] && pool_n[set] < MAX_RECORDS; i++) begin
      auto_pool[set][pool_n[set]] = normal_recs[table_id][i];
      pool_n[set]++;
    end
  endfunction

  function automatic int pick(int table_id);
    return normal_recs[table_id][random_range(0, normal_n[table_id] - 1)];
  endfunction

  // a line that reads entry u, or -1
  function automatic int line_reading(int table_id, bit set, int u);
    int start;
    int n;
    n = normal_n[table_id];
    start = random_range(0, n - 1);
    for (int k = 0; k < n; k++) begin
      int r;
      r = normal_recs[table_id][(start + k) % n];
      if (entries_of(r)[u]) return r;
    end
    return -1;
  endfunction

  // send lines in turn with a random order inside the window, then wait for them
  task automatic send_lines(int recs [$], bit sets [$], int limit);
    logic [5:0] tags [$];
    int order [$];
    foreach (recs[i]) tags.push_back(next_tag());
    foreach (recs[i]) order.push_back(i);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int tmp;
      j = random_range(0, i);
      tmp = order[i];
      order[i] = order[j];
      order[j] = tmp;
    end
    // keep the shuffle inside one window so that the head never blocks forever
    for (int base = 0; base < order.size(); base += WINDOW) begin
      int chunk [$];
      for (int i = 0; i < order.size(); i++) begin
        if (order[i] >= base && order[i] < base + WINDOW) chunk.push_back(order[i]);
      end
      foreach (chunk[i]) plan_item(recs[chunk[i]], tags[chunk[i]], sets[chunk[i]], 0, 0, 1'b0, 1'b0);
    end
    if (limit > 0) wait_drain(limit, "send_lines");
  endtask

  // lines in the given order, so that consecutive lines go to consecutive lanes
  task automatic send_in_order(int recs [$], bit sets [$], int limit);
    foreach (recs[i]) plan_item(recs[i], next_tag(), sets[i], 0, 0, 1'b0, 1'b0);
    if (limit > 0) wait_drain(limit, "send_in_order");
  endtask

  task automatic send_one(int r, bit set);
    int recs [$];
    bit sets [$];
    recs.push_back(r);
    sets.push_back(set);
    send_lines(recs, sets, 400);
  endtask

  // both resets from time 0 at the minimum length, released in a seed-dependent order
  task automatic power_up();
    real core_release;
    real apb_release;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_fall_time = 0.0;
    apb_fall_time = 0.0;
    core_release = reset_slot(RESET_MIN + real'(random_range(0, 20)));
    apb_release = reset_slot(RESET_MIN + real'(random_range(0, 20)));
    fork
      begin
        #(RESET_MIN - 0.1);
        checks_on = 1'b1;
      end
      begin
        #(core_release);
        rst_n = 1'b1;
        core_rise_time = $realtime;
      end
      begin
        #(apb_release);
        apb_presetn = 1'b1;
      end
    join
    wait_active();
  endtask

  function automatic int pick_len(int table_id, int low, int high);
    int n;
    int start;
    n = normal_n[table_id];
    start = random_range(0, n - 1);
    for (int k = 0; k < n; k++) begin
      int r;
      r = normal_recs[table_id][(start + k) % n];
      if (rec_len(r) >= low && rec_len(r) <= high) return r;
    end
    return normal_recs[table_id][start];
  endfunction

  function automatic void shuffle_ints(ref int values [$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j;
      int tmp;
      j = random_range(0, i);
      tmp = values[i];
      values[i] = values[j];
      values[j] = tmp;
    end
  endfunction

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || send_busy) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail("sender stuck: a line is not taken");
        return;
      end
    end
  endtask

  // sustained traffic, and the activity for power
  task automatic test_workload();
    int count;
    int reorder;
    int depth;
    real per_line;
    count = 2000;
    void'($value$plusargs("lines=%d", count));
    load_table(0, TABLE_A, '1);
    load_table(1, TABLE_M, table_need[TABLE_M]);
    pool_add(0, TABLE_A);
    pool_add(1, TABLE_M);
    wait_cycles(10);
    first_accept_edge = -1;
    $display("FIGURE workload_start_ns %0d", $time);

    // severity
    reorder = 64;
    hold_every = 32;
    hold_cycles = 104;
    depth = 8;
    gap_every = 256;
    gap_cycles = 40;
    void'($value$plusargs("reorder=%d", reorder));
    void'($value$plusargs("hold_every=%d", hold_every));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("receiver_depth=%d", depth));
    void'($value$plusargs("gap_every=%d", gap_every));
    void'($value$plusargs("gap_cycles=%d", gap_cycles));
    $display("workload: reorder %0d, one read in %0d held %0d cycles, %0d credits, gaps of %0d cycles every %0d",
             reorder, hold_every, hold_cycles, depth, gap_cycles, gap_every);
    set_credits(0, CREDIT_GAPS, depth);
    set_credits(1, CREDIT_GAPS, depth);
    start_auto(count, 1'b1, 1'b1, reorder, 0, 0);
    wait_drain(count * 20, "workload");
    $display("FIGURE workload_end_ns %0d", $time);
    hold_every = 0;
    set_credits(0, CREDIT_PROMPT, 0);
    set_credits(1, CREDIT_PROMPT, 0);
    per_line = real'(last_out_edge - first_accept_edge) / real'(count);
    $display("workload: %0d lines from cycle %0d to %0d", count, first_accept_edge, last_out_edge);
    $display("FIGURE cycles_per_line %0.3f", per_line);
    check_counts("workload");
    check_status("workload");
    error_lines();
  endtask

  // one line at a time, no contention
  task automatic wait_out(logic [5:0] tag, int limit);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || send_busy || exp_valid[tag] || second_due[tag[0]]) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("latency: tag %0d does not come out", tag));
        return;
      end
    end
  endtask

  function automatic int pick_beats(int table_id, int beats);
    int r;
    r = beats == 1 ? pick_len(table_id, 1, 32) : pick_len(table_id, 33, 64);
    if (rec_beats(r) != beats) fail($sformatf("bench: no %0d-beat line of table %0d", beats, table_id));
    return r;
  endfunction

  // Lines alone in the block go to lanes in turn, so tag and lane keep their parity. A parked line, sent
  // ahead with a tag 16 places on, takes a lane without taking the next tag and swaps the parity until its
  // turn. It waits done in the scoreboard and delays no other line. Each lane and channel gets four lines,
  // one of each length and set.
  task automatic test_latency();
    longint q;
    logic [5:0] parked;
    int runs [3];
    int next_combo [LANES][2];
    // the same lines decode to other symbols in set 1
    load_table(0, TABLE_M, table_need[TABLE_M]);
    load_table(1, TABLE_M_ALT, table_need[TABLE_M_ALT]);
    wait_cycles(20);
    for (int k = 0; k < LANES; k++) begin
      next_combo[k] = '{0, 0};
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 2; b++) begin
          latency_worst[k][c][b] = '{0, 0};
          latency_count[k][c][b] = '{0, 0};
        end
      end
    end
    runs = '{32, 16, 16};
    latency_on = 1'b1;
    q = 0;
    for (int run = 0; run < 3; run++) begin
      if (run > 0) begin
        parked = 6'(q + runs[run]);
        latency_skip[parked] = 1'b1;
        plan_item(pick(TABLE_M), parked, 1'b0, 0, 0, 1'b0, 1'b0);
        wait_sent(200);
        wait_cycles(50);
      end
      for (int i = 0; i < runs[run]; i++) begin
        logic [5:0] tag;
        int lane;
        int combo;
        bit set;
        int r;
        tag = 6'(q);
        lane = int'(dispatched % LANES);
        combo = next_combo[lane][tag[0]];
        next_combo[lane][tag[0]] = (combo + 1) % 4;
        set = combo >= 2;
        r = pick_beats(TABLE_M, combo % 2 + 1);
        plan_item(r, tag, set, 0, 0, 1'b0, 1'b0);
        wait_out(tag, 400);
        wait_cycles(random_range(3, 12));
        q++;
      end
      if (run > 0) begin
        wait_out(parked, 400);
        latency_skip[parked] = 1'b0;
        q++;
      end
    end
    latency_on = 1'b0;

    $display("latency: %0d lines, %0d to %0d cycles", latency_lines, latency_min, latency_max);
    $display("latency: worst %0d cycles at lane %0d, channel %0d, beats %0d, set %0d, tag %0d", latency_max,
             latency_where[0], latency_where[1], latency_where[2], latency_where[3], latency_where[4]);
    $display("latency: worst cycles (lines) by lane and channel");
    $display("  lane  channel  1 beat set 0  2 beats set 0  1 beat set 1  2 beats set 1");
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 2; c++) begin
        string row;
        row = $sformatf("  %4d  %7d", k, c);
        for (int set = 0; set < 2; set++) begin
          for (int b = 0; b < 2; b++) begin
            row = {row, $sformatf("  %8d (%0d)", latency_worst[k][c][b][set], latency_count[k][c][b][set])};
            if (latency_count[k][c][b][set] == 0)
              fail($sformatf("latency: no line of %0d beats and set %0d on lane %0d, channel %0d", b + 1, set, k, c));
          end
        end
        $display("%s", row);
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    check_counts("latency");
  endtask

  int sweep_count = 0;

  function automatic logic [31:0] other_word(bit set, int u, int base, int alt);
    return shadow_word[set][u] == table_word(base, u) ? table_word(alt, u) : table_word(base, u);
  endfunction

  int behind_min = 1000;
  int behind_max = 0;

  // a line alone in decode in its set, then a write to an entry that it reads near its end; in an idle block the
  // line is counted at the edge after its first beat, before the write starts, so it decodes with the old word
  // and the write cannot complete before the line's edge 41
  task automatic write_behind_line(logic [5:0] tag, bit set);
    int r;
    int u;
    logic [31:0] word;
    longint last_in;
    u = -1;
    for (int attempt = 0; attempt < 20 && u < 0; attempt++) begin
      r = pick(set ? TABLE_N : TABLE_M);
      for (int i = 63; i >= 56 && u < 0; i--) begin
        int v;
        v = rec_state(r, i);
        word = set ? other_word(1'b1, v, TABLE_N, TABLE_N_ALT) : other_word(1'b0, v, TABLE_M, TABLE_M_ALT);
        if (word[7:0] != shadow_word[set][v][7:0]) u = v;
      end
    end
    if (u < 0) begin
      fail("bench: no line reads an entry with another symbol near its end");
      return;
    end
    plan_item(r, tag, set, 0, 0, 1'b0, 1'b0);
    wait_sent(200);
    wait_cycles(2);
    exp_counted[tag] = 1'b1;
    last_in = exp_last_in[tag];
    table_write(set, u, word);
    if (int'(xfer_end_cycle - last_in) < behind_min) behind_min = int'(xfer_end_cycle - last_in);
    if (int'(xfer_end_cycle - last_in) > behind_max) behind_max = int'(xfer_end_cycle - last_in);
    if (xfer_end_cycle < last_in + 41)
      fail($sformatf("write to set %0d ends at cycle %0d, before the decode of tag %0d (last beat at cycle %0d)",
                     set, xfer_end_cycle, tag, last_in));
  endtask

  // table writes against traffic
  task automatic test_tables();
    int worst;
    int order [$];

    load_table(0, TABLE_M, table_need[TABLE_M]);
    load_table(1, TABLE_N, table_need[TABLE_N]);
    pool_add(0, TABLE_M);
    pool_add(1, TABLE_N);

    // rewrite of the idle set during traffic on the other
    start_auto(1000, 1'b0, 1'b1, WINDOW / 2, 30, 10);
    worst = 0;
    for (int u = 0; u < ENTRIES; u++) begin
      if (!table_need[TABLE_M][u]) continue;
      table_write(0, u, table_word(TABLE_M_ALT, u));
      if (int'(xfer_end - xfer_start) > worst) worst = int'(xfer_end - xfer_start);
    end
    $display("tables: idle-set rewrite, longest write %0d ns, %0d lines still to send", worst, auto_left);
    if (auto_left == 0) fail("bench: traffic ended before the rewrite");
    if (worst > 150) fail($sformatf("a write to the idle set waits %0d ns", worst));
    wait_drain(20000, "idle-set rewrite");

    // the rewrite changes the decoded bytes of set 0
    start_auto(120, 1'b1, 1'b1, WINDOW - 1, 10, 10);
    wait_drain(20000, "after rewrite");

    // writes to the sets in use, in random order
    for (int u = 0; u < ENTRIES; u++) if (table_need[TABLE_M][u] || table_need[TABLE_N][u]) order.push_back(u);
    shuffle_ints(order);
    start_auto(1200, 1'b1, 1'b1, WINDOW - 1, 30, 20);
    for (int i = 0; i < 48; i++) begin
      int u;
      bit set;
      u = order[i];
      set = table_need[TABLE_N][u];
      table_write(set, u, set ? other_word(1'b1, u, TABLE_N, TABLE_N_ALT) : other_word(1'b0, u, TABLE_M, TABLE_M_ALT));
      if (random_pct(20)) wait_apb_cycles(random_range(1, 6));
    end
    if (auto_left == 0) fail("bench: traffic ended before the in-use writes");
    wait_drain(40000, "sets in use");

    // table writes in each cycle around a line's acceptance; the write starts about 20 cycles in, and on odd
    // steps 30 to 50 cycles in, behind 16 to 18 lines of the other set that fill every lane's ingress entries,
    // so that the line can wait at the input after it is taken
    for (int k = 0; k < 72; k++) begin
      int r;
      int u;
      bit set;
      set = k % 4 == 3;
      r = pick(set ? TABLE_N : TABLE_M);
      u = rec_state(r, random_range(0, 63));
      @(negedge apb_pclk);
      if (k % 2 == 1) begin
        for (int i = 0; i < LANES * 2 + k / 32; i++)
          plan_item(pick(set ? TABLE_M : TABLE_N), next_tag(), !set, 0, 0, 1'b0, 1'b0);
      end
      plan_item(r, next_tag(), set, k % 2 == 1 ? k / 2 % 8 : k + 1, k % 3 == 0 ? random_range(0, 24) : 0, 1'b0, 1'b0);
      wait_apb_cycles(k % 2 == 1 ? 2 + k / 2 % 3 : 1);
      table_write(set, u, set ? other_word(1'b1, u, TABLE_N, TABLE_N_ALT) : other_word(1'b0, u, TABLE_M, TABLE_M_ALT));
      wait_drain(2000, $sformatf("write around acceptance, step %0d", k));
      sweep_count++;
    end

    // a new table in set 1 during traffic on set 0, with noise in the ignored bits
    start_auto(1000, 1'b1, 1'b0, WINDOW - 1, 30, 0);
    load_table(1, TABLE_N_ALT, table_need[TABLE_N]);
    if (auto_left == 0) fail("bench: traffic ended before the load of set 1");
    wait_drain(20000, "load of set 1");
    start_auto(200, 1'b1, 1'b1, WINDOW - 1, 0, 0);
    wait_drain(20000, "set 1 rewritten");

    // a write behind a line of its set in every lane and buffer, with both sets in each; the oldest tag goes
    // last, so the lines before it keep their buffers, and a held header names the other set before each line
    steady_header = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      logic [5:0] oldest;
      send_one(pick(TABLE_N), 1'b1);
      oldest = next_tag();
      for (int j = 0; j < WINDOW - 1; j++) write_behind_line(next_tag(), 1'(j % 2));
      write_behind_line(oldest, 1'b1);
      wait_drain(4000, "writes behind a line");
    end
    steady_header = 1'b0;
    $display("tables: writes behind a line end %0d to %0d cycles after its last beat", behind_min, behind_max);
    check_counts("tables");
    check_status("tables");
  endtask

  // tag window and tag errors
  task automatic table_write_after_tag_error(bit set, string kind);
    int u;
    real start;
    u = rec_state(pick(set ? TABLE_N : TABLE_M), random_range(0, 63));
    wait_sent(200);
    wait_cycles(10);
    start = $realtime;
    table_write(set, u, shadow_word[set][u]);
    if ($realtime - start > 2000.0) fail($sformatf("table write after a %s tag error waits %0d ns", kind,
                                                   int'($realtime - start)));
  endtask

  task automatic tag_error(logic [5:0] tag, bit set, string kind);
    plan_item(pick(set ? TABLE_N : TABLE_M), tag, set, 0, 0, 1'b1, 1'b0);
    table_write_after_tag_error(set, kind);
    check_status($sformatf("%s tag error", kind));
    clear_status();
  endtask

  // lines for every tag of the window from first, in random order; the window edge may go first
  task automatic fill_window(logic [5:0] first, bit edge_first, bit skip_first);
    int order [$];
    for (int i = skip_first ? 1 : 0; i < WINDOW; i++) order.push_back(i);
    shuffle_ints(order);
    if (edge_first) plan_item(pick(TABLE_M), first + 6'(WINDOW - 1), 1'b0, 0, 0, 1'b0, 1'b0);
    foreach (order[i]) begin
      bit set;
      if (edge_first && order[i] == WINDOW - 1) continue;
      set = random_pct(40);
      plan_item(pick(set ? TABLE_N : TABLE_M), first + 6'(order[i]), set, random_range(0, 2), 0, 1'b0, 1'b0);
    end
    plan_q = plan_q + WINDOW;
  endtask

  task automatic test_tags();
    logic [5:0] base;
    load_table(0, TABLE_M, table_need[TABLE_M]);
    load_table(1, TABLE_N, table_need[TABLE_N]);

    // with no credits at all the window fills every line buffer
    set_credits(0, CREDIT_HOLD, 0);
    set_credits(1, CREDIT_HOLD, 0);
    core_reset(RESET_MIN);
    wait_active();
    for (int pass = 0; pass < 4; pass++) begin
      // later passes hold the window back by its first tag instead, and pass 3 crosses the tag wrap
      base = 6'(plan_q);
      fill_window(base, pass == 1, pass > 0);
      wait_sent(2000);
      wait_cycles(120);
      if (in_release !== base) fail($sformatf("in_release moves to %0d while tag %0d is missing or has no credits",
                                              in_release, base));

      tag_error(base + 6'(WINDOW), 1'b0, "ahead of the window");
      tag_error(base + 6'(WINDOW + 7 * pass), 1'b1, "far ahead of the window");
      tag_error(base - 6'd1, 1'b0, "behind the window");
      tag_error(base + 6'(random_range(1, WINDOW - 1)), 1'b0, "duplicate");
      tag_error(base + 6'(random_range(1, WINDOW - 1)), 1'b1, "duplicate");

      if (pass > 0) plan_item(pick(TABLE_M), base, 1'b0, 0, 0, 1'b0, 1'b0);
      set_credits(0, CREDIT_PROMPT, 0);
      set_credits(1, CREDIT_PROMPT, 0);
      wait_drain(4000, "window release");
      check_counts("tags");
    end

    // a duplicate right behind its original, still in the input buffer
    for (int i = 0; i < 4; i++) begin
      logic [5:0] tag;
      tag = next_tag();
      plan_item(pick(TABLE_M), tag, 1'b0, 0, 0, 1'b0, 1'b0);
      plan_item(pick(TABLE_M), tag, 1'b0, 0, 0, 1'b1, 1'b0);
    end
    wait_drain(2000, "duplicates");
    check_status("duplicate behind its original");
    clear_status();

    // random traffic across the window, with random credit stalls
    pool_add(0, TABLE_M);
    pool_add(1, TABLE_N);
    set_credits(0, CREDIT_RANDOM, 40);
    set_credits(1, CREDIT_RANDOM, 40);
    start_auto(300, 1'b1, 1'b1, WINDOW - 1, 10, 10);
    wait_drain(30000, "tags random");
    check_counts("tags");
    check_status("tags");
  endtask

  // credits
  task automatic test_credits();
    int recs [$];
    bit sets [$];
    load_table(0, TABLE_M, table_need[TABLE_M]);
    load_table(1, TABLE_N, table_need[TABLE_N]);
    pool_add(0, TABLE_M);
    pool_add(1, TABLE_N);

    // each channel stalled alone, from a core reset that takes every credit back
    for (int c = 0; c < 2; c++) begin
      set_credits(c, CREDIT_HOLD, 0);
      set_credits(1 - c, CREDIT_PROMPT, 0);
      core_reset(RESET_MIN);
      wait_active();
      recs.delete();
      sets.delete();
      for (int i = 0; i < 20; i++) begin
        recs.push_back(pick(i % 2 ? TABLE_N : TABLE_M));
        sets.push_back(i % 2 == 1);
      end
      send_lines(recs, sets, 0);
      wait_sent(2000);
      wait_cycles(200);
      // with channel 1 stalled, tag 0 still leaves on channel 0
      if (lines_out != c) fail($sformatf("channel %0d stalled: %0d lines came out, expected %0d", c, lines_out, c));
      set_credits(c, CREDIT_RANDOM, 15);
      wait_drain(8000, "stalled channel");
      set_credits(c, CREDIT_PROMPT, 0);
    end

    // random stalls on both channels
    set_credits(0, CREDIT_RANDOM, 30);
    set_credits(1, CREDIT_RANDOM, 60);
    start_auto(300, 1'b1, 1'b1, WINDOW - 1, 5, 5);
    wait_drain(30000, "random stalls");

    // core reset with every credit outstanding, then two credits a channel from the first active cycle
    set_credits(0, CREDIT_PROMPT, 0);
    set_credits(1, CREDIT_PROMPT, 0);
    wait_cycles(50);
    if (granted[0] - received[0] != CREDIT_MAX || granted[1] - received[1] != CREDIT_MAX)
      fail("bench: credits not all outstanding");
    set_credits_after_reset(0, CREDIT_BUDGET, 2);
    set_credits_after_reset(1, CREDIT_BUDGET, 2);
    core_reset(RESET_MIN + real'(random_range(0, 30)));
    wait_active();
    recs.delete();
    sets.delete();
    for (int i = 0; i < 6; i++) begin
      sets.push_back(random32() [0]);
      recs.push_back(pick(sets[i] ? TABLE_N : TABLE_M));
    end
    send_lines(recs, sets, 0);
    wait_sent(400);
    wait_cycles(200);
    if (lines_out != 2) fail($sformatf("after a core reset with two credits a channel, %0d lines came out, expected 2",
                                       lines_out));
    if (granted[0] != 2 || granted[1] != 2) fail("bench: credit budget not spent");

    // one credit in the first active cycle and one later
    set_credits(0, CREDIT_PROMPT, 0);
    set_credits(1, CREDIT_PROMPT, 0);
    wait_drain(2000, "after budget");
    set_credits_after_reset(0, CREDIT_BUDGET, 1);
    set_credits_after_reset(1, CREDIT_BUDGET, 1);
    core_reset(RESET_MIN);
    wait_active();
    wait_cycles(random_range(1, 10));
    set_credits(0, CREDIT_BUDGET, 1);
    set_credits(1, CREDIT_BUDGET, 1);
    recs.delete();
    sets.delete();
    recs.push_back(pick(TABLE_M));
    sets.push_back(1'b0);
    recs.push_back(pick(TABLE_N));
    sets.push_back(1'b1);
    send_lines(recs, sets, 1000);
    set_credits(0, CREDIT_PROMPT, 0);
    set_credits(1, CREDIT_PROMPT, 0);
    start_auto(100, 1'b1, 1'b1, WINDOW - 1, 0, 0);
    wait_drain(4000, "credits end");
    check_counts("credits");
    check_status("credits");
  endtask

  // entries written under ECC_FLIP, with the outcome that the model gives their line; ECC_FLIP stays set
  task automatic flip_on(logic [75:0] ecc_case, bit set, int u0, int u1, int table_id);
    write_ok(REG_ECC_FLIP, {5'h0, ecc_case[58:32]});
    flip_pending = (ecc_case[64] ? FLIP_ERR : 0) | (ecc_case[65] ? FLIP_CORR : 0) | (ecc_case[66] ? FLIP_UNCORR : 0)
                   | (ecc_case[68] ? FLIP_STREAM : 0) | (ecc_case[69] ? FLIP_STREAM_DC : 0);
    table_write(set, u0, table_word(table_id, u0));
    if (u1 >= 0) table_write(set, u1, table_word(table_id, u1));
  endtask

  task automatic flip_off();
    write_ok(REG_ECC_FLIP, 32'h0);
    flip_pending = 0;
  endtask

  // malformed lines, bad bit counts and ECC on table A; every entry of set 0 must hold table A, since a
  // malformed line may read any of them, and set 1 table M
  task automatic error_lines();
    int recs [$];
    bit sets [$];
    int bad [$];
    int order [$];

    // malformed streams and header faults among good lines
    for (int kind = KIND_MISSING_MARKER; kind <= KIND_SHORT_TWO_BEATS; kind++) begin
      if (kind == KIND_NBITS) continue;
      for (int i = 0; i < kind_n[kind]; i++) begin
        for (int again = 0; again < 2; again++) begin
          bit set;
          recs.push_back(kind_recs[kind][i]);
          sets.push_back(rec_table(kind_recs[kind][i]) == TABLE_M);
          set = random32() [0];
          recs.push_back(pick(set ? TABLE_M : TABLE_A));
          sets.push_back(set);
        end
      end
    end
    begin
      int r2 [$];
      bit s2 [$];
      foreach (recs[i]) order.push_back(i);
      shuffle_ints(order);
      foreach (order[i]) begin
        r2.push_back(recs[order[i]]);
        s2.push_back(sets[order[i]]);
      end
      send_lines(r2, s2, 20000);
    end
    check_status("malformed lines");
    clear_status();

    // eight of a kind in a row reach every lane; sixteen of a valid stream in two beats, which only the
    // header check finds, reach both ingress entries of every lane
    recs.delete();
    sets.delete();
    for (int kind = KIND_MISSING_MARKER; kind <= KIND_SHORT_TWO_BEATS; kind++) begin
      if (kind == KIND_NBITS) continue;
      for (int i = 0; i < (kind == KIND_SHORT_TWO_BEATS ? 2 : 1) * LANES; i++) begin
        recs.push_back(kind_recs[kind][i % kind_n[kind]]);
        sets.push_back(rec_table(kind_recs[kind][i % kind_n[kind]]) == TABLE_M);
      end
    end
    send_in_order(recs, sets, 20000);
    check_status("malformed lines in bursts");
    clear_status();

    // entries with a bit count of 10 to 15
    for (int u = 0; u < ENTRIES; u++) begin
      if (table_word(TABLE_A_BAD, u) != table_word(TABLE_A, u)) begin
        bad.push_back(u);
        table_write(0, u, table_word(TABLE_A_BAD, u));
      end
    end
    if (bad.size() < 3 || kind_n[KIND_NBITS] < 3 || kind_n[KIND_NBITS_IN_PLACE] < 24)
      fail("bench: lines with a bit count above 9 missing");
    // each line eight times in a row, through every lane
    recs.delete();
    sets.delete();
    for (int i = 0; i < kind_n[KIND_NBITS] * LANES; i++) begin
      recs.push_back(kind_recs[KIND_NBITS][i / LANES]);
      sets.push_back(1'b0);
    end
    for (int i = 0; i < kind_n[KIND_NBITS_IN_PLACE] * LANES; i++) begin
      if (rec_table(kind_recs[KIND_NBITS_IN_PLACE][i / LANES]) != TABLE_A_BAD) continue;
      recs.push_back(kind_recs[KIND_NBITS_IN_PLACE][i / LANES]);
      sets.push_back(1'b0);
    end
    for (int i = 0; i < 10; i++) begin
      int r;
      r = pick(TABLE_A);
      if (entries_of(r)[bad[0]] || entries_of(r)[bad[1]] || entries_of(r)[bad[2]]) continue;
      recs.push_back(r);
      sets.push_back(1'b0);
    end
    send_in_order(recs, sets, 4000);
    check_status("bit counts above 9");
    clear_status();
    foreach (bad[i]) table_write(0, bad[i], table_word(TABLE_A, bad[i]));
    recs.delete();
    sets.delete();
    for (int i = 0; i < kind_n[KIND_NBITS]; i++) begin
      recs.push_back(kind_recs[KIND_NBITS][i]);
      sets.push_back(1'b0);
    end
    send_lines(recs, sets, 4000);
    check_status("restored bit counts");

    // the same in set 1 with table M
    bad.delete();
    for (int u = 0; u < ENTRIES; u++) begin
      if (table_need[TABLE_M][u] && table_word(TABLE_M_BAD, u) != table_word(TABLE_M, u)) begin
        bad.push_back(u);
        table_write(1, u, table_word(TABLE_M_BAD, u));
      end
    end
    recs.delete();
    sets.delete();
    for (int i = 0; i < kind_n[KIND_NBITS_IN_PLACE] * LANES; i++) begin
      if (rec_table(kind_recs[KIND_NBITS_IN_PLACE][i / LANES]) != TABLE_M_BAD) continue;
      recs.push_back(kind_recs[KIND_NBITS_IN_PLACE][i / LANES]);
      sets.push_back(1'b1);
    end
    send_in_order(recs, sets, 4000);
    check_status("bit counts above 9 in set 1");
    clear_status();
    foreach (bad[i]) table_write(1, bad[i], table_word(TABLE_M, bad[i]));

    // a bit count above 9 on the last entry of a state, whose field is either left out or read in full; the
    // lines that leave it out end the stream exactly if the entry reads no bits, so only the count marks them
    bad.delete();
    for (int u = 0; u < ENTRIES; u++) begin
      if (table_word(TABLE_A_LAST, u) != table_word(TABLE_A, u)) begin
        bad.push_back(u);
        table_write(0, u, table_word(TABLE_A_LAST, u));
      end
    end
    if (bad.size() < 16 || kind_n[KIND_NBITS_LAST] < 16) fail("bench: lines with a bad last entry missing");
    recs.delete();
    sets.delete();
    for (int i = 0; i < kind_n[KIND_NBITS_LAST] * LANES; i++) begin
      recs.push_back(kind_recs[KIND_NBITS_LAST][i / LANES]);
      sets.push_back(1'b0);
    end
    send_in_order(recs, sets, 4000);
    check_status("bit counts above 9 on the last entry of a state");
    clear_status();

    // the same with one count bit of each bad entry flipped in the macros (codeword bits 13, 14, 15 and 17), so
    // that the count comes out of the correction; the ECC events of a malformed line are not defined
    for (int j = 0; j < 4; j++) begin
      int position;
      position = j == 3 ? 17 : 13 + j;
      write_ok(REG_ECC_FLIP, 32'h1 << position);
      flip_pending = FLIP_CORR;
      foreach (bad[i]) table_write(0, bad[i], table_word(TABLE_A_LAST, bad[i]));
      flip_off();
      send_in_order(recs, sets, 4000);
      status_dc[ECC_CORR] = 1'b1;
      status_dc[ECC_UNCORR] = 1'b1;
      check_status($sformatf("bit counts above 9 after correcting codeword bit %0d", position));
      clear_status();
    end
    foreach (bad[i]) table_write(0, bad[i], table_word(TABLE_A, bad[i]));

    // reads that run out by exactly 512 bits, in set 1 above table M; entries read after the fault are not
    // defined, and set 1 below 256 is only partly written, so the ECC bits are left open
    if (kind_n[KIND_RUN_OUT_WRAP] < 4) fail("bench: lines that run out by 512 bits missing");
    load_table(1, TABLE_EIGHT, {{(ENTRIES / 2){1'b1}}, {(ENTRIES / 2){1'b0}}});
    recs.delete();
    sets.delete();
    for (int i = 0; i < kind_n[KIND_RUN_OUT_WRAP] * LANES; i++) begin
      recs.push_back(kind_recs[KIND_RUN_OUT_WRAP][i / LANES]);
      sets.push_back(1'b1);
    end
    send_in_order(recs, sets, 4000);
    status_dc[ECC_CORR] = 1'b1;
    status_dc[ECC_UNCORR] = 1'b1;
    check_status("reads run out by 512 bits");
    clear_status();

    // ECC_FLIP on one entry, then the line that reads it, twice
    for (int i = 0; i < ecc_count; i++) begin
      int r;
      int u;
      if (ecc_cases[i][74:70] != '0) continue;
      r = int'(ecc_cases[i][15:0]);
      u = int'(ecc_cases[i][24:16]);
      read_check(REG_ECC_FLIP, 32'h0, "ECC_FLIP");
      flip_on(ecc_cases[i], 1'b0, u, -1, TABLE_A);
      flip_off();
      for (int again = 0; again < 2; again++) begin
        send_one(r, 1'b0);
        check_status($sformatf("ECC flip %h, read %0d", ecc_cases[i][58:32], again));
        clear_status();
      end
      table_write(0, u, table_word(TABLE_A, u));
      send_one(r, 1'b0);
      check_status("ECC entry rewritten");
    end

    check_counts("error lines");
  endtask

  task automatic test_ecc();
    int recs [$];
    bit sets [$];
    load_table(0, TABLE_D, table_need[TABLE_D]);
    load_table(1, TABLE_M, table_need[TABLE_M]);

    // each codeword bit alone in both copies, and a pair in one copy, in every lane, on table D lines
    for (int i = 0; i < ecc_count; i++) begin
      int pair [2];
      if (!ecc_cases[i][70]) continue;
      pair[0] = i;
      pair[1] = i + 1;
      recs.delete();
      sets.delete();
      foreach (pair[k]) begin
        int r;
        r = int'(ecc_cases[pair[k]][15:0]);
        // the entry that this case leaves alone may hold the last case's flip
        if (!ecc_cases[pair[k]][71]) table_write(0, rec_state(r, 0), table_word(TABLE_D, rec_state(r, 0)));
        if (!ecc_cases[pair[k]][72]) table_write(0, rec_state(r, 1), table_word(TABLE_D, rec_state(r, 1)));
      end
      foreach (pair[k]) begin
        int r;
        r = int'(ecc_cases[pair[k]][15:0]);
        flip_on(ecc_cases[pair[k]], 1'b0, ecc_cases[pair[k]][71] ? rec_state(r, 0) : rec_state(r, 1),
                ecc_cases[pair[k]][71] && ecc_cases[pair[k]][72] ? rec_state(r, 1) : -1, TABLE_D);
        for (int j = 0; j < LANES; j++) begin
          recs.push_back(r);
          sets.push_back(1'b0);
        end
      end
      flip_off();
      send_in_order(recs, sets, 4000);
      i++;
    end
    check_status("ECC flips of every codeword bit");
    clear_status();

    // a corrected entry in one copy and an uncorrectable one in the other, moved through the lanes
    begin
      int group [$];
      for (int i = 0; i < ecc_count; i++) if (ecc_cases[i][73]) group.push_back(i);
      if (group.size() != 4) fail("bench: four ECC group cases expected");
      for (int combo = 0; combo < 2; combo++) begin
        int corrected;
        int broken;
        corrected = group[combo];
        broken = group[3 - combo];
        foreach (group[k]) begin
          int r;
          r = int'(ecc_cases[group[k]][15:0]);
          table_write(0, rec_state(r, 0), table_word(TABLE_D, rec_state(r, 0)));
          table_write(0, rec_state(r, 1), table_word(TABLE_D, rec_state(r, 1)));
        end
        for (int k = 0; k < 2; k++) begin
          int c;
          int r;
          c = k == 0 ? corrected : broken;
          r = int'(ecc_cases[c][15:0]);
          flip_on(ecc_cases[c], 1'b0, ecc_cases[c][71] ? rec_state(r, 0) : rec_state(r, 1), -1, TABLE_D);
        end
        flip_off();
        for (int g = 0; g < LANES; g++) begin
          recs.delete();
          sets.delete();
          for (int j = 0; j < LANES; j++) begin
            if (j == g) recs.push_back(int'(ecc_cases[corrected][15:0]));
            else if (j == (g + LANES / 2) % LANES) recs.push_back(int'(ecc_cases[broken][15:0]));
            else recs.push_back(pick(TABLE_M));
            sets.push_back(j != g && j != (g + LANES / 2) % LANES);
          end
          send_in_order(recs, sets, 4000);
          check_status($sformatf("ECC cases %0d and %0d at lane offsets %0d and %0d", corrected, broken, g,
                                 (g + LANES / 2) % LANES));
          write_ok(REG_STATUS, 32'hF);
          status_exp = '0;
          status_dc = '0;
        end
      end
    end

    // every codeword bit corrected on two entries with their data bits set, through both copies of every lane
    begin
      int ones [$];
      for (int u = 0; u < ENTRIES; u++) begin
        if (table_need[TABLE_M][u] && table_word(TABLE_M_ONES, u) != table_word(TABLE_M, u)) ones.push_back(u);
      end
      if (ones.size() != 2) fail("bench: table M_ONES should differ from table M in two entries");
      for (int i = 0; i < ecc_count; i++) begin
        if (!ecc_cases[i][74]) continue;
        recs.delete();
        sets.delete();
        for (int k = i; k < i + 2; k++) begin
          flip_on(ecc_cases[k], 1'b1, int'(ecc_cases[k][24:16]), -1, TABLE_M_ONES);
          for (int j = 0; j < LANES; j++) begin
            recs.push_back(int'(ecc_cases[k][15:0]));
            sets.push_back(1'b1);
          end
        end
        flip_off();
        send_in_order(recs, sets, 4000);
        i++;
      end
      check_status("ECC flips of every codeword bit on entries with data bits set");
      clear_status();
      foreach (ones[k]) table_write(1, ones[k], table_word(TABLE_M, ones[k]));
    end
    check_counts("ecc");
  endtask

  // registers and irq; irq may move while the write that moves it is in flight
  task automatic irq_write(logic [12:0] addr, logic [31:0] data, bit level);
    irq_check = 1'b0;
    write_ok(addr, data);
    expect_irq(level);
  endtask

  task automatic irq_event(int bit_index, int r, bit set);
    irq_write(REG_IRQ_ENABLE, 32'h1 << bit_index, 1'b0);
    irq_check = 1'b0;
    if (bit_index == TAG_ERR) begin
      plan_item(r, 6'(rel_out) + 6'(WINDOW + 3), set, 0, 0, 1'b1, 1'b0);
      wait_sent(200);
      wait_cycles(10);
    end else begin
      send_one(r, set);
    end
    check_status($sformatf("STATUS bit %0d", bit_index));
    expect_irq(1'b1);
    wait_apb_cycles(8);
    // other bits of IRQ_ENABLE and STATUS leave it alone
    irq_write(REG_IRQ_ENABLE, ~(32'h1 << bit_index), 1'b0);
    wait_apb_cycles(8);
    irq_write(REG_STATUS, ~(32'h1 << bit_index), 1'b0);
    check_status("write of 1 to the other STATUS bits");
    irq_write(REG_IRQ_ENABLE, 32'hF, 1'b1);
    wait_apb_cycles(8);
    irq_write(REG_STATUS, 32'h1 << bit_index, 1'b0);
    status_exp = '0;
    status_dc = '0;
    check_status("STATUS cleared");
    wait_apb_cycles(8);
    irq_write(REG_IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  task automatic flip_entry_of(int u, logic [31:0] mask, int kind);
    write_ok(REG_ECC_FLIP, mask);
    flip_pending = kind;
    table_write(0, u, table_word(TABLE_M, u));
    write_ok(REG_ECC_FLIP, 32'h0);
    flip_pending = 0;
  endtask

  task automatic test_registers();
    int recs [$];
    bit sets [$];
    int r;
    int u;
    int two_beats;
    expect_irq(1'b0);
    read_check(REG_ID, ID_VALUE, "ID");
    read_check(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    read_check(REG_ID + 13'd3, ID_VALUE, "ID at offset 3");
    read_check(REG_CONFIG + 13'd1, CONFIG_VALUE, "CONFIG at offset 1");
    read_check(REG_STATUS, 32'h0, "STATUS after reset");
    read_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    read_check(REG_ECC_FLIP, 32'h0, "ECC_FLIP after reset");
    read_check(REG_LINES, 32'h0, "LINES after reset");
    read_check(REG_RELEASE, 32'h0, "RELEASE after reset");
    write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFF0);
    read_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE unused bits");
    write_ok(REG_IRQ_ENABLE + 13'd2, 32'h5);
    read_check(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    write_ok(REG_ECC_FLIP, 32'hFFFF_FFFF);
    read_check(REG_ECC_FLIP, 32'h07FF_FFFF, "ECC_FLIP");
    write_ok(REG_ECC_FLIP, 32'h0);
    write_ok(REG_IRQ_ENABLE, 32'h0);
    write_ok(REG_STATUS, 32'hFFFF_FFFF);
    read_check(REG_STATUS, 32'h0, "STATUS after writing ones");

    // holes in the register space and reads of the table window
    begin
      logic [12:0] holes [11];
      logic [12:0] window [6];
      // one address bit above the registers at a time, over each register offset
      holes = '{13'h01C, 13'h020, 13'h044, 13'h088, 13'h10C, 13'h210, 13'h414, 13'h818, 13'h7FC, 13'hFFC, 13'hFFF};
      window = '{13'h1000, 13'h1004, 13'h17FC, 13'h1800, 13'h1A00, 13'h1FFC};
      foreach (holes[i]) begin
        expect_error(1'b0, holes[i]);
        expect_error(1'b1, holes[i]);
      end
      foreach (window[i]) expect_error(1'b0, window[i]);
    end
    read_check(REG_ID, ID_VALUE, "ID after errors");

    // LINES and RELEASE past the wrap of the tags
    load_table(0, TABLE_M, table_need[TABLE_M]);
    load_table(1, TABLE_N, table_need[TABLE_N]);
    for (int i = 0; i < 70; i++) begin
      recs.push_back(pick(i % 4 == 3 ? TABLE_N : TABLE_M));
      sets.push_back(i % 4 == 3);
    end
    send_lines(recs, sets, 6000);
    check_counts("70 lines");

    // each STATUS bit, its irq and its clearing
    two_beats = -1;
    for (int i = 0; i < kind_n[KIND_SHORT_TWO_BEATS]; i++)
      if (rec_table(kind_recs[KIND_SHORT_TWO_BEATS][i]) == TABLE_M) two_beats = kind_recs[KIND_SHORT_TWO_BEATS][i];
    if (two_beats < 0) fail("bench: no two-beat line of table M");
    irq_event(TAG_ERR, pick(TABLE_M), 1'b0);
    irq_event(STREAM_ERR, two_beats, 1'b0);
    r = pick(TABLE_M);
    u = rec_state(r, 7);
    flip_entry_of(u, 32'h0000_0400, FLIP_CORR);
    irq_event(ECC_CORR, r, 1'b0);
    // check bits only, so that the decode path stays in the table
    flip_entry_of(u, 32'h0000_0006, FLIP_UNCORR | FLIP_ERR);
    irq_event(ECC_UNCORR, r, 1'b0);
    table_write(0, u, table_word(TABLE_M, u));

    // STATUS and IRQ_ENABLE belong to the core domain and stay through an APB reset
    irq_check = 1'b0;
    plan_item(pick(TABLE_M), 6'(rel_out) + 6'(WINDOW + 1), 1'b0, 0, 0, 1'b1, 1'b0);
    wait_sent(200);
    wait_cycles(10);
    irq_write(REG_IRQ_ENABLE, 32'h1, 1'b1);
    write_ok(REG_ECC_FLIP, 32'h0000_1234);
    wait_apb_cycles(6);
    apb_reset(RESET_MIN);
    expect_irq(1'b1);
    check_status("STATUS after an APB reset");
    read_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after an APB reset");
    read_check(REG_ECC_FLIP, 32'h0000_1234, "ECC_FLIP after an APB reset");
    wait_apb_cycles(8);

    // a core reset returns them to their reset values
    irq_check = 1'b0;
    core_reset(RESET_MIN);
    expect_irq(1'b0);
    wait_active();
    wait_apb_cycles(6);
    read_check(REG_STATUS, 32'h0, "STATUS after a core reset");
    read_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
    read_check(REG_ECC_FLIP, 32'h0, "ECC_FLIP after a core reset");
    read_check(REG_LINES, 32'h0, "LINES after a core reset");
    read_check(REG_RELEASE, 32'h0, "RELEASE after a core reset");
    send_one(pick(TABLE_M), 1'b0);
    check_counts("after core reset");
    wait_apb_cycles(6);
  endtask

  // resets in mid-traffic
  bit background_on = 1'b0;
  int background_done = 0;

  task automatic background_apb();
    while (background_on) begin
      logic [12:0] addr;
      logic [31:0] want;
      logic [31:0] data;
      int result;
      int pick_reg;
      pick_reg = random_range(0, 3);
      addr = pick_reg == 0 ? REG_ID : pick_reg == 1 ? REG_CONFIG : pick_reg == 2 ? REG_IRQ_ENABLE : REG_ECC_FLIP;
      want = pick_reg == 0 ? ID_VALUE : pick_reg == 1 ? CONFIG_VALUE : 32'h0;
      apb_read(addr, data, result);
      if (result == APB_OKAY && data !== want) fail($sformatf("read of %h in traffic gives %h, expected %h", addr, data,
                                                             want));
      if (result == APB_ERROR && !core_reset_overlaps(xfer_start, xfer_end))
        fail($sformatf("read of %h in traffic fails with no core reset near", addr));
      if (result == APB_ABORTED && apb_fall_time < xfer_start) fail("bench: transfer aborted with no APB reset");
      background_done++;
      if (random_pct(50)) wait_apb_cycles(random_range(1, 4));
    end
  endtask

  task automatic traffic_reset(int kind, real length, real skew);
    longint target;
    target = lines_out_total + 60 + random_range(0, 40);
    while (lines_out_total < target) @(negedge clk);
    #(real'(random_range(0, 9999)) / 1000.0);
    $display("reset in traffic: kind %0d length %0.1f skew %0.1f at %0.1f ns", kind, length, skew, $realtime);
    case (kind)
      0: core_reset(length);
      1: apb_reset(length);
      default: begin
        fork
          begin
            if (skew > 0.0) #(skew);
            core_reset(length);
          end
          begin
            if (skew < 0.0) #(-skew);
            apb_reset(length);
          end
        join
      end
    endcase
    if (kind != 1) wait_active();
  endtask

  task automatic test_reset_traffic();
    load_table(0, TABLE_M, table_need[TABLE_M]);
    load_table(1, TABLE_N, table_need[TABLE_N]);
    pool_add(0, TABLE_M);
    pool_add(1, TABLE_N);
    set_credits(0, CREDIT_PROMPT, 0);
    set_credits(1, CREDIT_RANDOM, 70);
    start_auto(1100, 1'b1, 1'b1, WINDOW - 1, 5, 5);
    background_on = 1'b1;
    fork
      background_apb();
    join_none
    traffic_reset(0, RESET_MIN, 0.0);
    traffic_reset(1, RESET_MIN, 0.0);
    traffic_reset(2, RESET_MIN, 0.0);
    traffic_reset(2, RESET_MIN + 20.0, 15.0);
    traffic_reset(2, RESET_MIN + 20.0, -15.0);
    traffic_reset(0, RESET_MIN + real'(random_range(0, 200)), 0.0);
    traffic_reset(1, RESET_MIN + real'(random_range(0, 200)), 0.0);
    traffic_reset(random_range(0, 2), RESET_MIN + real'(random_range(0, 100)), real'(random_range(-30, 30)));
    if (auto_left == 0) fail("bench: traffic ended before the last reset");
    wait_drain(40000, "reset traffic");
    background_on = 1'b0;
    wait_apb_cycles(20);
    if (background_done < 50) fail("bench: background APB reads did not run");
    check_counts("reset traffic");
    check_status("reset traffic");
  endtask

  // reset start swept over an APB transfer
  logic [31:0] flip_value = '0;
  int first_refused = 0;
  int first_after_core = 0;

  task automatic sweep_step(int kind, int offset);
    int xtype;
    int result;
    logic [31:0] data;
    logic [31:0] w2;
    real start;
    real slot;
    bit reset_over;
    bit core_hit;
    bit apb_hit;
    int u;
    int r;
    logic [31:0] old_flip;
    logic [31:0] new_flip;

    xtype = (offset + 40) % 4;
    core_hit = kind != 1;
    apb_hit = kind != 0;
    r = pick(TABLE_M);
    u = rec_state(r, random_range(0, 63));
    old_flip = flip_value;
    new_flip = {5'h0, 27'(random32())} | 32'h1;

    @(negedge apb_pclk);
    apb_free_time = -1.0;
    start = $realtime + APB_PERIOD;
    slot = reset_slot(start + real'(offset) * period);
    reset_over = 1'b0;
    fork
      begin
        #(slot - $realtime);
        if (kind == 0) core_reset(RESET_MIN);
        else if (kind == 1) apb_reset(RESET_MIN);
        else begin
          fork
            core_reset(RESET_MIN);
            apb_reset(RESET_MIN);
          join
        end
        reset_over = 1'b1;
      end
    join_none

    case (xtype)
      0: apb_read(REG_ID, data, result);
      1: apb_write(table_addr(0, u), shadow_word[0][u] == table_word(TABLE_M, u) ? table_word(TABLE_M_ALT, u)
                                                                                 : table_word(TABLE_M, u), result);
      2: apb_write(REG_ECC_FLIP, new_flip, result);
      default: apb_read(REG_CONFIG, data, result);
    endcase
    if (result == APB_OKAY) begin
      if (xtype == 0 && data !== ID_VALUE) fail($sformatf("sweep %0d/%0d: ID reads %h", kind, offset, data));
      if (xtype == 3 && data !== CONFIG_VALUE) fail($sformatf("sweep %0d/%0d: CONFIG reads %h", kind, offset, data));
      if (xtype == 2) flip_value = new_flip;
    end else if (result == APB_ERROR) begin
      if (!core_hit || !core_reset_overlaps(xfer_start, xfer_end))
        fail($sformatf("sweep %0d/%0d: pslverr outside a core reset", kind, offset));
    end else begin
      if (!apb_hit) fail($sformatf("sweep %0d/%0d: transfer abandoned without an APB reset", kind, offset));
    end
    while (!reset_over) @(negedge apb_pclk);

    // ECC_FLIP now, where 32'hFFFF_FFFF stands for either old_flip or new_flip
    if (core_hit) begin
      if (xtype == 2 && result == APB_OKAY && xfer_start >= core_rise_time) begin
        flip_value = new_flip;
      end else if (xtype == 2 && result == APB_OKAY && xfer_end > core_fall_time) begin
        old_flip = '0;
        flip_value = 32'hFFFF_FFFF;
      end else begin
        flip_value = '0;
      end
    end else if (xtype == 2 && result == APB_ABORTED) begin
      flip_value = 32'hFFFF_FFFF;
    end

    // the first access after the reset ends, in its first APB cycle
    if (apb_free_time != $realtime) @(negedge apb_pclk);
    apb_free_time = $realtime;
    w2 = {5'h0, 27'(random32())} | 32'h2;
    if (core_hit) first_after_core++;
    if (offset % 2 == 0) begin
      apb_read(REG_ECC_FLIP, data, result);
      if (result == APB_ERROR) first_refused++;
      if (result == APB_OKAY) begin
        if (flip_value == 32'hFFFF_FFFF) begin
          if (data !== old_flip && data !== new_flip)
            fail($sformatf("sweep %0d/%0d: ECC_FLIP %h after an abandoned write", kind, offset, data));
        end else if (data !== flip_value) begin
          fail($sformatf("sweep %0d/%0d: first read after reset gives %h, expected %h", kind, offset, data,
                         flip_value));
        end
      end else if (!(core_hit && result == APB_ERROR && xfer_start < core_rise_time + BRIDGE_LAG)) begin
        fail($sformatf("sweep %0d/%0d: first read after reset, result %0d", kind, offset, result));
      end
    end else begin
      apb_write(REG_ECC_FLIP, w2, result);
      if (result == APB_ERROR) first_refused++;
      if (result != APB_OKAY && !(core_hit && result == APB_ERROR && xfer_start < core_rise_time + BRIDGE_LAG))
        fail($sformatf("sweep %0d/%0d: first write after reset, result %0d", kind, offset, result));
      while (result != APB_OKAY && $realtime < core_rise_time + 4.0 * BRIDGE_LAG) apb_write(REG_ECC_FLIP, w2, result);
      if (result != APB_OKAY) fail($sformatf("sweep %0d/%0d: writes refused after the core reset", kind, offset));
      read_check(REG_ECC_FLIP, w2, $sformatf("sweep %0d/%0d: ECC_FLIP after the first write", kind, offset));
    end
    write_ok(REG_ECC_FLIP, 32'h0);
    flip_value = '0;

    // the swept table write, seen through a line that reads the entry
    if (xtype == 1) begin
      wait_active();
      send_one(r, 1'b0);
      table_write(0, u, shadow_word[0][u]);
      if (offset % 8 == 1) check_counts($sformatf("sweep %0d/%0d", kind, offset));
    end
    sweep_count++;
  endtask

  task automatic test_reset_sweep();
    int first;
    int last;
    int kinds;
    first = -4;
    last = 60;
    void'($value$plusargs("sweep_first=%d", first));
    void'($value$plusargs("sweep_last=%d", last));
    load_table(0, TABLE_M, table_need[TABLE_M]);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = first; offset <= last; offset++) sweep_step(kind, offset);
    end
    $display("reset sweep: %0d steps, %0d of %0d first transfers after a core reset refused with pslverr", sweep_count,
             first_refused, first_after_core);
    check_status("reset sweep");
  endtask

  // core reset in a table load, APB reset on a waiting table write
  task automatic test_reset_load();
    int order [$];
    int okay;
    int refused;
    int held;
    int r1;
    int r2;
    int e1;
    int e2;
    bit w1_done;
    int w1_result;
    logic [31:0] w1_word;
    logic [5:0] tag;

    load_table(0, TABLE_M, table_need[TABLE_M]);
    for (int u = 0; u < ENTRIES; u++) if (table_need[TABLE_M][u]) order.push_back(u);
    shuffle_ints(order);
    okay = 0;
    refused = 0;
    // two core resets in the load, one at the minimum length
    fork
      begin
        wait_apb_cycles(random_range(60, 120));
        core_reset(RESET_MIN);
        wait_apb_cycles(random_range(60, 120));
        core_reset(RESET_MIN + real'(random_range(60, 200)));
      end
    join_none
    foreach (order[i]) begin
      int result;
      apb_write(table_addr(0, order[i]), table_word(TABLE_M_ALT, order[i]), result);
      if (result == APB_OKAY) okay++;
      else if (result == APB_ERROR && core_reset_overlaps(xfer_start, xfer_end)) refused++;
      else fail($sformatf("table load: write of entry %0d, result %0d", order[i], result));
    end
    $display("table load: %0d writes done, %0d refused by the core resets, %0d of unknown outcome", okay, refused,
             ambiguous_count);
    if (refused < 2) fail("bench: the core resets missed the table load");
    wait_active();
    pool_n[0] = 0;
    pool_add(0, TABLE_M);
    start_auto(320, 1'b1, 1'b0, WINDOW - 1, 0, 0);
    wait_drain(20000, "after table load");
    check_counts("after table load");

    // a table write waits for a line held between its beats; an APB reset cancels it
    // pass 2 has a core reset instead, which abandons the line and fails the write
    for (int pass = 0; pass < 3; pass++) begin
      held = pick_len(TABLE_M, 33, 64);
      e1 = rec_state(held, random_range(0, 63));
      r1 = line_reading(TABLE_M, 1'b0, e1);
      do begin
        r2 = pick(TABLE_M);
        e2 = rec_state(r2, random_range(0, 63));
      end while (e2 == e1);
      tag = next_tag();
      release_hold = 1'b0;
      plan_item(held, tag, 1'b0, 0, 0, 1'b0, 1'b1);
      while (send_queue.size() > 0 || !send_busy || send_beat == 0) @(negedge clk);
      w1_done = 1'b0;
      w1_word = other_word(1'b0, e1, TABLE_M, TABLE_M_ALT);
      expect_cancel = pass < 2;
      fork
        begin
          apb_write(table_addr(0, e1), w1_word, w1_result);
          w1_done = 1'b1;
        end
      join_none
      wait_apb_cycles(random_range(15, 30));
      if (w1_done)
        fail($sformatf("table write ends (result %0d) while a line of its set waits for its second beat", w1_result));
      if (pass == 2) begin
        core_reset(RESET_MIN);
        while (!w1_done) @(negedge apb_pclk);
        if (w1_result != APB_ERROR)
          fail($sformatf("waiting table write ends with result %0d in a core reset", w1_result));
        wait_active();
        read_check(REG_ID, ID_VALUE, "read after a core reset that failed a waiting write");
        table_write(0, e1, other_word(1'b0, e1, TABLE_M, TABLE_M_ALT));
      end else begin
        apb_reset(RESET_MIN);
        while (!w1_done) @(negedge apb_pclk);
        if (w1_result != APB_ABORTED)
          fail($sformatf("waiting table write ends with result %0d in an APB reset", w1_result));
      end
      expect_cancel = 1'b0;
      if (pass == 0) begin
        // the next transfer is a table write of its own, to be carried out once with its own fields
        logic [31:0] w2_word;
        bit w2_done;
        int w2_result;
        w2_word = other_word(1'b0, e2, TABLE_M, TABLE_M_ALT);
        w2_done = 1'b0;
        apb_free_time = $realtime;
        fork
          begin
            apb_write(table_addr(0, e2), w2_word, w2_result);
            w2_done = 1'b1;
          end
        join_none
        wait_apb_cycles(10);
        if (w2_done) fail("table write after the APB reset completes while the line still waits");
        release_hold = 1'b1;
        while (!w2_done) @(negedge apb_pclk);
        if (w2_result != APB_OKAY) fail($sformatf("first table write after an APB reset: result %0d", w2_result));
        table_write(0, e2, w2_word == table_word(TABLE_M, e2) ? table_word(TABLE_M_ALT, e2) : table_word(TABLE_M, e2));
      end else if (pass == 1) begin
        // the next transfer is a register read, which the held line does not delay
        apb_free_time = $realtime;
        read_check(REG_CONFIG, CONFIG_VALUE, "first read after an APB reset");
        read_check(REG_ID, ID_VALUE, "second read after an APB reset");
        release_hold = 1'b1;
      end
      wait_drain(2000, "held line");
      release_hold = 1'b0;
      begin
        int recs [$];
        bit sets [$];
        recs.push_back(r1);
        sets.push_back(1'b0);
        recs.push_back(r2);
        sets.push_back(1'b0);
        for (int i = 0; i < 8; i++) begin
          recs.push_back(pick(TABLE_M));
          sets.push_back(1'b0);
        end
        send_lines(recs, sets, 4000);
      end
    end
    check_counts("reset load");
    check_status("reset load");
  endtask

  // every N entry of set 1 differs from its partner without address bit 7, written after it, so that a macro row
  // that loses the bit returns the partner's word to the lines that follow, in every lane
  task automatic address_partners();
    int recs [$];
    bit sets [$];
    for (int u = 0; u < ENTRIES; u++) begin
      if (table_need[TABLE_N][u] && u[7]) table_write(1'b1, u ^ 128, table_word(TABLE_EIGHT, u ^ 128));
    end
    for (int i = 0; i < 2 * LANES; i++) begin
      recs.push_back(pick(TABLE_N));
      sets.push_back(1'b1);
    end
    send_in_order(recs, sets, 4000);
  endtask

  // a line of table N that reads entry u, or with u at -1 an entry of the given bit count, through copy A (even
  // bytes) or copy B (odd bytes) in its first 32 bytes, so that a wrong field changes the bytes after it
  function automatic int early_reader(int nbits, bit copy_b, inout int u);
    for (int k = 0; k < normal_n[TABLE_N]; k++) begin
      int r;
      r = normal_recs[TABLE_N][k];
      for (int i = int'(copy_b); i < 32; i += 2) begin
        int v;
        v = rec_state(r, i);
        if (u < 0 && int'(table_word(TABLE_N, v) [11:8]) == nbits) u = v;
        if (v == u) return r;
      end
    end
    return -1;
  endfunction

  // One entry of each bit count of table N (4, 5 and 6) stored with one bit of its count field flipped, then
  // read through each copy in every lane, so that each corrected count takes its own bit select.
  task automatic nbits_corrections();
    int positions [4];
    int flipped [$];
    int readers [$];
    positions = '{13, 14, 15, 17};
    for (int nbits = 4; nbits <= 6; nbits++) begin
      int u;
      int r;
      u = -1;
      r = early_reader(nbits, 1'b1, u);
      if (r < 0) begin
        fail($sformatf("bench: no line of table N reads a count of %0d through copy B", nbits));
        continue;
      end
      flipped.push_back(u);
      readers.push_back(r);
      r = early_reader(nbits, 1'b0, u);
      if (r >= 0) readers.push_back(r);
    end
    foreach (positions[j]) begin
      int recs [$];
      bit sets [$];
      write_ok(REG_ECC_FLIP, 32'h1 << positions[j]);
      flip_pending = FLIP_CORR;
      foreach (flipped[k]) table_write(1'b1, flipped[k], table_word(TABLE_N, flipped[k]));
      flip_off();
      foreach (readers[k]) begin
        for (int i = 0; i < LANES; i++) begin
          recs.push_back(readers[k]);
          sets.push_back(1'b1);
        end
      end
      send_in_order(recs, sets, 4000);
      check_status($sformatf("count bit %0d corrected", positions[j]));
      clear_status();
      foreach (flipped[k]) table_write(1'b1, flipped[k], table_word(TABLE_N, flipped[k]));
    end
  endtask

  // Fills of 32 lines with no credits in the core go out eight at a time, one to each lane, and each eight
  // decode before the next, so that every lane puts them in buffers 0 to 3 and no other done of the lane comes
  // while a line waits for its own. The blocks of eight tags rotate over the buffers every 16 fills and the tags
  // of a block over the lanes every two, so the 48 fills put every tag of both wraps in each lane with buffers 1
  // and 2.
  task automatic buffer_rotation();
    set_credits(0, CREDIT_HOLD, 0);
    set_credits(1, CREDIT_HOLD, 0);
    core_reset(RESET_MIN);
    wait_active();
    for (int fill = 0; fill < 48; fill++) begin
      longint first;
      logic [5:0] base;
      first = plan_q;
      base = 6'(first);
      for (int group = 0; group < LINE_BUFFERS; group++) begin
        for (int k = 0; k < LANES; k++) begin
          logic [5:0] tag;
          tag = base + 6'(LANES * ((group + fill / 16) % LINE_BUFFERS) + (k + fill / 2) % LANES);
          plan_item(pick(TABLE_N), tag, 1'b1, 0, 0, 1'b0, 1'b0);
        end
        wait_sent(400);
        wait_cycles(40);
      end
      plan_q = first + WINDOW;
      if (lines_out != WINDOW * fill) fail($sformatf("buffer rotation: %0d lines out with no credits, expected %0d",
                                                     lines_out, WINDOW * fill));
      set_credits(0, CREDIT_BUDGET, WINDOW);
      set_credits(1, CREDIT_BUDGET, WINDOW);
      wait_drain(2000, "buffer rotation");
    end
    set_credits(0, CREDIT_PROMPT, 0);
    set_credits(1, CREDIT_PROMPT, 0);
    check_counts("buffer rotation");
  endtask

  // With test_mode high each synchronized reset is its port, so a domain is in reset from the first edge after
  // its port falls and out of it from the first edge after it rises; the synchronized path takes two more.
  // The core domain checks stop meanwhile, since they expect the synchronizer's delay.
  task automatic test_mode_resets();
    plan_item(pick(TABLE_N), 6'(rel_out) + 6'(WINDOW + 3), 1'b1, 0, 0, 1'b1, 1'b0);
    wait_sent(200);
    wait_cycles(10);
    irq_write(REG_IRQ_ENABLE, 32'h1, 1'b1);
    wait_apb_cycles(8);
    irq_check = 1'b0;
    test_mode = 1'b1;

    // APB reset, seen on irq
    fork
      apb_reset(RESET_MIN);
      begin
        @(negedge apb_presetn);
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        if (irq !== 1'b0) fail("test mode: irq still high one apb_pclk edge into an APB reset");
      end
    join
    read_check(REG_ID, ID_VALUE, "first read after an APB reset in test mode");
    expect_irq(1'b1);
    wait_apb_cycles(8);

    // core reset, seen on the active flags
    wait_drain(2000, "before the core reset in test mode");
    checks_on = 1'b0;
    irq_check = 1'b0;
    sender_idle();
    out0_credit = 1'b0;
    out1_credit = 1'b0;
    fork
      core_reset(RESET_MIN);
      begin
        @(negedge rst_n);
        @(posedge clk);
        @(negedge clk);
        if ({in_ready, in_active, out0_active, out1_active} !== 4'b0)
          fail($sformatf("test mode: in_ready %b in_active %b out_active %b%b one edge into a core reset", in_ready,
                         in_active, out1_active, out0_active));
        @(posedge rst_n);
        @(posedge clk);
        @(negedge clk);
        if ({in_active, out0_active, out1_active} !== 3'b111)
          fail($sformatf("test mode: in_active %b out_active %b%b one edge after a core reset", in_active, out1_active,
                         out0_active));
      end
    join
    wait_cycles(4);
    test_mode = 1'b0;
    flush_lines();
    sender_flush();
    for (int c = 0; c < 2; c++) begin
      granted[c] = 0;
      received[c] = 0;
    end
    core_was_active = 1'b1;
    flush_due = 1'b0;
    checks_on = 1'b1;
    expect_irq(1'b0);
    send_one(pick(TABLE_N), 1'b1);
    wait_apb_cycles(8);
  endtask

  // table address bits, corrected bit counts, scoreboard buffer match and test-mode resets
  task automatic test_corners();
    load_table(1, TABLE_N, table_need[TABLE_N]);
    address_partners();
    nbits_corrections();
    buffer_rotation();
    test_mode_resets();
    check_counts("corners");
    check_status("corners");
  endtask

  // Lines of 5 to 10 bytes of table ZERO, whose end marker and first window fall in the second or third word of
  // the ingress entry. Each group of eight lines of one length is sent four times into an empty block, where the
  // lines take lanes 0 to 7 in turn. Sends 0 and 1 are in set 0 and sends 2 and 3 in set 1, each send fills the
  // other ingress entry of every lane, and each moves the group up one lane.
  task automatic test_short();
    int sent;
    load_table(0, TABLE_ZERO, table_need[TABLE_ZERO]);
    load_table(1, TABLE_ZERO, table_need[TABLE_ZERO]);
    sent = 0;
    for (int length = 5; length <= 10; length++) begin
      int group [$];
      for (int i = 0; i < normal_n[TABLE_ZERO]; i++) begin
        if (rec_len(normal_recs[TABLE_ZERO][i]) == length) group.push_back(normal_recs[TABLE_ZERO][i]);
      end
      if (group.size() == 0 || group.size() % LANES != 0)
        fail($sformatf("bench: %0d lines of %0d bytes, expected groups of %0d", group.size(), length, LANES));
      for (int base = 0; base + LANES <= group.size(); base += LANES) begin
        for (int send = 0; send < 4; send++) begin
          int recs [$];
          bit sets [$];
          for (int k = 0; k < LANES; k++) begin
            recs.push_back(group[base + (k - send + LANES) % LANES]);
            sets.push_back(send >= 2);
          end
          send_in_order(recs, sets, 2000);
          sent += LANES;
        end
      end
    end
    if (lines_out != longint'(sent)) fail($sformatf("short lines: %0d lines out, %0d sent", lines_out, sent));
    check_counts("short lines");
    check_status("short lines");
  endtask

  // each test runs in its own process
  event test_start;
  bit test_done = 1'b0;
  bit test_known = 1'b0;

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "latency") begin
      test_known = 1'b1;
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "tables") begin
      test_known = 1'b1;
      test_tables();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "tags") begin
      test_known = 1'b1;
      test_tags();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "credits") begin
      test_known = 1'b1;
      test_credits();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ecc") begin
      test_known = 1'b1;
      test_ecc();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "registers") begin
      test_known = 1'b1;
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_traffic") begin
      test_known = 1'b1;
      test_reset_traffic();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_sweep") begin
      test_known = 1'b1;
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_load") begin
      test_known = 1'b1;
      test_reset_load();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "corners") begin
      test_known = 1'b1;
      test_corners();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "short") begin
      test_known = 1'b1;
      test_short();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    #1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

  // run
  initial begin
    real watchdog;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    trace = $test$plusargs("trace");
    prng = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++) void'(random32());
    apb_phase = real'(random_range(0, 9)) + 0.62 + real'(random_range(0, 260)) / 1000.0;
    watchdog = 1000000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog));
    for (int c = 0; c < 2; c++) begin
      credit_mode[c] = CREDIT_PROMPT;
      credit_pct[c] = 100;
      credit_budget[c] = 0;
      receiver_depth[c] = CREDIT_MAX;
      gap_left[c] = 0;
      gap_wait[c] = 0;
      credit_wait_reset[c] = 1'b0;
      granted[c] = 0;
      received[c] = 0;
      second_due[c] = 1'b0;
      auto_sets[c] = 1'b0;
      pool_n[c] = 0;
    end
    for (int t = 0; t < 64; t++) begin
      exp_valid[t] = 1'b0;
      tag_busy[t] = 1'b0;
      auto_keyed[t] = 1'b0;
      tag_q[t] = 0;
      held_of[t] = -1;
    end
    for (int s = 0; s < 2; s++) begin
      for (int u = 0; u < ENTRIES; u++) begin
        shadow_known[s][u] = 1'b0;
        shadow_word[s][u] = '0;
        flip_kind[s][u] = 0;
      end
    end
    $display("test %s seed %0d clk %0.3f ns apb phase %0.3f ns", test_name, seed, period, apb_phase);
    load_vectors();
    start_clocks();
    fork
      begin
        #(watchdog);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none
    power_up();
    ->test_start;
    wait (test_done);
    wait_cycles(20);
    $display("summary: %0d lines taken, %0d lines out, %0d tag errors sent", lines_accepted, lines_out_total,
             tag_errors_sent);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
