module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // both edges of the port are synchronized, so the flops need no reset of their own
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    second <= first;
  end

  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
