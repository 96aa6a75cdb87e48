module fsed_state_update (
  input  logic        clk,

  input  logic        entry_valid,
  input  logic [7:0]  table_symbol_a,
  input  logic [8:0]  table_baseline_a,
  input  logic [3:0]  table_nbits_a,
  input  logic [9:0]  table_select_a,
  input  logic [7:0]  table_symbol_b,
  input  logic [8:0]  table_baseline_b,
  input  logic [3:0]  table_nbits_b,
  input  logic [9:0]  table_select_b,

  input  logic [8:0]  field_a,
  input  logic [8:0]  field_b,
  output logic [8:0]  state_a,
  output logic [8:0]  state_b,

  output logic [9:0]  select_a,
  output logic [9:0]  select_b,
  output logic [3:0]  nbits_a,
  output logic [3:0]  nbits_b,
  output logic [7:0]  symbol_a,
  output logic [7:0]  symbol_b
);

  logic [8:0] baseline_a;
  logic [8:0] baseline_b;

  // stage 1 register; without a table read it holds a read of 9 bits
  // from baseline 0, which is how the four initial states enter
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      symbol_a <= table_symbol_a;
      symbol_b <= table_symbol_b;
      baseline_a <= table_baseline_a;
      baseline_b <= table_baseline_b;
      nbits_a <= table_nbits_a;
      nbits_b <= table_nbits_b;
      select_a <= table_select_a;
      select_b <= table_select_b;
    end else begin
      symbol_a <= 8'd0;
      symbol_b <= 8'd0;
      baseline_a <= 9'd0;
      baseline_b <= 9'd0;
      nbits_a <= 4'd9;
      nbits_b <= 4'd9;
      select_a <= 10'd1 << 9;
      select_b <= 10'd1 << 9;
    end
  end

  // stage 2, new states straight to the table address
  assign state_a = baseline_a + field_a;
  assign state_b = baseline_b + field_b;

endmodule
