module fsed_dispatch
  import fsed_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic send,
  input  logic send_first,
  input  logic head_last,
  input  logic [255:0] head_data,
  input  logic head_set,
  input  logic [6:0] head_len,
  input  logic head_err,
  output logic lane_ready,

  output logic [2:0] alloc_lane,
  output logic [BUF_BITS-1:0] alloc_buf,

  input  logic [LANES-1:0] st_done,
  input  logic [LANES-1:0][BUF_BITS-1:0] st_buf,

  input  logic [LANES-1:0] rd_valid,
  input  logic [LANES-1:0] rd_beat,
  input  logic [LANES-1:0][BUF_BITS-1:0] rd_buf,

  output logic [1:0] set_idle,

  output logic bc_valid,
  output logic [LANES-1:0] bc_sel,
  output logic bc_beat,
  output logic bc_last,
  output logic [255:0] bc_data,
  output logic [6:0] bc_len,
  output logic bc_set,
  output logic [BUF_BITS-1:0] bc_buf,
  output logic bc_err
);

  localparam int B = LINE_BUFFERS;

  logic [LANES-1:0][B-1:0] reserved;
  logic [LANES-1:0][B-1:0] decoding;
  logic [LANES-1:0][B-1:0] buffer_set;
  logic [LANES-1:0][1:0] occupancy;
  logic [2:0] last_lane;
  logic [2:0] current_lane;
  logic [2:0] choice_lane;
  logic [BUF_BITS-1:0] choice_buf;
  logic choice_valid;

  logic [LANES-1:0][B-1:0] free;
  logic [LANES-1:0][B-1:0] free_after;
  logic [LANES-1:0] available;
  logic [LANES-1:0] available_after;
  logic [2:0] pick_lane;
  logic pick_valid;
  logic [2:0] pick_lane_after;
  logic pick_valid_after;
  logic [BUF_BITS-1:0] pick_buf;
  logic [BUF_BITS-1:0] pick_buf_after;

  function automatic logic [BUF_BITS-1:0] lowest_buffer(input logic [B-1:0] vector);
    lowest_buffer = '0;
    for (int b = B - 1; b >= 0; b--) begin
      if (vector[b]) begin
        lowest_buffer = BUF_BITS'(b);
      end
    end
  endfunction

  // next set bit after position start, wrapping around
  function automatic logic [3:0] next_after(input logic [LANES-1:0] vector, input logic [2:0] start);
    logic [LANES-1:0] above;
    logic [2:0] index;
    logic found;
    for (int k = 0; k < LANES; k++) begin
      above[k] = vector[k] & (3'(k) > start);
    end
    index = '0;
    found = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (vector[k]) begin
        index = 3'(k);
        found = 1'b1;
      end
    end
    for (int k = LANES - 1; k >= 0; k--) begin
      if (above[k]) begin
        index = 3'(k);
      end
    end
    next_after = {found, index};
  endfunction

  // lane choice for the next line
  // both outcomes of this cycle's dispatch are computed from the registers and selected late
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      free[k] = ~reserved[k];
      free_after[k] = free[k];
      if (3'(k) == choice_lane) begin
        free_after[k][choice_buf] = 1'b0;
      end
      available[k] = (occupancy[k] < 2'd2) & (|free[k]);
      if (3'(k) == choice_lane) begin
        available_after[k] = (occupancy[k] == 2'd0) & (|free_after[k]);
      end else begin
        available_after[k] = available[k];
      end
    end
  end

  assign {pick_valid, pick_lane} = next_after(available, last_lane);
  assign {pick_valid_after, pick_lane_after} = next_after(available_after, choice_lane);
  assign pick_buf = lowest_buffer(free[pick_lane]);
  assign pick_buf_after = lowest_buffer(free_after[pick_lane_after]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_lane <= '0;
      choice_buf <= '0;
      last_lane <= 3'(LANES - 1);
      current_lane <= '0;
    end else if (send_first) begin
      choice_valid <= pick_valid_after;
      choice_lane <= pick_lane_after;
      choice_buf <= pick_buf_after;
      last_lane <= choice_lane;
      current_lane <= choice_lane;
    end else begin
      choice_valid <= pick_valid;
      choice_lane <= pick_lane;
      choice_buf <= pick_buf;
    end
  end

  assign lane_ready = choice_valid;
  assign alloc_lane = choice_lane;
  assign alloc_buf = choice_buf;

  // lane ingress occupancy, freed at done
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        occupancy[k] <= '0;
      end else begin
        occupancy[k] <= occupancy[k] + 2'(send_first && choice_lane == 3'(k)) - 2'(st_done[k]);
      end
    end
  end

  // buffer reservation and decode tracking
  // a buffer is free again at the edge at which its lane registers the second beat
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < B; b++) begin
        if (!rst_n) begin
          reserved[k][b] <= 1'b0;
          decoding[k][b] <= 1'b0;
        end else if (send_first && choice_lane == 3'(k) && choice_buf == BUF_BITS'(b)) begin
          reserved[k][b] <= 1'b1;
          decoding[k][b] <= 1'b1;
        end else begin
          if (rd_valid[k] && rd_beat[k] && rd_buf[k] == BUF_BITS'(b)) begin
            reserved[k][b] <= 1'b0;
          end
          if (st_done[k] && st_buf[k] == BUF_BITS'(b)) begin
            decoding[k][b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < B; b++) begin
        if (send_first && choice_lane == 3'(k) && choice_buf == BUF_BITS'(b)) begin
          buffer_set[k][b] <= head_set;
        end
      end
    end
  end

  // per-set line count, zero when no decoding buffer holds a line of the set
  always_comb begin
    set_idle = 2'b11;
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < B; b++) begin
        if (decoding[k][b]) begin
          set_idle[buffer_set[k][b]] = 1'b0;
        end
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_sel <= '0;
    end else begin
      bc_valid <= send;
      for (int k = 0; k < LANES; k++) begin
        bc_sel[k] <= send & (send_first ? choice_lane == 3'(k) : current_lane == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    bc_beat <= ~send_first;
    bc_last <= head_last;
    bc_data <= head_data;
    bc_len <= head_len;
    bc_set <= head_set;
    bc_buf <= choice_buf;
    bc_err <= head_err & send_first;
  end

endmodule
