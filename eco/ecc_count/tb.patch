--- a/tb/fsed_tb.sv
+++ b/tb/fsed_tb.sv
@@ -46,6 +46,7 @@
   localparam logic [12:0] REG_ECC_FLIP = 13'h010;
   localparam logic [12:0] REG_LINES = 13'h014;
   localparam logic [12:0] REG_RELEASE = 13'h018;
+  localparam logic [12:0] REG_ECC_COUNT = 13'h01C;
   localparam logic [31:0] ID_VALUE = 32'h46534544;
   localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'(WINDOW), 4'(LANES), 4'(LINE_BUFFERS)};
 
@@ -2349,6 +2350,8 @@
     int r;
     int u;
     int two_beats;
+    logic [31:0] corrected;
+    int steps;
     expect_irq(1'b0);
     read_check(REG_ID, ID_VALUE, "ID");
     read_check(REG_CONFIG, CONFIG_VALUE, "CONFIG");
@@ -2359,6 +2362,9 @@
     read_check(REG_ECC_FLIP, 32'h0, "ECC_FLIP after reset");
     read_check(REG_LINES, 32'h0, "LINES after reset");
     read_check(REG_RELEASE, 32'h0, "RELEASE after reset");
+    read_check(REG_ECC_COUNT, 32'h0, "ECC_COUNT after reset");
+    write_ok(REG_ECC_COUNT + 13'd1, 32'hFFFF_FFFF);
+    read_check(REG_ECC_COUNT, 32'h0, "ECC_COUNT after writing ones");
     write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFF0);
     read_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE unused bits");
     write_ok(REG_IRQ_ENABLE + 13'd2, 32'h5);
@@ -2375,7 +2381,7 @@
       logic [12:0] holes [11];
       logic [12:0] window [6];
       // one address bit above the registers at a time, over each register offset
-      holes = '{13'h01C, 13'h020, 13'h044, 13'h088, 13'h10C, 13'h210, 13'h414, 13'h818, 13'h7FC, 13'hFFC, 13'hFFF};
+      holes = '{13'h03C, 13'h020, 13'h044, 13'h088, 13'h10C, 13'h210, 13'h414, 13'h818, 13'h7FC, 13'hFFC, 13'hFFF};
       window = '{13'h1000, 13'h1004, 13'h17FC, 13'h1800, 13'h1A00, 13'h1FFC};
       foreach (holes[i]) begin
         expect_error(1'b0, holes[i]);
@@ -2406,10 +2412,17 @@
     u = rec_state(r, 7);
     flip_entry_of(u, 32'h0000_0400, FLIP_CORR);
     irq_event(ECC_CORR, r, 1'b0);
+    // the corrected line counts its steps that read entry u, in one lane and set 0
+    steps = steps_reading(r, ENTRIES'(1) << u);
+    read_value(REG_ECC_COUNT, corrected);
+    if (corrected[15:0] !== 16'(steps) || corrected[25:24] !== 2'b01 || $countones(corrected[23:16]) != 1
+        || corrected[31:26] !== '0)
+      fail($sformatf("ECC_COUNT %h after a line with %0d corrected steps", corrected, steps));
     // check bits only, so that the decode path stays in the table
     flip_entry_of(u, 32'h0000_0006, FLIP_UNCORR | FLIP_ERR);
     irq_event(ECC_UNCORR, r, 1'b0);
     table_write(0, u, table_word(TABLE_M, u));
+    read_check(REG_ECC_COUNT, corrected, "ECC_COUNT after an uncorrectable line");
 
     // STATUS and IRQ_ENABLE belong to the core domain and stay through an APB reset
     irq_check = 1'b0;
@@ -2424,6 +2437,7 @@
     check_status("STATUS after an APB reset");
     read_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after an APB reset");
     read_check(REG_ECC_FLIP, 32'h0000_1234, "ECC_FLIP after an APB reset");
+    read_check(REG_ECC_COUNT, corrected, "ECC_COUNT after an APB reset");
     wait_apb_cycles(8);
 
     // a core reset returns them to their reset values
@@ -2437,6 +2451,7 @@
     read_check(REG_ECC_FLIP, 32'h0, "ECC_FLIP after a core reset");
     read_check(REG_LINES, 32'h0, "LINES after a core reset");
     read_check(REG_RELEASE, 32'h0, "RELEASE after a core reset");
+    read_check(REG_ECC_COUNT, 32'h0, "ECC_COUNT after a core reset");
     send_one(pick(TABLE_M), 1'b0);
     check_counts("after core reset");
     wait_apb_cycles(6);
@@ -3013,6 +3028,495 @@
     check_status("short lines");
   endtask
 
+  // ECC_COUNT, from release 1.1
+  localparam int COUNT_ROWS = 128;
+  localparam int FLIP_SETS = 2;
+  localparam int FLIP_SPARSE = 0;
+  localparam int FLIP_EVERY = 1;
+  localparam int FLIP_ENTRIES = 16;
+  localparam logic [31:0] COUNT_CLEAR = 32'h03FF_FFFF;
+  localparam logic [15:0] COUNT_MAX = 16'hFFFF;
+  // timed probes: start of the transfer in APB cycles, span of the line offsets in clk cycles
+  localparam int PROBE_APB_CYCLES = 4;
+  localparam int PROBE_SPAN = 80;
+
+  logic [63:0] count_rows [COUNT_ROWS];
+  int line_count [FLIP_SETS][MAX_RECORDS];
+  int flip_entry [FLIP_SETS][FLIP_ENTRIES];
+  logic [26:0] flip_mask [FLIP_SETS][FLIP_ENTRIES];
+  int flip_n [FLIP_SETS];
+  bit flip_table_set [FLIP_SETS];
+  int hit_lines [FLIP_SETS][MAX_RECORDS];
+  int hit_n [FLIP_SETS];
+  int miss_lines [FLIP_SETS][MAX_RECORDS];
+  int miss_n [FLIP_SETS];
+
+  // lane-cycles of line r that read an entry of bad, one per step of bytes 2j and 2j + 1
+  function automatic int steps_reading(int r, logic [ENTRIES-1:0] bad);
+    int steps;
+    steps = 0;
+    for (int j = 0; j < 32; j++) if (bad[rec_state(r, 2*j)] || bad[rec_state(r, 2*j + 1)]) steps++;
+    return steps;
+  endfunction
+
+  function automatic logic [ENTRIES-1:0] flip_entries(int flip_set);
+    logic [ENTRIES-1:0] mask;
+    mask = '0;
+    for (int i = 0; i < flip_n[flip_set]; i++) mask[flip_entry[flip_set][i]] = 1'b1;
+    return mask;
+  endfunction
+
+  function automatic int flip_table(int flip_set);
+    return flip_set == FLIP_SPARSE ? TABLE_M : TABLE_D;
+  endfunction
+
+  task automatic load_count_vectors();
+    int rows;
+    for (int i = 0; i < COUNT_ROWS; i++) count_rows[i] = '0;
+    $readmemh("tests/cases/ecc_count.hex", count_rows);
+    for (int f = 0; f < FLIP_SETS; f++) begin
+      flip_n[f] = 0;
+      hit_n[f] = 0;
+      miss_n[f] = 0;
+      for (int r = 0; r < MAX_RECORDS; r++) line_count[f][r] = -1;
+    end
+    rows = 0;
+    while (rows < COUNT_ROWS && count_rows[rows][63] === 1'b1) begin
+      int f;
+      f = int'(count_rows[rows][61:60]);
+      if (count_rows[rows][62]) begin
+        if (flip_n[f] == FLIP_ENTRIES) fail("bench: too many flipped entries in one set");
+        else begin
+          flip_entry[f][flip_n[f]] = int'(count_rows[rows][8:0]);
+          flip_mask[f][flip_n[f]] = count_rows[rows][58:32];
+          flip_table_set[f] = count_rows[rows][59];
+          flip_n[f]++;
+        end
+      end else begin
+        line_count[f][int'(count_rows[rows][15:0])] = int'(count_rows[rows][23:16]);
+      end
+      rows++;
+    end
+    if (flip_n[FLIP_SPARSE] == 0 || flip_n[FLIP_EVERY] == 0) fail("bench: ECC_COUNT vectors missing");
+
+    // the model's count against the steps of the recorded entries
+    for (int f = 0; f < FLIP_SETS; f++) begin
+      for (int r = 0; r < record_count; r++) begin
+        if (line_count[f][r] < 0) continue;
+        if (rec_table(r) != flip_table(f)) fail($sformatf("bench: ECC_COUNT row of line %0d names another table", r));
+        if (steps_reading(r, flip_entries(f)) != line_count[f][r])
+          fail($sformatf("vector line %0d: model counts %0d, its entries give %0d", r, line_count[f][r],
+                         steps_reading(r, flip_entries(f))));
+        if (line_count[f][r] > 0) begin
+          hit_lines[f][hit_n[f]] = r;
+          hit_n[f]++;
+        end else begin
+          miss_lines[f][miss_n[f]] = r;
+          miss_n[f]++;
+        end
+      end
+    end
+    if (hit_n[FLIP_SPARSE] < LANES || miss_n[FLIP_SPARSE] == 0 || hit_n[FLIP_EVERY] == 0)
+      fail("bench: ECC_COUNT vectors lack lines with and without corrections");
+  endtask
+
+  // the register as the model gives it; lines are counted when taken, so it is exact only at a quiet point
+  bit count_track = 1'b0;
+  int count_flips [2];
+  int count_expected = 0;
+  logic [7:0] lane_expected = '0;
+  logic [1:0] set_expected = '0;
+  // lines go to lane (n mod LANES) only when every lane is free at each dispatch
+  bit lanes_known = 1'b1;
+  bit count_taken [64];
+  int count_lines [2];
+
+  always @(negedge clk) begin
+    if (count_track) begin
+      for (int t = 0; t < 64; t++) begin
+        if (!exp_valid[t]) begin
+          count_taken[t] = 1'b0;
+        end else if (!count_taken[t]) begin
+          int flip_set;
+          int add;
+          count_taken[t] = 1'b1;
+          flip_set = count_flips[exp_set[t]];
+          add = flip_set < 0 ? 0 : line_count[flip_set][exp_rec[t]];
+          if (add < 0 || exp_err[t]) fail($sformatf("bench: line %0d has no ECC_COUNT outcome", exp_rec[t]));
+          count_lines[exp_set[t]]++;
+          if (add > 0) begin
+            count_expected = count_expected + add > int'(COUNT_MAX) ? int'(COUNT_MAX) : count_expected + add;
+            lane_expected[exp_lane[t]] = 1'b1;
+            set_expected[exp_set[t]] = 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  function automatic logic [31:0] count_value();
+    return {6'h0, set_expected, lane_expected, 16'(count_expected)};
+  endfunction
+
+  function automatic void count_restart();
+    count_expected = 0;
+    lane_expected = '0;
+    set_expected = '0;
+    count_lines = '{0, 0};
+    for (int t = 0; t < 64; t++) count_taken[t] = exp_valid[t];
+  endfunction
+
+  task automatic check_count(string where);
+    logic [31:0] data;
+    logic [31:0] want;
+    read_value(REG_ECC_COUNT, data);
+    want = count_value();
+    // with lanes busy the dispatch is free, so only whether the map is empty is known, and the map read is kept
+    if (!lanes_known && (data[23:16] != '0) == (lane_expected != '0)) begin
+      want[23:16] = data[23:16];
+      lane_expected = data[23:16];
+    end
+    if (data !== want) fail($sformatf("%s: ECC_COUNT %h, expected %h", where, data, want));
+  endtask
+
+  // a write at a quiet point
+  task automatic count_write(logic [31:0] value);
+    write_ok(REG_ECC_COUNT, value);
+    count_expected = count_expected > int'(value[15:0]) ? count_expected - int'(value[15:0]) : 0;
+    lane_expected = lane_expected & ~value[23:16];
+    set_expected = set_expected & ~value[25:24];
+  endtask
+
+  // entries of a flip set, each written with its own codeword mask in ECC_FLIP
+  task automatic flips_write(int flip_set);
+    for (int i = 0; i < flip_n[flip_set]; i++) begin
+      write_ok(REG_ECC_FLIP, {5'h0, flip_mask[flip_set][i]});
+      flip_pending = FLIP_CORR;
+      table_write(flip_table_set[flip_set], flip_entry[flip_set][i], table_word(flip_table(flip_set),
+                                                                                 flip_entry[flip_set][i]));
+    end
+    flip_off();
+  endtask
+
+  function automatic int hit_line(int flip_set);
+    return hit_lines[flip_set][random_range(0, hit_n[flip_set] - 1)];
+  endfunction
+
+  function automatic int miss_line(int flip_set);
+    return miss_lines[flip_set][random_range(0, miss_n[flip_set] - 1)];
+  endfunction
+
+  // The bridge may refuse transfers for up to 4 APB cycles after rst_n rises, so this read starts in the first
+  // APB cycle after those.
+  task automatic read_first_after_core_reset(logic [31:0] want, string what);
+    int result;
+    logic [31:0] data;
+    while ($realtime <= core_rise_time + 4.0 * APB_PERIOD) @(negedge apb_pclk);
+    apb_free_time = $realtime;
+    apb_read(REG_ECC_COUNT, data, result);
+    if (result != APB_OKAY) fail($sformatf("%s: first read after a core reset, result %0d", what, result));
+    else if (data !== want) fail($sformatf("%s: ECC_COUNT %h, expected %h", what, data, want));
+  endtask
+
+  // lanes all busy with lines that count in each of their steps, so that the write is carried out in a cycle
+  // with corrections
+  function automatic void check_burst(string what);
+    if (exp_count < 2 * LANES || auto_left == 0)
+      fail($sformatf("bench: %s outside a burst (%0d lines in flight, %0d to send)", what, exp_count, auto_left));
+  endfunction
+
+  task automatic burst_write(logic [31:0] value, string what);
+    check_burst(what);
+    write_ok(REG_ECC_COUNT, value);
+    check_burst(what);
+    count_expected = count_expected - int'(value[15:0]);
+  endtask
+
+  // One line of table D in set 1, sent offset cycles after an APB falling edge, against a transfer that starts
+  // PROBE_APB_CYCLES later. The block is idle, so each offset repeats the same cycles and only the line moves.
+  logic [5:0] probe_tag = '0;
+  bit probe_planned = 1'b0;
+
+  task automatic timed_line(int r, int offset);
+    probe_tag = next_tag();
+    probe_planned = 1'b0;
+    fork
+      begin
+        repeat (offset) @(negedge clk);
+        #(period / 4.0);
+        plan_item(r, probe_tag, 1'b1, 0, 0, 1'b0, 1'b0);
+        probe_planned = 1'b1;
+      end
+    join_none
+    wait_apb_cycles(PROBE_APB_CYCLES);
+    apb_free_time = $realtime;
+  endtask
+
+  // the write clears everything, so what is left is what the line counted in the write's cycle and after it
+  task automatic write_probe(int r, int offset, output logic [31:0] data);
+    wait_drain(2000, "write probe");
+    @(negedge apb_pclk);
+    timed_line(r, offset);
+    write_ok(REG_ECC_COUNT, COUNT_CLEAR);
+    wait (probe_planned);
+    wait_drain(2000, "write probe");
+    read_value(REG_ECC_COUNT, data);
+    if (data[15:0] > 16'd32 || (data[15:0] != 0) != (data[23:16] != 0) || (data[15:0] != 0) != (data[25:24] != 0)
+        || (data[23:16] != 0 && data[23:16] != 8'(1 << exp_lane[probe_tag])) || data[24] || data[31:26] != 0)
+      fail($sformatf("write at offset %0d over a line in lane %0d: ECC_COUNT %h", offset, exp_lane[probe_tag], data));
+  endtask
+
+  task automatic read_probe(int r, bit status, int offset, output bit seen);
+    logic [31:0] data;
+    int result;
+    wait_drain(2000, "read probe");
+    if (status) begin
+      write_ok(REG_STATUS, 32'hF);
+      status_exp = '0;
+    end else begin
+      write_ok(REG_ECC_COUNT, COUNT_CLEAR);
+    end
+    @(negedge apb_pclk);
+    timed_line(r, offset);
+    apb_read(status ? REG_STATUS : REG_ECC_COUNT, data, result);
+    if (result != APB_OKAY) fail($sformatf("read probe at offset %0d: result %0d", offset, result));
+    seen = status ? data[ECC_CORR] : data[15:0] != 0;
+    wait (probe_planned);
+    wait_drain(2000, "read probe");
+  endtask
+
+  // largest offset at which the read still sees the line's first correction
+  task automatic last_seen(int r, bit status, output int offset);
+    int low;
+    int high;
+    bit seen;
+    low = 0;
+    high = PROBE_SPAN;
+    read_probe(r, status, low, seen);
+    if (!seen) fail("bench: read probe misses a line sent well before it");
+    read_probe(r, status, high, seen);
+    if (seen) fail("bench: read probe sees a line sent after it");
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      read_probe(r, status, middle, seen);
+      if (seen) low = middle;
+      else high = middle;
+    end
+    offset = low;
+  endtask
+
+  task automatic test_ecc_count();
+    int recs [$];
+    bit sets [$];
+    logic [31:0] data;
+    logic [31:0] value_read;
+    longint target;
+    int line_d;
+    int low;
+    int high;
+    int status_offset;
+    int count_offset;
+    logic [31:0] probe;
+
+    load_count_vectors();
+    line_d = hit_line(FLIP_EVERY);
+
+    // set 0 holds table M with a few entries flipped, set 1 table D
+    load_table(0, TABLE_M, table_need[TABLE_M] & ~flip_entries(FLIP_SPARSE));
+    flips_write(FLIP_SPARSE);
+    load_table(1, TABLE_D, table_need[TABLE_D]);
+    count_flips = '{FLIP_SPARSE, -1};
+    count_restart();
+    count_track = 1'b1;
+    read_check(REG_ECC_COUNT, 32'h0, "ECC_COUNT after reset");
+
+    // random traffic of both sets, flips in set 0 only
+    pool_n = '{0, 0};
+    pool_add(0, TABLE_M);
+    pool_add(1, TABLE_D);
+    lanes_known = 1'b0;
+    start_auto(240, 1'b1, 1'b1, WINDOW - 1, 10, 10);
+    wait_drain(20000, "lines of both sets");
+    if (count_lines[0] < 60 || count_lines[1] < 60 || count_expected == 0)
+      fail("bench: traffic of both sets without corrections");
+    $display("ecc_count: %0d lines of set 0, %0d of set 1, count %0d", count_lines[0], count_lines[1], count_expected);
+    check_count("lines of both sets with flips in set 0");
+    check_status("lines of both sets with flips in set 0");
+
+    // read and write back at a quiet point
+    read_value(REG_ECC_COUNT, data);
+    count_write(data);
+    check_count("written back at a quiet point");
+
+    // core reset alone in mid-count; the sender starts nothing after it
+    target = lines_out_total + 40;
+    start_auto(200, 1'b1, 1'b1, WINDOW - 1, 0, 0);
+    while (lines_out_total < target) @(negedge clk);
+    read_value(REG_ECC_COUNT, data);
+    if (data[15:0] == 0 || data[23:16] == 0 || data[25:24] != 2'b01)
+      fail($sformatf("ECC_COUNT %h in traffic with corrections", data));
+    auto_left = 0;
+    auto_on = 1'b0;
+    core_reset(RESET_MIN);
+    count_restart();
+    read_first_after_core_reset(32'h0, "core reset in mid-count");
+    wait_active();
+    clear_status();
+
+    // lanes in dispatch order after the core reset, one corrected line of set 0 among lines of set 1
+    lanes_known = 1'b1;
+    for (int g = 0; g < LANES; g++) begin
+      recs.delete();
+      sets.delete();
+      for (int k = 0; k < LANES; k++) begin
+        recs.push_back(k == g ? hit_line(FLIP_SPARSE) : pick(TABLE_D));
+        sets.push_back(k != g);
+      end
+      send_in_order(recs, sets, 2000);
+      check_count($sformatf("corrected line of set 0 in lane %0d", g));
+    end
+
+    // write 1 to clear on each field, unused bits and the floor
+    count_write(32'h000F_0000);
+    check_count("lanes 0 to 3 cleared");
+    count_write(32'h0200_0003);
+    check_count("SET_MAP bit 1 cleared, 3 subtracted");
+    count_write(32'hFC00_0000);
+    check_count("unused bits written");
+    count_write({8'h01, 8'h0, 16'(count_expected + 5)});
+    check_count("SET_MAP bit 0 cleared, more subtracted than counted");
+    count_write(32'h00F0_0000);
+    check_count("lanes 4 to 7 cleared");
+
+    // every entry of the lines of table D flipped in set 1, the corrected line walking down the lanes among lines
+    // of set 0 that read no flipped entry
+    flips_write(FLIP_EVERY);
+    count_flips = '{FLIP_SPARSE, FLIP_EVERY};
+    for (int g = LANES - 1; g >= 0; g--) begin
+      recs.delete();
+      sets.delete();
+      for (int k = 0; k < LANES; k++) begin
+        recs.push_back(k == g ? line_d : miss_line(FLIP_SPARSE));
+        sets.push_back(k == g);
+      end
+      send_in_order(recs, sets, 2000);
+      check_count($sformatf("corrected line of set 1 in lane %0d", g));
+    end
+
+    // APB reset alone, and a read in the first transfer after it
+    apb_reset(RESET_MIN);
+    check_count("first read after an APB reset");
+    read_value(REG_ECC_COUNT, data);
+    count_write(data);
+    check_count("written back after the walk");
+
+    // A burst of table D lines in set 1, in tag order with prompt credits, keeps every lane decoding, and each
+    // counts in 32 of the 35 cycles of a line. The lanes start their lines about 4.4 cycles apart, so while
+    // 16 lines are in flight some lane counts in every cycle, and each write below is carried out in a cycle
+    // with corrections. Corrections between the read and its write-back stay counted.
+    pool_n = '{0, 0};
+    pool_add(1, TABLE_D);
+    lanes_known = 1'b0;
+    target = lines_out_total + 64;
+    start_auto(480, 1'b0, 1'b1, 0, 0, 0);
+    while (lines_out_total < target) @(negedge clk);
+    check_burst("read in the burst");
+    read_value(REG_ECC_COUNT, value_read);
+    if (value_read[25:24] != 2'b10 || value_read[23:16] == 0) fail($sformatf("ECC_COUNT %h in the burst", value_read));
+    wait_cycles(random_range(0, 100));
+    burst_write(value_read, "write-back in the burst");
+    for (int i = 0; i < 3; i++) begin
+      wait_cycles(random_range(0, 60));
+      burst_write(32'(random_range(1, 64)), "write in the burst");
+    end
+    check_burst("APB reset in the burst");
+    apb_reset(RESET_MIN);
+    check_burst("APB reset in the burst");
+    wait_drain(20000, "burst");
+    // every lane decodes lines after the write-back
+    lane_expected = 8'hFF;
+    set_expected = 2'b10;
+    lanes_known = 1'b1;
+    check_count("burst with writes in cycles with corrections");
+
+    // saturation
+    start_auto((int'(COUNT_MAX) - count_expected) / 32 + 40, 1'b0, 1'b1, 0, 0, 0);
+    wait_drain(40000, "saturation");
+    if (count_expected != int'(COUNT_MAX)) fail("bench: saturation not reached");
+    check_count("saturated");
+    count_write(32'h0000_0001);
+    check_count("one below saturation");
+    recs.delete();
+    sets.delete();
+    for (int k = 0; k < 4; k++) begin
+      recs.push_back(line_d);
+      sets.push_back(1'b1);
+    end
+    send_in_order(recs, sets, 2000);
+    check_count("saturated again");
+    count_write({16'h0, COUNT_MAX});
+    check_count("0xFFFF written at saturation");
+    send_one(line_d, 1'b1);
+    count_write(32'h0000_0021);
+    check_count("33 written after 32 counted");
+    count_write(COUNT_CLEAR);
+    check_count("cleared");
+    check_status("saturation");
+    clear_status();
+    count_track = 1'b0;
+
+    // the probes below check the lane of each line, so the dispatch starts again from lane 0
+    core_reset(RESET_MIN);
+    wait_active();
+
+    // A write that clears every field, swept over one lone line. The smallest offset that leaves a count is the
+    // one at which the write meets the line's last corrected cycle, which must count 1 and set both maps.
+    low = 0;
+    high = PROBE_SPAN;
+    write_probe(line_d, low, probe);
+    if (probe[15:0] != 0) fail($sformatf("bench: write probe sees a line sent well before it (%h)", probe));
+    write_probe(line_d, high, probe);
+    if (probe[15:0] != 16'd32) fail($sformatf("bench: write probe meets a line sent after it (%h)", probe));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      write_probe(line_d, middle, probe);
+      if (probe[15:0] != 0) high = middle;
+      else low = middle;
+    end
+    write_probe(line_d, high, probe);
+    if (probe[15:0] != 16'd1 || probe[25:24] != 2'b10 || probe[23:16] == 0)
+      fail($sformatf("write in the cycle of a line's last correction leaves ECC_COUNT %h", probe));
+    write_probe(line_d, high + 8, probe);
+    if (probe[15:0] < 16'd2 || probe[15:0] > 16'd31)
+      fail($sformatf("write 8 cycles before a line's last correction leaves ECC_COUNT %h", probe));
+    $display("ecc_count: a clearing write meets the last correction at offset %0d, and leaves %0d 8 cycles later",
+             high, probe[15:0]);
+
+    // The count follows STATUS.ECC_CORR by one cycle. Taking a read of either register to be carried out at the
+    // same point of its transfer, the last offset at which a read still sees the line is one cycle later for STATUS.
+    last_seen(line_d, 1'b1, status_offset);
+    last_seen(line_d, 1'b0, count_offset);
+    $display("ecc_count: last offset seen by a read, STATUS %0d, ECC_COUNT %0d", status_offset, count_offset);
+    if (status_offset != count_offset + 1)
+      fail($sformatf("ECC_COUNT follows STATUS.ECC_CORR by %0d cycles, expected 1", status_offset - count_offset));
+    write_ok(REG_STATUS, 32'hF);
+    status_exp = '0;
+    write_ok(REG_ECC_COUNT, COUNT_CLEAR);
+    read_check(REG_ECC_COUNT, 32'h0, "ECC_COUNT at the end");
+    check_counts("ecc_count");
+  endtask
+
+  initial begin
+    @(test_start);
+    if (test_name == "ecc_count") begin
+      test_known = 1'b1;
+      test_ecc_count();
+      test_done = 1'b1;
+    end
+  end
+
   // each test runs in its own process
   event test_start;
   bit test_done = 1'b0;
