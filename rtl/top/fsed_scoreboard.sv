module fsed_scoreboard
  import fsed_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic alloc,
  input  logic [5:0] alloc_tag,
  input  logic [2:0] alloc_lane,
  input  logic [BUF_BITS-1:0] alloc_buf,
  input  logic alloc_err,
  output logic [TAGS-1:0] tag_in_use,
  output logic alloc_pending,
  output logic [5:0] alloc_pending_tag,
  output logic [5:0] release_ptr,

  input  logic [LANES-1:0] st_done,
  input  logic [LANES-1:0][BUF_BITS-1:0] st_buf,
  input  logic [LANES-1:0] st_err_ecc,
  input  logic [LANES-1:0] st_err_stream,

  input  logic out0_credit,
  input  logic out1_credit,
  output logic out0_active,
  output logic out1_active,

  output logic [LANES-1:0] rd_valid,
  output logic [LANES-1:0][BUF_BITS-1:0] rd_buf,
  output logic [LANES-1:0] rd_beat,
  output logic [LANES-1:0] rd_channel,

  output logic [1:0] request_valid,
  output logic [1:0] request_last,
  output logic [1:0][5:0] request_tag,
  output logic [1:0] request_err,
  output logic [1:0] request_stream_err
);

  localparam int CREDIT_BITS = $clog2(CREDIT_MAX + 1);

  logic alloc_valid;
  logic [5:0] alloc_tag_q;
  logic [2:0] alloc_lane_q;
  logic [BUF_BITS-1:0] alloc_buf_q;
  logic alloc_err_q;
  logic [TAGS-1:0] in_use;
  logic [TAGS-1:0] done;
  logic [TAGS-1:0] err_stream;
  logic [TAGS-1:0] err_ecc;
  logic [TAGS-1:0][2:0] entry_lane;
  logic [TAGS-1:0][BUF_BITS-1:0] entry_buf;
  logic [TAGS-1:0] pointer_hot;
  logic [TAGS-1:0] alloc_hit;
  logic [TAGS-1:0] done_hit;
  logic [TAGS-1:0] stream_hit;
  logic [TAGS-1:0] ecc_hit;
  logic [5:0] pointer;

  logic [1:0] credit_seen;
  logic [1:0][CREDIT_BITS-1:0] credits;

  logic head_in_use;
  logic head_done;
  logic head_err_stream;
  logic head_err_ecc;
  logic [2:0] head_lane;
  logic [BUF_BITS-1:0] head_buf;
  logic channel;
  logic credit_ok;
  logic channel_free;
  logic [LANES-1:0] lane_free;
  logic release_line;

  // allocation, registered to keep the exit checks apart from the entry decode
  // the input buffer compares its head with the registered tag, since the entry is written one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag_q <= alloc_tag;
    alloc_lane_q <= alloc_lane;
    alloc_buf_q <= alloc_buf;
    alloc_err_q <= alloc_err;
  end

  assign alloc_pending = alloc_valid;
  assign alloc_pending_tag = alloc_tag_q;

  // entries
  // Each entry matches the status of its own lane and buffer. The lane's status
  // arrives late from across the spine, so it only meets a two-bit compare and
  // an or over the lanes, with the entry's registered lane and buffer as the
  // select. Only one entry in use holds a given lane and buffer, since a buffer
  // is reserved again only after its line's second read.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      alloc_hit[t] = alloc_valid & (alloc_tag_q == 6'(t));
      done_hit[t] = 1'b0;
      stream_hit[t] = 1'b0;
      ecc_hit[t] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (in_use[t] && entry_lane[t] == 3'(k) && st_done[k] && st_buf[k] == entry_buf[t]) begin
          done_hit[t] = 1'b1;
          stream_hit[t] = st_err_stream[k];
          ecc_hit[t] = st_err_ecc[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        in_use[t] <= 1'b0;
        done[t] <= 1'b0;
        err_stream[t] <= 1'b0;
        err_ecc[t] <= 1'b0;
      end else if (alloc_hit[t]) begin
        in_use[t] <= 1'b1;
        done[t] <= 1'b0;
        err_stream[t] <= alloc_err_q;
        err_ecc[t] <= 1'b0;
      end else begin
        if (release_line && pointer_hot[t]) begin
          in_use[t] <= 1'b0;
        end
        done[t] <= done[t] | done_hit[t];
        err_stream[t] <= err_stream[t] | stream_hit[t];
        err_ecc[t] <= err_ecc[t] | ecc_hit[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (alloc_hit[t]) begin
        entry_lane[t] <= alloc_lane_q;
        entry_buf[t] <= alloc_buf_q;
      end
    end
  end

  assign tag_in_use = in_use;

  // entry at the release pointer, an and-or over the one-hot pointer
  always_comb begin
    head_in_use = 1'b0;
    head_done = 1'b0;
    head_err_stream = 1'b0;
    head_err_ecc = 1'b0;
    head_lane = '0;
    head_buf = '0;
    for (int t = 0; t < TAGS; t++) begin
      head_in_use = head_in_use | (pointer_hot[t] & in_use[t]);
      head_done = head_done | (pointer_hot[t] & done[t]);
      head_err_stream = head_err_stream | (pointer_hot[t] & err_stream[t]);
      head_err_ecc = head_err_ecc | (pointer_hot[t] & err_ecc[t]);
      head_lane = head_lane | ({3{pointer_hot[t]}} & entry_lane[t]);
      head_buf = head_buf | ({BUF_BITS{pointer_hot[t]}} & entry_buf[t]);
    end
  end

  // release decision
  assign channel = pointer[0];
  assign credit_ok = credits[channel] >= CREDIT_BITS'(2);
  assign channel_free = ~(request_valid[channel] & ~request_last[channel]);
  assign lane_free = ~(rd_valid & ~rd_beat);
  assign release_line = head_in_use & head_done & credit_ok & channel_free & lane_free[head_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      pointer_hot <= TAGS'(1);
    end else if (release_line) begin
      pointer <= pointer + 6'd1;
      pointer_hot <= {pointer_hot[TAGS-2:0], pointer_hot[TAGS-1]};
    end
  end

  assign release_ptr = pointer;

  // channel active flags
  // Each flag has its own register, kept apart from the equal lane reset
  // register, so that it can stand by its pins on the north edge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out0_active <= 1'b0;
    end else begin
      out0_active <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out1_active <= 1'b0;
    end else begin
      out1_active <= 1'b1;
    end
  end

  // credits
  // a returned credit is registered at the north edge and counted one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
      credits <= '0;
    end else begin
      credit_seen[0] <= out0_credit & out0_active;
      credit_seen[1] <= out1_credit & out1_active;
      for (int c = 0; c < 2; c++) begin
        credits[c] <= credits[c] + CREDIT_BITS'(credit_seen[c]) - ((release_line && channel == 1'(c)) ? CREDIT_BITS'(2) : '0);
      end
    end
  end

  // lane read requests, beat 0 at the release and beat 1 in the next cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        rd_valid[k] <= 1'b0;
        rd_beat[k] <= 1'b0;
        rd_buf[k] <= '0;
        rd_channel[k] <= 1'b0;
      end else begin
        rd_valid[k] <= (release_line && head_lane == 3'(k)) || (rd_valid[k] && !rd_beat[k]);
        rd_beat[k] <= rd_valid[k] & ~rd_beat[k];
        if (release_line && head_lane == 3'(k)) begin
          rd_buf[k] <= head_buf;
          rd_channel[k] <= channel;
        end
      end
    end
  end

  // channel sideband, aligned with the read requests
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        request_valid[c] <= 1'b0;
        request_last[c] <= 1'b0;
        request_tag[c] <= '0;
        request_err[c] <= 1'b0;
        request_stream_err[c] <= 1'b0;
      end else begin
        request_valid[c] <= (release_line && channel == 1'(c)) || (request_valid[c] && !request_last[c]);
        request_last[c] <= request_valid[c] & ~request_last[c];
        if (release_line && channel == 1'(c)) begin
          request_tag[c] <= pointer;
          request_err[c] <= head_err_stream | head_err_ecc;
          request_stream_err[c] <= head_err_stream;
        end
      end
    end
  end

endmodule
