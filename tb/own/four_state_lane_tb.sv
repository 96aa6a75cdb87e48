`timescale 1ns/1ps

module four_state_lane_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE = 4;
  localparam int IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic bc_valid = 1'b0;
  logic bc_sel = 1'b0;
  logic bc_beat = 1'b0;
  logic bc_last = 1'b0;
  logic [255:0] bc_data = '0;
  logic [6:0] bc_len = '0;
  logic bc_set = 1'b0;
  logic [1:0] bc_buf = '0;
  logic bc_err = 1'b0;
  logic tw_valid = 1'b0;
  logic tw_set = 1'b0;
  logic [8:0] tw_index = '0;
  logic [26:0] tw_data = '0;
  logic rd_valid = 1'b0;
  logic [1:0] rd_buf = '0;
  logic rd_beat = 1'b0;

  wire [7:0] scan_out;
  wire [255:0] rd_data;
  wire st_done;
  wire [1:0] st_buf;
  wire st_err_ecc;
  wire st_err_stream;
  wire st_ecc_corr;
  wire st_ecc_uncorr;

  fsed_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel),
    .bc_beat(bc_beat),
    .bc_last(bc_last),
    .bc_data(bc_data),
    .bc_len(bc_len),
    .bc_set(bc_set),
    .bc_buf(bc_buf),
    .bc_err(bc_err),
    .tw_valid(tw_valid),
    .tw_set(tw_set),
    .tw_index(tw_index),
    .tw_data(tw_data),
    .rd_valid(rd_valid),
    .rd_buf(rd_buf),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .st_done(st_done),
    .st_buf(st_buf),
    .st_err_ecc(st_err_ecc),
    .st_err_stream(st_err_stream),
    .st_ecc_corr(st_ecc_corr),
    .st_ecc_uncorr(st_ecc_uncorr)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // unknown outputs
  int edges;
  int since_reset = -1;
  int unknown_edges;
  int early_unknown;
  logic [15:0] reported = '0;

  function automatic void note(int index, string name, logic unknown);
    if (unknown) begin
      unknown_edges++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("FOUR_STATE unknown %s at %0.1f ns", name, $realtime);
      end
    end
  endfunction

  // rd_data is 0 whenever no buffer is read, so it is checked with the controls
  always @(posedge clk) begin
    if (!rst_n && since_reset < 0) begin
      since_reset = 0;
    end
    if (since_reset >= 0) begin
      since_reset++;
    end
    if (since_reset <= SETTLE) begin
      early_unknown += $isunknown({st_done, st_err_ecc, st_err_stream, st_ecc_corr, st_ecc_uncorr});
    end else begin
      edges++;
      note(0, "st_done", $isunknown(st_done));
      note(1, "st_buf", $isunknown(st_buf));
      note(2, "st_err_ecc", $isunknown(st_err_ecc));
      note(3, "st_err_stream", $isunknown(st_err_stream));
      note(4, "st_ecc_corr", $isunknown(st_ecc_corr));
      note(5, "st_ecc_uncorr", $isunknown(st_ecc_uncorr));
      note(6, "scan_out", $isunknown(scan_out));
      note(7, "rd_data", $isunknown(rd_data));
    end
  end

  // reset at the top's minimum length from an unknown start, then once more
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    $display("FOUR_STATE reset released at %0.1f ns", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    $display("FOUR_STATE reset released at %0.1f ns", $realtime);
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    $display("FOUR_STATE control outputs, unknown samples before settling: %0d", early_unknown);
    $display("FOUR_STATE checked %0d clk edges, %0d unknown samples", edges, unknown_edges);
    if (unknown_edges == 0 && edges > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
