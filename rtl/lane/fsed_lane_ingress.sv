module fsed_lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bc_valid,
  input  logic         bc_sel,
  input  logic         bc_beat,
  input  logic         bc_last,
  input  logic [255:0] bc_data,
  input  logic [6:0]   bc_len,
  input  logic         bc_set,
  input  logic [fsed_pkg::BUF_BITS-1:0] bc_buf,
  input  logic         bc_err,

  input  logic         release_line,
  output logic         line_ready,
  output logic [5:0]   line_last,
  output logic [15:0]  line_select,
  output logic         line_set,
  output logic [fsed_pkg::BUF_BITS-1:0] line_buf,
  output logic         line_err,

  input  logic         idle,
  input  logic [15:0]  refill_select,
  output logic [31:0]  last_word,
  output logic [7:0]   last_byte,
  output logic [31:0]  next_word
);

  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   ready;
  logic         take;
  logic [3:0]   gate_en;
  logic [3:0]   gate_clk;

  logic [255:0] entry0_low;
  logic [255:0] entry0_high;
  logic [255:0] entry1_low;
  logic [255:0] entry1_high;
  logic [5:0]   arriving_last;
  logic [15:0]  arriving_select;
  logic [5:0]   last0;
  logic [5:0]   last1;
  logic [15:0]  select0;
  logic [15:0]  select1;
  logic         set0;
  logic         set1;
  logic [fsed_pkg::BUF_BITS-1:0] buf0;
  logic [fsed_pkg::BUF_BITS-1:0] buf1;
  logic         err0;
  logic         err1;

  logic [511:0] line0;
  logic [511:0] line1;
  logic [31:0]  last_word0;
  logic [31:0]  last_word1;
  logic [7:0]   last_byte0;
  logic [7:0]   last_byte1;
  logic [15:0]  next_select0;
  logic [15:0]  next_select1;
  logic [31:0]  next_word0;
  logic [31:0]  next_word1;

  // entry occupancy
  assign take = bc_valid & bc_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready <= 2'b00;
    end else begin
      if (take & bc_last) begin
        write_ptr <= ~write_ptr;
        ready[write_ptr] <= 1'b1;
      end
      if (release_line) begin
        read_ptr <= ~read_ptr;
        ready[read_ptr] <= 1'b0;
      end
    end
  end

  assign line_ready = ready[read_ptr];

  // beat capture, one gate per entry half
  assign gate_en[0] = take & ~bc_beat & ~write_ptr;
  assign gate_en[1] = take & bc_beat & ~write_ptr;
  assign gate_en[2] = take & ~bc_beat & write_ptr;
  assign gate_en[3] = take & bc_beat & write_ptr;

  for (genvar g = 0; g < 4; g++) begin : gen_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (gate_en[g]),
      .test_en (scan_en),
      .gclk    (gate_clk[g])
    );
  end

  // last byte, and its word as a one-hot select, kept per entry so that
  // no arithmetic or decoding sits on the window load path
  assign arriving_last = 6'(bc_len - 7'd1);
  assign arriving_select = 16'd1 << arriving_last[5:2];

  always_ff @(posedge gate_clk[0]) begin
    entry0_low <= bc_data;
    last0 <= arriving_last;
    select0 <= arriving_select;
    set0 <= bc_set;
    buf0 <= bc_buf;
    err0 <= bc_err;
  end

  always_ff @(posedge gate_clk[1]) begin
    entry0_high <= bc_data;
  end

  always_ff @(posedge gate_clk[2]) begin
    entry1_low <= bc_data;
    last1 <= arriving_last;
    select1 <= arriving_select;
    set1 <= bc_set;
    buf1 <= bc_buf;
    err1 <= bc_err;
  end

  always_ff @(posedge gate_clk[3]) begin
    entry1_high <= bc_data;
  end

  // line being decoded
  assign line_last = read_ptr ? last1 : last0;
  assign line_select = read_ptr ? select1 : select0;
  assign line_set = read_ptr ? set1 : set0;
  assign line_buf = read_ptr ? buf1 : buf0;
  assign line_err = read_ptr ? err1 : err0;

  // word ports of the bit reader, selected in each entry by its own
  // header so that the entry select comes last on the window load path
  assign line0 = {entry0_high, entry0_low};
  assign line1 = {entry1_high, entry1_low};

  // while idle the next word is the one below the last word
  assign next_select0 = idle ? {select0[0], select0[15:1]} : refill_select;
  assign next_select1 = idle ? {select1[0], select1[15:1]} : refill_select;

  always_comb begin
    last_word0 = 32'd0;
    last_word1 = 32'd0;
    next_word0 = 32'd0;
    next_word1 = 32'd0;
    for (int i = 0; i < 16; i++) begin
      last_word0 |= {32{select0[i]}} & line0[32*i +: 32];
      last_word1 |= {32{select1[i]}} & line1[32*i +: 32];
      next_word0 |= {32{next_select0[i]}} & line0[32*i +: 32];
      next_word1 |= {32{next_select1[i]}} & line1[32*i +: 32];
    end
  end

  assign last_byte0 = last_word0[8*last0[1:0] +: 8];
  assign last_byte1 = last_word1[8*last1[1:0] +: 8];
  assign last_word = read_ptr ? last_word1 : last_word0;
  assign last_byte = read_ptr ? last_byte1 : last_byte0;
  assign next_word = read_ptr ? next_word1 : next_word0;

endmodule
