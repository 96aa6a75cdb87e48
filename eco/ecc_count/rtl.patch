--- a/rtl/top/fsed_dispatch.sv
+++ b/rtl/top/fsed_dispatch.sv
@@ -24,6 +24,7 @@
   input  logic [LANES-1:0][BUF_BITS-1:0] rd_buf,
 
   output logic [1:0] set_idle,
+  output logic [LANES-1:0] lane_set,
 
   output logic bc_valid,
   output logic [LANES-1:0] bc_sel,
@@ -41,6 +42,7 @@
   logic [LANES-1:0][B-1:0] reserved;
   logic [LANES-1:0][B-1:0] decoding;
   logic [LANES-1:0][B-1:0] buffer_set;
+  logic [LANES-1:0] queued_set;
   logic [LANES-1:0][1:0] occupancy;
   logic [2:0] last_lane;
   logic [2:0] current_lane;
@@ -182,6 +184,23 @@
       end
     end
   end
+
+  // set of the line that each lane decodes
+  // A lane decodes its lines in arrival order. A line joins when its first
+  // beat is on the broadcast bus, where the occupancy already counts it, and
+  // leaves at st_done.
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < LANES; k++) begin
+      if (bc_valid && bc_sel[k] && !bc_beat) begin
+        queued_set[k] <= bc_set;
+      end
+      if (bc_valid && bc_sel[k] && !bc_beat && occupancy[k] - 2'(st_done[k]) == 2'd1) begin
+        lane_set[k] <= bc_set;
+      end else if (st_done[k]) begin
+        lane_set[k] <= queued_set[k];
+      end
+    end
+  end
 
   // per-set line count, zero when no decoding buffer holds a line of the set
   always_comb begin
--- a/rtl/top/fsed_regs.sv
+++ b/rtl/top/fsed_regs.sv
@@ -23,6 +23,7 @@
   input  logic tag_error,
   input  logic [LANES-1:0] st_ecc_corr,
   input  logic [LANES-1:0] st_ecc_uncorr,
+  input  logic [LANES-1:0] lane_set,
   input  logic [1:0] request_valid,
   input  logic [1:0] request_last,
   input  logic [1:0] request_stream_err,
@@ -51,6 +52,10 @@
   logic [3:0] irq_enable;
   logic [26:0] ecc_flip;
   logic [31:0] lines;
+  logic [15:0] ecc_count;
+  logic [LANES-1:0] lane_map;
+  logic [1:0] set_map;
+  logic [LANES-1:0] corrected;
 
   logic table_access;
   logic [9:0] word;
@@ -62,6 +67,13 @@
   logic [3:0] events;
   logic [3:0] status_clear;
   logic line_released;
+  logic count_write;
+  logic [3:0] corrected_lanes;
+  logic [1:0] set_events;
+  logic [LANES-1:0] lane_clear;
+  logic [1:0] set_clear;
+  logic [16:0] count_left;
+  logic [16:0] count_sum;
 
   // request crossing
   // the synchronizer resets high so that a request raised before this reset ended is never taken
@@ -95,7 +107,7 @@
   // decode
   assign table_access = command_addr[12];
   assign word = command_addr[11:2];
-  assign register_hit = ~table_access & (word <= 10'd6);
+  assign register_hit = ~table_access & (word <= 10'd7);
 
   always_comb begin
     case (word[2:0])
@@ -106,6 +118,7 @@
       3'd4: read_value = {5'd0, ecc_flip};
       3'd5: read_value = lines;
       3'd6: read_value = {26'd0, release_ptr};
+      3'd7: read_value = {6'd0, set_map, lane_map, ecc_count};
       default: read_value = '0;
     endcase
   end
@@ -197,6 +210,48 @@
   assign events[3] = |(request_valid & ~request_last & request_stream_err);
   assign status_clear = (register_write && word[2:0] == 3'd2) ? command_wdata[3:0] : 4'd0;
 
+  // corrected-read count
+  // The lanes' flags are registered here first, since they come from up to
+  // 200 um away, so the count and maps follow STATUS.ECC_CORR by one cycle.
+  // A write subtracts before the cycle's corrections are added, so that none
+  // is lost.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      corrected <= '0;
+    end else begin
+      corrected <= st_ecc_corr;
+    end
+  end
+
+  always_comb begin
+    corrected_lanes = '0;
+    set_events = '0;
+    for (int k = 0; k < LANES; k++) begin
+      corrected_lanes = corrected_lanes + 4'(corrected[k]);
+      if (corrected[k]) begin
+        set_events[lane_set[k]] = 1'b1;
+      end
+    end
+  end
+
+  assign count_write = register_write && word[2:0] == 3'd7;
+  assign lane_clear = count_write ? command_wdata[23:16] : '0;
+  assign set_clear = count_write ? command_wdata[25:24] : '0;
+  assign count_left = count_write ? {1'b0, ecc_count} - {1'b0, command_wdata[15:0]} : {1'b0, ecc_count};
+  assign count_sum = (count_left[16] ? 17'd0 : count_left) + 17'(corrected_lanes);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ecc_count <= '0;
+      lane_map <= '0;
+      set_map <= '0;
+    end else begin
+      ecc_count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
+      lane_map <= (lane_map & ~lane_clear) | corrected;
+      set_map <= (set_map & ~set_clear) | set_events;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status <= '0;
--- a/rtl/top/fsed_top.sv
+++ b/rtl/top/fsed_top.sv
@@ -68,6 +68,7 @@
   logic [5:0] alloc_pending_tag;
   logic [5:0] release_ptr;
   logic [1:0] set_idle;
+  logic [LANES-1:0] lane_set;
   logic write_pending;
   logic write_set;
 
@@ -180,6 +181,7 @@
     .rd_beat(rd_beat),
     .rd_buf(rd_buf),
     .set_idle(set_idle),
+    .lane_set(lane_set),
     .bc_valid(bc_valid),
     .bc_sel(bc_sel),
     .bc_beat(bc_beat),
@@ -269,6 +271,7 @@
     .tag_error(tag_error),
     .st_ecc_corr(st_ecc_corr),
     .st_ecc_uncorr(st_ecc_uncorr),
+    .lane_set(lane_set),
     .request_valid(request_valid),
     .request_last(request_last),
     .request_stream_err(request_stream_err),
