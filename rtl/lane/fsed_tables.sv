module fsed_tables (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tw_valid,
  input  logic        tw_set,
  input  logic [8:0]  tw_index,
  input  logic [26:0] tw_data,

  input  logic        read_en,
  input  logic        read_set,
  input  logic [8:0]  state_a,
  input  logic [8:0]  state_b,

  output logic        entry_valid,
  output logic [7:0]  symbol_a,
  output logic [8:0]  baseline_a,
  output logic [3:0]  nbits_a,
  output logic [9:0]  select_a,
  output logic        nbits_bad_a,
  output logic        corrected_a,
  output logic        uncorrectable_a,
  output logic [7:0]  symbol_b,
  output logic [8:0]  baseline_b,
  output logic [3:0]  nbits_b,
  output logic [9:0]  select_b,
  output logic        nbits_bad_b,
  output logic        corrected_b,
  output logic        uncorrectable_b
);

  logic [1:0]  write_q;
  logic [8:0]  write_index;
  logic [26:0] write_data;
  logic [31:0] write_word;
  logic        write_odd;

  logic [7:0]  addr_s0a;
  logic [7:0]  addr_s0b;
  logic [7:0]  addr_s1a;
  logic [7:0]  addr_s1b;
  logic        read_s0;
  logic        read_s1;

  logic        ce_s0ae;
  logic        ce_s0ao;
  logic        ce_s0be;
  logic        ce_s0bo;
  logic        ce_s1ae;
  logic        ce_s1ao;
  logic        ce_s1be;
  logic        ce_s1bo;

  logic [31:0] rdata_s0ae;
  logic [31:0] rdata_s0ao;
  logic [31:0] rdata_s0be;
  logic [31:0] rdata_s0bo;
  logic [31:0] rdata_s1ae;
  logic [31:0] rdata_s1ao;
  logic [31:0] rdata_s1be;
  logic [31:0] rdata_s1bo;

  logic        read_q;
  logic        set_q;
  logic        odd_a_q;
  logic        odd_b_q;
  logic [31:0] word_a;
  logic [31:0] word_b;

  // table write capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'b00;
    end else begin
      write_q[0] <= tw_valid & ~tw_set;
      write_q[1] <= tw_valid & tw_set;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= tw_index;
    write_data <= tw_data;
  end

  assign write_odd = write_index[0];
  assign write_word = {5'd0, write_data};

  // address and enable per set and copy
  assign addr_s0a = write_q[0] ? write_index[8:1] : state_a[8:1];
  assign addr_s0b = write_q[0] ? write_index[8:1] : state_b[8:1];
  assign addr_s1a = write_q[1] ? write_index[8:1] : state_a[8:1];
  assign addr_s1b = write_q[1] ? write_index[8:1] : state_b[8:1];

  assign read_s0 = read_en & ~read_set;
  assign read_s1 = read_en & read_set;

  assign ce_s0ae = (write_q[0] & ~write_odd) | (read_s0 & ~state_a[0]);
  assign ce_s0ao = (write_q[0] & write_odd) | (read_s0 & state_a[0]);
  assign ce_s0be = (write_q[0] & ~write_odd) | (read_s0 & ~state_b[0]);
  assign ce_s0bo = (write_q[0] & write_odd) | (read_s0 & state_b[0]);
  assign ce_s1ae = (write_q[1] & ~write_odd) | (read_s1 & ~state_a[0]);
  assign ce_s1ao = (write_q[1] & write_odd) | (read_s1 & state_a[0]);
  assign ce_s1be = (write_q[1] & ~write_odd) | (read_s1 & ~state_b[0]);
  assign ce_s1bo = (write_q[1] & write_odd) | (read_s1 & state_b[0]);

  // copy A, west
  sram_256x32 u_ram_s0ae (
    .clk   (clk),
    .ce    (ce_s0ae),
    .we    (write_q[0]),
    .addr  (addr_s0a),
    .wdata (write_word),
    .rdata (rdata_s0ae)
  );

  sram_256x32 u_ram_s0ao (
    .clk   (clk),
    .ce    (ce_s0ao),
    .we    (write_q[0]),
    .addr  (addr_s0a),
    .wdata (write_word),
    .rdata (rdata_s0ao)
  );

  sram_256x32 u_ram_s1ae (
    .clk   (clk),
    .ce    (ce_s1ae),
    .we    (write_q[1]),
    .addr  (addr_s1a),
    .wdata (write_word),
    .rdata (rdata_s1ae)
  );

  sram_256x32 u_ram_s1ao (
    .clk   (clk),
    .ce    (ce_s1ao),
    .we    (write_q[1]),
    .addr  (addr_s1a),
    .wdata (write_word),
    .rdata (rdata_s1ao)
  );

  // copy B, east
  sram_256x32 u_ram_s0be (
    .clk   (clk),
    .ce    (ce_s0be),
    .we    (write_q[0]),
    .addr  (addr_s0b),
    .wdata (write_word),
    .rdata (rdata_s0be)
  );

  sram_256x32 u_ram_s0bo (
    .clk   (clk),
    .ce    (ce_s0bo),
    .we    (write_q[0]),
    .addr  (addr_s0b),
    .wdata (write_word),
    .rdata (rdata_s0bo)
  );

  sram_256x32 u_ram_s1be (
    .clk   (clk),
    .ce    (ce_s1be),
    .we    (write_q[1]),
    .addr  (addr_s1b),
    .wdata (write_word),
    .rdata (rdata_s1be)
  );

  sram_256x32 u_ram_s1bo (
    .clk   (clk),
    .ce    (ce_s1bo),
    .we    (write_q[1]),
    .addr  (addr_s1b),
    .wdata (write_word),
    .rdata (rdata_s1bo)
  );

  // read sideband, registered with the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    set_q <= read_set;
    odd_a_q <= state_a[0];
    odd_b_q <= state_b[0];
  end

  assign entry_valid = read_q;

  // bank and set select
  always_comb begin
    case ({set_q, odd_a_q})
      2'b00:   word_a = rdata_s0ae;
      2'b01:   word_a = rdata_s0ao;
      2'b10:   word_a = rdata_s1ae;
      default: word_a = rdata_s1ao;
    endcase
    case ({set_q, odd_b_q})
      2'b00:   word_b = rdata_s0be;
      2'b01:   word_b = rdata_s0bo;
      2'b10:   word_b = rdata_s1be;
      default: word_b = rdata_s1bo;
    endcase
  end

  // correction and bit count decode
  fsed_entry_decode u_decode_a (
    .code          (word_a[26:0]),
    .symbol        (symbol_a),
    .baseline      (baseline_a),
    .nbits         (nbits_a),
    .select        (select_a),
    .nbits_bad     (nbits_bad_a),
    .corrected     (corrected_a),
    .uncorrectable (uncorrectable_a)
  );

  fsed_entry_decode u_decode_b (
    .code          (word_b[26:0]),
    .symbol        (symbol_b),
    .baseline      (baseline_b),
    .nbits         (nbits_b),
    .select        (select_b),
    .nbits_bad     (nbits_bad_b),
    .corrected     (corrected_b),
    .uncorrectable (uncorrectable_b)
  );

endmodule
