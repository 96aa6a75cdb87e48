module fsed_bit_reader (
  input  logic        clk,
  input  logic        load,
  input  logic        consume,

  input  logic [5:0]  line_last,
  input  logic [15:0] line_select,
  input  logic [31:0] last_word,
  input  logic [7:0]  last_byte,
  output logic [15:0] refill_select,
  input  logic [31:0] next_word,

  input  logic [9:0]  select_a,
  input  logic [9:0]  select_b,
  input  logic [3:0]  nbits_a,
  input  logic [3:0]  nbits_b,
  output logic [8:0]  field_a,
  output logic [8:0]  field_b,

  output logic        marker_missing,
  output logic        run_out,
  output logic        left_over
);

  logic [63:0] window;
  logic [6:0]  avail;
  logic [8:0]  position;

  logic [3:0]  last_index;
  logic [1:0]  last_byte_lane;
  logic [2:0]  marker_bit;
  logic [95:0] byte_aligned;
  logic [63:0] bit_aligned;

  logic [4:0]  consumed;
  logic [6:0]  remain;
  logic        refill;
  logic [63:0] shifted;
  logic [63:0] placed;

  logic [8:0]  top;
  logic [8:0]  below;

  // end marker
  assign last_index = line_last[5:2];
  assign last_byte_lane = line_last[1:0];
  assign marker_missing = (last_byte == 8'd0);

  always_comb begin
    marker_bit = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (last_byte[i]) begin
        marker_bit = 3'(i);
      end
    end
  end

  // initial window: the 64 bits below the marker, from two aligned words
  assign byte_aligned = {last_word, next_word, 32'd0} >> {last_byte_lane, 3'd0};
  assign bit_aligned = 64'(byte_aligned >> marker_bit);

  // shift by the pair's bits and refill 32 bits right below the valid
  // ones; the word is placed in parallel with the shift so that the
  // refill decision only gates the last OR
  assign consumed = 5'(nbits_a) + 5'(nbits_b);
  assign remain = avail - 7'(consumed);
  assign refill = (remain <= 7'd32);
  assign shifted = window << consumed;
  assign placed = {next_word, 32'd0} >> remain;

  always_ff @(posedge clk) begin
    if (load) begin
      window <= bit_aligned;
      avail <= 7'd32 + 7'({last_byte_lane, marker_bit});
      refill_select <= {line_select[1:0], line_select[15:2]};
      position <= {last_index, last_byte_lane, marker_bit};
    end else if (consume) begin
      window <= shifted | (refill ? placed : 64'd0);
      avail <= refill ? 7'(remain + 7'd32) : remain;
      if (refill) begin
        refill_select <= {refill_select[0], refill_select[15:1]};
      end
      position <= 9'(position - 9'(consumed));
    end
  end

  // position checks
  assign run_out = (9'(consumed) > position);
  assign left_over = (9'(consumed) != position);

  // fields of the pair: the first from the top, the second below it
  always_comb begin
    top = window[63:55];
    field_a = 9'd0;
    below = 9'd0;
    field_b = 9'd0;
    for (int i = 0; i < 10; i++) begin
      field_a |= {9{select_a[i]}} & (top >> (9 - i));
      below |= {9{select_a[i]}} & window[63-i -: 9];
    end
    for (int j = 0; j < 10; j++) begin
      field_b |= {9{select_b[j]}} & (below >> (9 - j));
    end
  end

endmodule
