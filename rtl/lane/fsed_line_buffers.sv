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

  logic [512*BUFFERS-1:0] lines;
  logic [255:0] selected;

  // storage, one gate per byte pair
  for (genvar b = 0; b < BUFFERS; b++) begin : gen_buf
    for (genvar j = 0; j < 32; j++) begin : gen_pair
      logic        pair_en;
      logic        pair_clk;
      logic [15:0] pair_q;

      assign pair_en = write_en & (write_buf == fsed_pkg::BUF_BITS'(b)) & (write_pair == 5'(j));

      clock_gate u_gate (
        .clk     (clk),
        .en      (pair_en),
        .test_en (scan_en),
        .gclk    (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_q <= write_data;
      end

      assign lines[512*b + 16*j +: 16] = pair_q;
    end
  end

  // read port, an AND-OR over every beat of every buffer
  always_comb begin
    selected = 256'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int beat = 0; beat < 2; beat++) begin
        if (rd_valid && rd_buf == fsed_pkg::BUF_BITS'(b) && rd_beat == 1'(beat)) begin
          selected |= lines[512*b + 256*beat +: 256];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= selected;
  end

endmodule
