// Behavioural model of the 256x32 macro for the project's own simulations.
// A write replaces the word. The read data is unknown in the cycle after an
// edge at which the bank was not enabled, and an unknown write enable or
// address with the bank enabled spoils the whole array.

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);
  reg [31:0] memory [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((we_in !== 1'b0 && we_in !== 1'b1) || ^addr_in === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= 32'bx;
        rd_out <= 32'bx;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end
endmodule
