module fsed_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [fsed_pkg::LANE_CHAINS-1:0] scan_in,
  output logic [fsed_pkg::LANE_CHAINS-1:0] scan_out,

  input  logic         bc_valid,
  input  logic         bc_sel,
  input  logic         bc_beat,
  input  logic         bc_last,
  input  logic [255:0] bc_data,
  input  logic [6:0]   bc_len,
  input  logic         bc_set,
  input  logic [fsed_pkg::BUF_BITS-1:0] bc_buf,
  input  logic         bc_err,

  input  logic         tw_valid,
  input  logic         tw_set,
  input  logic [8:0]   tw_index,
  input  logic [26:0]  tw_data,

  input  logic         rd_valid,
  input  logic [fsed_pkg::BUF_BITS-1:0] rd_buf,
  input  logic         rd_beat,
  output logic [255:0] rd_data,

  output logic         st_done,
  output logic [fsed_pkg::BUF_BITS-1:0] st_buf,
  output logic         st_err_ecc,
  output logic         st_err_stream,
  output logic         st_ecc_corr,
  output logic         st_ecc_uncorr
);

  // steps of a line: the window loads in the idle step, stage 2 runs in
  // steps 2 to 35, table reads issue in 2 to 33 and byte pairs are
  // written in 4 to 35
  localparam logic [5:0] FIRST_STEP = 6'd2;
  localparam logic [5:0] LAST_READ = 6'd33;
  localparam logic [5:0] FIRST_WRITE = 6'd4;
  localparam logic [5:0] LAST_STEP = 6'd35;

  logic        rst_n_q;
  logic [5:0]  step;
  logic        idle;
  logic        load;
  logic        consume;
  logic        read_en;
  logic        write_en;
  logic [4:0]  write_pair;
  logic        final_step;

  logic        line_ready;
  logic [5:0]  line_last;
  logic        line_set;
  logic [fsed_pkg::BUF_BITS-1:0] line_buf;
  logic        line_err;
  logic [31:0] last_word;
  logic [7:0]  last_byte;
  logic [15:0] line_select;
  logic [15:0] refill_select;
  logic [31:0] next_word;

  logic        marker_missing;
  logic        run_out;
  logic        left_over;
  logic [8:0]  field_a;
  logic [8:0]  field_b;

  logic        entry_valid;
  logic [7:0]  table_symbol_a;
  logic [8:0]  table_baseline_a;
  logic [3:0]  table_nbits_a;
  logic [9:0]  table_select_a;
  logic        nbits_bad_a;
  logic [7:0]  table_symbol_b;
  logic [8:0]  table_baseline_b;
  logic [3:0]  table_nbits_b;
  logic [9:0]  table_select_b;
  logic        nbits_bad_b;
  logic        corrected_a;
  logic        uncorrectable_a;
  logic        corrected_b;
  logic        uncorrectable_b;
  logic        corrected;
  logic        uncorrectable;
  logic        nbits_bad;
  logic        nbits_bad_q;

  logic [8:0]  state_a;
  logic [8:0]  state_b;
  logic [9:0]  select_a;
  logic [9:0]  select_b;
  logic [3:0]  nbits_a;
  logic [3:0]  nbits_b;
  logic [7:0]  symbol_a;
  logic [7:0]  symbol_b;

  logic        err_stream;
  logic        err_ecc;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // line sequence
  assign load = idle & line_ready;
  assign consume = ~idle;
  assign read_en = (step >= FIRST_STEP) & (step <= LAST_READ);
  assign write_en = (step >= FIRST_WRITE);
  assign write_pair = 5'(step - FIRST_WRITE);
  assign final_step = (step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      step <= 6'd0;
      idle <= 1'b1;
    end else if (load) begin
      step <= FIRST_STEP;
      idle <= 1'b0;
    end else if (final_step) begin
      step <= 6'd0;
      idle <= 1'b1;
    end else if (consume) begin
      step <= step + 6'd1;
    end
  end

  fsed_lane_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_sel       (bc_sel),
    .bc_beat      (bc_beat),
    .bc_last      (bc_last),
    .bc_data      (bc_data),
    .bc_len       (bc_len),
    .bc_set       (bc_set),
    .bc_buf       (bc_buf),
    .bc_err       (bc_err),
    .release_line (final_step),
    .line_ready   (line_ready),
    .line_last    (line_last),
    .line_select  (line_select),
    .line_set     (line_set),
    .line_buf     (line_buf),
    .line_err     (line_err),
    .idle         (idle),
    .refill_select (refill_select),
    .last_word    (last_word),
    .last_byte    (last_byte),
    .next_word    (next_word)
  );

  fsed_bit_reader u_bit_reader (
    .clk            (clk),
    .load           (load),
    .consume        (consume),
    .line_last      (line_last),
    .line_select    (line_select),
    .last_word      (last_word),
    .last_byte      (last_byte),
    .refill_select  (refill_select),
    .next_word      (next_word),
    .select_a       (select_a),
    .select_b       (select_b),
    .nbits_a        (nbits_a),
    .nbits_b        (nbits_b),
    .field_a        (field_a),
    .field_b        (field_b),
    .marker_missing (marker_missing),
    .run_out        (run_out),
    .left_over      (left_over)
  );

  fsed_tables u_tables (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .tw_valid        (tw_valid),
    .tw_set          (tw_set),
    .tw_index        (tw_index),
    .tw_data         (tw_data),
    .read_en         (read_en),
    .read_set        (line_set),
    .state_a         (state_a),
    .state_b         (state_b),
    .entry_valid     (entry_valid),
    .symbol_a        (table_symbol_a),
    .baseline_a      (table_baseline_a),
    .nbits_a         (table_nbits_a),
    .select_a        (table_select_a),
    .nbits_bad_a     (nbits_bad_a),
    .corrected_a     (corrected_a),
    .uncorrectable_a (uncorrectable_a),
    .symbol_b        (table_symbol_b),
    .baseline_b      (table_baseline_b),
    .nbits_b         (table_nbits_b),
    .select_b        (table_select_b),
    .nbits_bad_b     (nbits_bad_b),
    .corrected_b     (corrected_b),
    .uncorrectable_b (uncorrectable_b)
  );

  fsed_state_update u_state_update (
    .clk              (clk),
    .entry_valid      (entry_valid),
    .table_symbol_a   (table_symbol_a),
    .table_baseline_a (table_baseline_a),
    .table_nbits_a    (table_nbits_a),
    .table_select_a   (table_select_a),
    .table_symbol_b   (table_symbol_b),
    .table_baseline_b (table_baseline_b),
    .table_nbits_b    (table_nbits_b),
    .table_select_b   (table_select_b),
    .field_a          (field_a),
    .field_b          (field_b),
    .state_a          (state_a),
    .state_b          (state_b),
    .select_a         (select_a),
    .select_b         (select_b),
    .nbits_a          (nbits_a),
    .nbits_b          (nbits_b),
    .symbol_a         (symbol_a),
    .symbol_b         (symbol_b)
  );

  fsed_line_buffers u_line_buffers (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (write_en),
    .write_buf  (line_buf),
    .write_pair (write_pair),
    .write_data ({symbol_b, symbol_a}),
    .rd_valid   (rd_valid),
    .rd_buf     (rd_buf),
    .rd_beat    (rd_beat),
    .rd_data    (rd_data)
  );

  // line errors
  assign corrected = entry_valid & (corrected_a | corrected_b);
  assign uncorrectable = entry_valid & (uncorrectable_a | uncorrectable_b);
  assign nbits_bad = entry_valid & (nbits_bad_a | nbits_bad_b);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      err_stream <= 1'b0;
      err_ecc <= 1'b0;
    end else if (load) begin
      err_stream <= line_err | marker_missing;
      err_ecc <= 1'b0;
    end else begin
      if ((consume & run_out) | nbits_bad_q) begin
        err_stream <= 1'b1;
      end
      if (uncorrectable) begin
        err_ecc <= 1'b1;
      end
    end
  end

  // a bad count is registered first to keep it off the stage 1 path
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      nbits_bad_q <= 1'b0;
    end else begin
      nbits_bad_q <= nbits_bad;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      st_done <= 1'b0;
      st_buf <= '0;
      st_err_ecc <= 1'b0;
      st_err_stream <= 1'b0;
      st_ecc_corr <= 1'b0;
      st_ecc_uncorr <= 1'b0;
    end else begin
      st_done <= final_step;
      st_buf <= final_step ? line_buf : '0;
      st_err_ecc <= final_step & err_ecc;
      st_err_stream <= final_step & (err_stream | nbits_bad_q | run_out | left_over);
      st_ecc_corr <= corrected;
      st_ecc_uncorr <= uncorrectable;
    end
  end

endmodule
