module fsed_secded_dec (
  input  logic [26:0] code,
  output logic [20:0] data,
  output logic [20:0] data_flip,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [26:0] CHECK0 = 27'h2aaaaaa;
  localparam logic [26:0] CHECK1 = 27'h4cccccc;
  localparam logic [26:0] CHECK2 = 27'h0f0f0f0;
  localparam logic [26:0] CHECK3 = 27'h700ff00;
  localparam logic [26:0] CHECK4 = 27'h7ff0000;

  logic [4:0]  syndrome;
  logic        parity;
  logic        single;
  logic [26:0] position;
  logic [26:0] flip;
  logic [26:0] fixed;

  // syndrome and overall parity
  assign syndrome[0] = ^(code & CHECK0);
  assign syndrome[1] = ^(code & CHECK1);
  assign syndrome[2] = ^(code & CHECK2);
  assign syndrome[3] = ^(code & CHECK3);
  assign syndrome[4] = ^(code & CHECK4);
  assign parity = ^code;

  // outcome
  assign single = parity & (syndrome <= 5'd26);
  assign corrected = single;
  assign uncorrectable = parity ? (syndrome > 5'd26) : (syndrome != 5'd0);

  // correction of one bit
  assign position = 27'd1 << syndrome;
  assign flip = single ? position : 27'd0;
  assign fixed = code ^ flip;

  // data positions
  assign data[0] = fixed[3];
  assign data[3:1] = fixed[7:5];
  assign data[10:4] = fixed[15:9];
  assign data[20:11] = fixed[26:17];

  assign data_flip[0] = flip[3];
  assign data_flip[3:1] = flip[7:5];
  assign data_flip[10:4] = flip[15:9];
  assign data_flip[20:11] = flip[26:17];

endmodule
