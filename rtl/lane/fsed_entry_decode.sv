module fsed_entry_decode (
  input  logic [26:0] code,
  output logic [7:0]  symbol,
  output logic [8:0]  baseline,
  output logic [3:0]  nbits,
  output logic [9:0]  select,
  output logic        nbits_bad,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [20:0] data;
  logic [20:0] data_flip;
  logic [3:0]  raw_nbits;
  logic [3:0]  nbits_flip;
  logic [3:0]  candidate [5];
  logic [4:0]  pick;

  fsed_secded_dec u_secded (
    .code          (code),
    .data          (data),
    .data_flip     (data_flip),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign symbol = data[7:0];
  assign baseline = data[20:12];

  // the bit count is decoded for the read value and for each single-bit
  // correction of it in parallel with the syndrome, then one is picked
  assign raw_nbits = {code[17], code[15], code[14], code[13]};
  assign nbits_flip = data_flip[11:8];

  assign candidate[0] = raw_nbits;
  assign candidate[1] = raw_nbits ^ 4'b0001;
  assign candidate[2] = raw_nbits ^ 4'b0010;
  assign candidate[3] = raw_nbits ^ 4'b0100;
  assign candidate[4] = raw_nbits ^ 4'b1000;
  assign pick = {nbits_flip, ~|nbits_flip};

  // a count above 9 reads no bits and marks the line
  always_comb begin
    nbits = 4'd0;
    select = 10'd0;
    nbits_bad = 1'b0;
    for (int c = 0; c < 5; c++) begin
      if (candidate[c] > 4'd9) begin
        select |= {10{pick[c]}} & 10'd1;
        nbits_bad |= pick[c];
      end else begin
        select |= {10{pick[c]}} & (10'd1 << candidate[c]);
        nbits |= {4{pick[c]}} & candidate[c];
      end
    end
  end

endmodule
