module fsed_secded_enc (
  input  logic [20:0] data,
  output logic [26:0] code
);

  // data bits at the positions that are not powers of two
  assign code[3] = data[0];
  assign code[7:5] = data[3:1];
  assign code[15:9] = data[10:4];
  assign code[26:17] = data[20:11];

  // hamming check bits
  assign code[1] = ^{data[0], data[1], data[3], data[4], data[6], data[8], data[10], data[11], data[13], data[15], data[17], data[19]};
  assign code[2] = ^{data[0], data[2], data[3], data[5], data[6], data[9], data[10], data[12], data[13], data[16], data[17], data[20]};
  assign code[4] = ^{data[1], data[2], data[3], data[7], data[8], data[9], data[10], data[14], data[15], data[16], data[17]};
  assign code[8] = ^{data[4], data[5], data[6], data[7], data[8], data[9], data[10], data[18], data[19], data[20]};
  assign code[16] = ^{data[11], data[12], data[13], data[14], data[15], data[16], data[17], data[18], data[19], data[20]};

  // overall parity
  assign code[0] = ^code[26:1];

endmodule
