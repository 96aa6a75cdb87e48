module fsed_output
  import fsed_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] rd_valid,
  input  logic [LANES-1:0] rd_channel,
  input  logic [LANES-1:0][255:0] rd_data,

  input  logic [1:0] request_valid,
  input  logic [1:0] request_last,
  input  logic [1:0][5:0] request_tag,
  input  logic [1:0] request_err,

  output logic out0_valid,
  output logic out0_last,
  output logic out0_err,
  output logic [5:0] out0_tag,
  output logic [255:0] out0_data,
  output logic out1_valid,
  output logic out1_last,
  output logic out1_err,
  output logic [5:0] out1_tag,
  output logic [255:0] out1_data
);

  logic [1:0][LANES-1:0] select;
  logic [1:0] read_valid;
  logic [1:0] read_last;
  logic [1:0][5:0] read_tag;
  logic [1:0] read_err;
  logic [1:0][LANES-1:0][255:0] masked;
  logic [1:0][255:0] west;
  logic [1:0][255:0] east;

  // read stage, in the cycle of the lanes' read data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      read_valid <= '0;
      read_last <= '0;
      read_tag <= '0;
      read_err <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        select[c] <= rd_valid & (c == 0 ? ~rd_channel : rd_channel);
      end
      read_valid <= request_valid;
      read_last <= request_last;
      read_tag <= request_tag;
      read_err <= request_err;
    end
  end

  // and-or per channel, as two chains along the spine that meet at the output register
  // lanes 0 and 4 sit at the west end and lanes 3 and 7 at the east end
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < LANES; k++) begin
        masked[c][k] = rd_data[k] & {256{select[c][k]}};
      end
      west[c] = (masked[c][0] | masked[c][4]) | (masked[c][1] | masked[c][5]);
      east[c] = (masked[c][3] | masked[c][7]) | (masked[c][2] | masked[c][6]);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out0_valid <= 1'b0;
      out0_last <= 1'b0;
      out0_err <= 1'b0;
      out0_tag <= '0;
      out1_valid <= 1'b0;
      out1_last <= 1'b0;
      out1_err <= 1'b0;
      out1_tag <= '0;
    end else begin
      out0_valid <= read_valid[0];
      out0_last <= read_last[0];
      out0_err <= read_err[0];
      out0_tag <= read_tag[0];
      out1_valid <= read_valid[1];
      out1_last <= read_last[1];
      out1_err <= read_err[1];
      out1_tag <= read_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    out0_data <= west[0] | east[0];
    out1_data <= west[1] | east[1];
  end

endmodule
