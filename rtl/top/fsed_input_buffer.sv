module fsed_input_buffer
  import fsed_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_last,
  input  logic [255:0] in_data,
  input  logic [5:0] in_tag,
  input  logic in_set,
  input  logic [6:0] in_len,
  output logic in_active,

  input  logic [5:0] release_ptr,
  input  logic [TAGS-1:0] tag_in_use,
  input  logic alloc_pending,
  input  logic [5:0] alloc_pending_tag,
  input  logic write_pending,
  input  logic write_set,
  input  logic lane_ready,

  output logic send,
  output logic send_first,
  output logic tag_error,
  output logic head_last,
  output logic [255:0] head_data,
  output logic [5:0] head_tag,
  output logic head_set,
  output logic [6:0] head_len,
  output logic head_err
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0][5:0] entry_tag;
  logic [DEPTH-1:0] entry_set;
  logic [DEPTH-1:0][6:0] entry_len;
  logic [DEPTH-1:0] entry_last;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [DEPTH-1:0] read_hot;
  logic [5:0] tag_at_head;
  logic set_at_head;
  logic [6:0] len_at_head;
  logic last_at_head;
  logic [1:0] count;
  logic [2:0] count_after_push;
  logic push;
  logic pop;
  logic head_valid;
  logic in_line;
  logic dropping;
  logic first;
  logic [DEPTH-1:0][5:0] distance;
  logic [DEPTH-1:0] entry_tag_bad;
  logic tag_bad;
  logic hold;
  logic drop_first;
  logic second;

  // storage
  // a free entry sits at write_ptr whenever in_ready is high, so it is loaded without waiting for in_valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_ready && write_ptr == 2'(i)) begin
        entry_data[i] <= in_data;
        entry_tag[i] <= in_tag;
        entry_set[i] <= in_set;
        entry_len[i] <= in_len;
        entry_last[i] <= in_last;
      end
    end
  end

  assign push = in_valid & in_ready;
  assign count_after_push = {1'b0, count} + {2'b0, push};

  // pointers and ready
  // in_ready leaves out this cycle's pop to keep the exit checks off its path, and three entries still
  // take a beat every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_hot <= DEPTH'(1);
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
        read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
      end
      count <= 2'(count_after_push - {2'b0, pop});
      in_ready <= count_after_push < 3'(DEPTH);
    end
  end

  // Kept apart from the equal lane reset register, so that it can stand by
  // its pin on the south edge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_active <= 1'b0;
    end else begin
      in_active <= 1'b1;
    end
  end

  // head
  // the header fields take a one-hot copy of the read pointer, so the exit checks do not wait on the
  // buffering of the data multiplexer's select
  always_comb begin
    tag_at_head = '0;
    set_at_head = 1'b0;
    len_at_head = '0;
    last_at_head = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      tag_at_head = tag_at_head | ({6{read_hot[i]}} & entry_tag[i]);
      set_at_head = set_at_head | (read_hot[i] & entry_set[i]);
      len_at_head = len_at_head | ({7{read_hot[i]}} & entry_len[i]);
      last_at_head = last_at_head | (read_hot[i] & entry_last[i]);
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_ptr];
  assign head_tag = tag_at_head;
  assign head_set = set_at_head;
  assign head_len = len_at_head;
  assign first = ~in_line;
  assign second = head_valid & in_line;

  // a second beat always ends its line
  assign head_last = last_at_head | in_line;

  // tag check
  // every entry is checked in parallel and the head's result is selected last, to keep the in-use lookup
  // off the head multiplexer
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      distance[i] = entry_tag[i] - release_ptr;
      entry_tag_bad[i] = (distance[i] >= 6'(WINDOW)) | tag_in_use[entry_tag[i]] | (alloc_pending & (alloc_pending_tag == entry_tag[i]));
    end
  end

  assign tag_bad = |(read_hot & entry_tag_bad);

  // header check
  always_comb begin
    head_err = 1'b0;
    if (head_len == 7'd0 || head_len > 7'd64) begin
      head_err = 1'b1;
    end
    if (head_len > 7'd32 && last_at_head) begin
      head_err = 1'b1;
    end
    if (head_len <= 7'd32 && !last_at_head) begin
      head_err = 1'b1;
    end
  end

  // table-write hold, first beats only
  assign hold = write_pending & (write_set == head_set);

  // exit
  assign drop_first = head_valid & first & tag_bad;
  assign send_first = head_valid & first & ~tag_bad & ~hold & lane_ready;
  assign send = send_first | (second & ~dropping);
  assign pop = send_first | drop_first | second;
  assign tag_error = drop_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      dropping <= 1'b0;
    end else if (pop) begin
      in_line <= first & ~last_at_head;
      dropping <= drop_first & ~last_at_head;
    end
  end

endmodule
