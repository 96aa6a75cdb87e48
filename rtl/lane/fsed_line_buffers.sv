module fsed_line_buffers (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_en,
  input  logic [fsed_pkg::BUF_BITS-1:0] write_buf,
  input  logic [4:0]   write_pair,
  input  logic [15:0]  write_data,

  input  logic         rd_valid,
  input  logic [fsed_pkg::BUF_BITS-1:0] rd_buf,
  input  logic         rd_beat,
  output logic [255:0] rd_data
);

  localparam int BUFFERS = fsed_pkg::LINE_BUFFERS;

  logic [511:0] line [BUFFERS];
  logic [255:0] selected;

  // storage, one gate per byte pair
  for (genvar b = 0; b < BUFFERS; b++) begin : gen_buf
    for (genvar j = 0; j < 32; j++) begin : gen_pair
      logic        pair_clk;
      logic [15:0] pair_q;

      clock_gate u_gate (
        .clk     (clk),
        .en      (write_en & (write_buf == b) & (write_pair == j)),
        .test_en (scan_en),
        .gclk    (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_q <= write_data;
      end

      assign line[b][16*j +: 16] = pair_q;
    end
  end

  // read port
  always_comb begin
    selected = 256'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (rd_buf == fsed_pkg::BUF_BITS'(b)) begin
        selected = rd_beat ? line[b][511:256] : line[b][255:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= rd_valid ? selected : 256'd0;
  end

endmodule
