module fsed_top
  import fsed_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_last,
  input  logic [255:0] in_data,
  input  logic [5:0] in_tag,
  input  logic in_set,
  input  logic [6:0] in_len,
  output logic in_active,
  output logic [5:0] in_release,

  output logic out0_valid,
  output logic out0_last,
  output logic out0_err,
  output logic [5:0] out0_tag,
  output logic [255:0] out0_data,
  input  logic out0_credit,
  output logic out0_active,

  output logic out1_valid,
  output logic out1_last,
  output logic out1_err,
  output logic [5:0] out1_tag,
  output logic [255:0] out1_data,
  input  logic out1_credit,
  output logic out1_active,

  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic lane_rst_n;

  logic send;
  logic send_first;
  logic tag_error;
  logic head_last;
  logic [255:0] head_data;
  logic [5:0] head_tag;
  logic head_set;
  logic [6:0] head_len;
  logic head_err;
  logic lane_ready;
  logic [2:0] alloc_lane;
  logic [BUF_BITS-1:0] alloc_buf;
  logic [TAGS-1:0] tag_in_use;
  logic alloc_pending;
  logic [5:0] alloc_pending_tag;
  logic [5:0] release_ptr;
  logic [1:0] set_idle;
  logic write_pending;
  logic write_set;

  logic bc_valid;
  logic [LANES-1:0] bc_sel;
  logic bc_beat;
  logic bc_last;
  logic [255:0] bc_data;
  logic [6:0] bc_len;
  logic bc_set;
  logic [BUF_BITS-1:0] bc_buf;
  logic bc_err;
  logic tw_valid;
  logic tw_set;
  logic [8:0] tw_index;
  logic [26:0] tw_data;

  logic [LANES-1:0] rd_valid;
  logic [LANES-1:0][BUF_BITS-1:0] rd_buf;
  logic [LANES-1:0] rd_beat;
  logic [LANES-1:0] rd_channel;
  logic [LANES-1:0][255:0] rd_data;
  logic [LANES-1:0] st_done;
  logic [LANES-1:0][BUF_BITS-1:0] st_buf;
  logic [LANES-1:0] st_err_ecc;
  logic [LANES-1:0] st_err_stream;
  logic [LANES-1:0] st_ecc_corr;
  logic [LANES-1:0] st_ecc_uncorr;
  logic [LANES-1:0][LANE_CHAINS-1:0] lane_scan_in;
  logic [LANES-1:0][LANE_CHAINS-1:0] lane_scan_out;

  logic [1:0] request_valid;
  logic [1:0] request_last;
  logic [1:0][5:0] request_tag;
  logic [1:0] request_err;
  logic [1:0] request_stream_err;

  logic apb_request;
  logic [12:2] apb_request_addr;
  logic [26:0] apb_request_wdata;
  logic apb_request_write;
  logic apb_acknowledge;
  logic [31:0] apb_response_data;
  logic apb_response_error;
  logic irq_core;

  // core reset
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // lane reset, also the core state seen by the bridge
  // It equals the active flags, which synthesis would otherwise merge into
  // it, far from their pins.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_rst_n <= core_rst_n;
  end

  // input
  fsed_input_buffer u_input_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_set(in_set),
    .in_len(in_len),
    .in_active(in_active),
    .release_ptr(release_ptr),
    .tag_in_use(tag_in_use),
    .alloc_pending(alloc_pending),
    .alloc_pending_tag(alloc_pending_tag),
    .write_pending(write_pending),
    .write_set(write_set),
    .lane_ready(lane_ready),
    .send(send),
    .send_first(send_first),
    .tag_error(tag_error),
    .head_last(head_last),
    .head_data(head_data),
    .head_tag(head_tag),
    .head_set(head_set),
    .head_len(head_len),
    .head_err(head_err)
  );

  // dispatch and broadcast
  fsed_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .send(send),
    .send_first(send_first),
    .head_last(head_last),
    .head_data(head_data),
    .head_set(head_set),
    .head_len(head_len),
    .head_err(head_err),
    .lane_ready(lane_ready),
    .alloc_lane(alloc_lane),
    .alloc_buf(alloc_buf),
    .st_done(st_done),
    .st_buf(st_buf),
    .rd_valid(rd_valid),
    .rd_beat(rd_beat),
    .rd_buf(rd_buf),
    .set_idle(set_idle),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel),
    .bc_beat(bc_beat),
    .bc_last(bc_last),
    .bc_data(bc_data),
    .bc_len(bc_len),
    .bc_set(bc_set),
    .bc_buf(bc_buf),
    .bc_err(bc_err)
  );

  // scoreboard, release and credits
  fsed_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(core_rst_n),
    .alloc(send_first),
    .alloc_tag(head_tag),
    .alloc_lane(alloc_lane),
    .alloc_buf(alloc_buf),
    .alloc_err(head_err),
    .tag_in_use(tag_in_use),
    .alloc_pending(alloc_pending),
    .alloc_pending_tag(alloc_pending_tag),
    .release_ptr(release_ptr),
    .st_done(st_done),
    .st_buf(st_buf),
    .st_err_ecc(st_err_ecc),
    .st_err_stream(st_err_stream),
    .out0_credit(out0_credit),
    .out1_credit(out1_credit),
    .out0_active(out0_active),
    .out1_active(out1_active),
    .rd_valid(rd_valid),
    .rd_buf(rd_buf),
    .rd_beat(rd_beat),
    .rd_channel(rd_channel),
    .request_valid(request_valid),
    .request_last(request_last),
    .request_tag(request_tag),
    .request_err(request_err),
    .request_stream_err(request_stream_err)
  );

  assign in_release = release_ptr;

  // output channels
  fsed_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_valid(rd_valid),
    .rd_channel(rd_channel),
    .rd_data(rd_data),
    .request_valid(request_valid),
    .request_last(request_last),
    .request_tag(request_tag),
    .request_err(request_err),
    .out0_valid(out0_valid),
    .out0_last(out0_last),
    .out0_err(out0_err),
    .out0_tag(out0_tag),
    .out0_data(out0_data),
    .out1_valid(out1_valid),
    .out1_last(out1_last),
    .out1_err(out1_err),
    .out1_tag(out1_tag),
    .out1_data(out1_data)
  );

  // registers and table writes
  fsed_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(apb_request),
    .request_addr(apb_request_addr),
    .request_wdata(apb_request_wdata),
    .request_write(apb_request_write),
    .acknowledge(apb_acknowledge),
    .response_data(apb_response_data),
    .response_error(apb_response_error),
    .tw_valid(tw_valid),
    .tw_set(tw_set),
    .tw_index(tw_index),
    .tw_data(tw_data),
    .write_pending(write_pending),
    .write_set(write_set),
    .set_idle(set_idle),
    .tag_error(tag_error),
    .st_ecc_corr(st_ecc_corr),
    .st_ecc_uncorr(st_ecc_uncorr),
    .request_valid(request_valid),
    .request_last(request_last),
    .request_stream_err(request_stream_err),
    .release_ptr(release_ptr),
    .irq_core(irq_core)
  );

  // apb
  fsed_apb_bridge u_apb_bridge (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .request(apb_request),
    .request_addr(apb_request_addr),
    .request_wdata(apb_request_wdata),
    .request_write(apb_request_write),
    .acknowledge(apb_acknowledge),
    .response_data(apb_response_data),
    .response_error(apb_response_error),
    .core_alive(lane_rst_n),
    .irq_core(irq_core)
  );

  // lanes, 0 to 3 in the north row and 4 to 7 in the south row
  fsed_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[0]),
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
    .rd_valid(rd_valid[0]),
    .rd_buf(rd_buf[0]),
    .rd_beat(rd_beat[0]),
    .rd_data(rd_data[0]),
    .st_done(st_done[0]),
    .st_buf(st_buf[0]),
    .st_err_ecc(st_err_ecc[0]),
    .st_err_stream(st_err_stream[0]),
    .st_ecc_corr(st_ecc_corr[0]),
    .st_ecc_uncorr(st_ecc_uncorr[0])
  );

  fsed_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[1]),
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
    .rd_valid(rd_valid[1]),
    .rd_buf(rd_buf[1]),
    .rd_beat(rd_beat[1]),
    .rd_data(rd_data[1]),
    .st_done(st_done[1]),
    .st_buf(st_buf[1]),
    .st_err_ecc(st_err_ecc[1]),
    .st_err_stream(st_err_stream[1]),
    .st_ecc_corr(st_ecc_corr[1]),
    .st_ecc_uncorr(st_ecc_uncorr[1])
  );

  fsed_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[2]),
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
    .rd_valid(rd_valid[2]),
    .rd_buf(rd_buf[2]),
    .rd_beat(rd_beat[2]),
    .rd_data(rd_data[2]),
    .st_done(st_done[2]),
    .st_buf(st_buf[2]),
    .st_err_ecc(st_err_ecc[2]),
    .st_err_stream(st_err_stream[2]),
    .st_ecc_corr(st_ecc_corr[2]),
    .st_ecc_uncorr(st_ecc_uncorr[2])
  );

  fsed_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[3]),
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
    .rd_valid(rd_valid[3]),
    .rd_buf(rd_buf[3]),
    .rd_beat(rd_beat[3]),
    .rd_data(rd_data[3]),
    .st_done(st_done[3]),
    .st_buf(st_buf[3]),
    .st_err_ecc(st_err_ecc[3]),
    .st_err_stream(st_err_stream[3]),
    .st_ecc_corr(st_ecc_corr[3]),
    .st_ecc_uncorr(st_ecc_uncorr[3])
  );

  fsed_lane u_lane4 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[4]),
    .scan_out(lane_scan_out[4]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[4]),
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
    .rd_valid(rd_valid[4]),
    .rd_buf(rd_buf[4]),
    .rd_beat(rd_beat[4]),
    .rd_data(rd_data[4]),
    .st_done(st_done[4]),
    .st_buf(st_buf[4]),
    .st_err_ecc(st_err_ecc[4]),
    .st_err_stream(st_err_stream[4]),
    .st_ecc_corr(st_ecc_corr[4]),
    .st_ecc_uncorr(st_ecc_uncorr[4])
  );

  fsed_lane u_lane5 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[5]),
    .scan_out(lane_scan_out[5]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[5]),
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
    .rd_valid(rd_valid[5]),
    .rd_buf(rd_buf[5]),
    .rd_beat(rd_beat[5]),
    .rd_data(rd_data[5]),
    .st_done(st_done[5]),
    .st_buf(st_buf[5]),
    .st_err_ecc(st_err_ecc[5]),
    .st_err_stream(st_err_stream[5]),
    .st_ecc_corr(st_ecc_corr[5]),
    .st_ecc_uncorr(st_ecc_uncorr[5])
  );

  fsed_lane u_lane6 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[6]),
    .scan_out(lane_scan_out[6]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[6]),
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
    .rd_valid(rd_valid[6]),
    .rd_buf(rd_buf[6]),
    .rd_beat(rd_beat[6]),
    .rd_data(rd_data[6]),
    .st_done(st_done[6]),
    .st_buf(st_buf[6]),
    .st_err_ecc(st_err_ecc[6]),
    .st_err_stream(st_err_stream[6]),
    .st_ecc_corr(st_ecc_corr[6]),
    .st_ecc_uncorr(st_ecc_uncorr[6])
  );

  fsed_lane u_lane7 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[7]),
    .scan_out(lane_scan_out[7]),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel[7]),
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
    .rd_valid(rd_valid[7]),
    .rd_buf(rd_buf[7]),
    .rd_beat(rd_beat[7]),
    .rd_data(rd_data[7]),
    .st_done(st_done[7]),
    .st_buf(st_buf[7]),
    .st_err_ecc(st_err_ecc[7]),
    .st_err_stream(st_err_stream[7]),
    .st_ecc_corr(st_ecc_corr[7]),
    .st_ecc_uncorr(st_ecc_uncorr[7])
  );

  // scan
  // The top's own chains are stitched by the flow. Every lane input and every
  // output is gated by scan_en, so that the paths between the west pins and
  // the far lanes are constant in func and timed only in shift.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_scan_in[k] = {LANE_CHAINS{scan_en}} & scan_in[k*LANE_CHAINS +: LANE_CHAINS];
      scan_out[k*LANE_CHAINS +: LANE_CHAINS] = {LANE_CHAINS{scan_en}} & lane_scan_out[k];
    end
    scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = {TOP_CHAINS{scan_en}} & {TOP_CHAINS{1'b0}};
  end

endmodule
