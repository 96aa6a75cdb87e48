module fsed_state_update (
  input  logic        clk,

  input  logic        entry_valid,
  input  logic [20:0] entry_a,
  input  logic [20:0] entry_b,
  output logic        nbits_bad,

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

  logic [3:0] count_a;
  logic [3:0] count_b;
  logic       bad_a;
  logic       bad_b;
  logic [3:0] clamped_a;
  logic [3:0] clamped_b;
  logic [8:0] baseline_a;
  logic [8:0] baseline_b;

  // bit counts, an invalid count reads no bits
  assign count_a = entry_a[11:8];
  assign count_b = entry_b[11:8];
  assign bad_a = (count_a > 4'd9);
  assign bad_b = (count_b > 4'd9);
  assign clamped_a = bad_a ? 4'd0 : count_a;
  assign clamped_b = bad_b ? 4'd0 : count_b;
  assign nbits_bad = entry_valid & (bad_a | bad_b);

  // stage 1 register; without a table read it holds a read of 9 bits
  // from baseline 0, which is how the four initial states enter
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      symbol_a <= entry_a[7:0];
      symbol_b <= entry_b[7:0];
      baseline_a <= entry_a[20:12];
      baseline_b <= entry_b[20:12];
      nbits_a <= clamped_a;
      nbits_b <= clamped_b;
      select_a <= 10'd1 << clamped_a;
      select_b <= 10'd1 << clamped_b;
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
