`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int CORE_SETTLE = 8;
  localparam int APB_SETTLE = 4;
  localparam int IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic [5:0] in_tag = '0;
  logic in_set = 1'b0;
  logic [6:0] in_len = '0;
  logic out0_credit = 1'b0;
  logic out1_credit = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;

  wire in_ready;
  wire in_active;
  wire [5:0] in_release;
  wire out0_valid;
  wire out0_last;
  wire out0_err;
  wire [5:0] out0_tag;
  wire [255:0] out0_data;
  wire out0_active;
  wire out1_valid;
  wire out1_last;
  wire out1_err;
  wire [5:0] out1_tag;
  wire [255:0] out1_data;
  wire out1_active;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [71:0] scan_out;

  fsed_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_set(in_set),
    .in_len(in_len),
    .in_active(in_active),
    .in_release(in_release),
    .out0_valid(out0_valid),
    .out0_last(out0_last),
    .out0_err(out0_err),
    .out0_tag(out0_tag),
    .out0_data(out0_data),
    .out0_credit(out0_credit),
    .out0_active(out0_active),
    .out1_valid(out1_valid),
    .out1_last(out1_last),
    .out1_err(out1_err),
    .out1_tag(out1_tag),
    .out1_data(out1_data),
    .out1_credit(out1_credit),
    .out1_active(out1_active),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // apb_pclk starts at an offset that is no multiple of the core period
  real apb_phase = 3.3;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    if ($value$plusargs("apb_phase=%f", apb_phase)) begin
    end
    #(apb_phase);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // unknown control outputs
  int core_edges;
  int apb_edges;
  int core_since_reset;
  int apb_since_reset;
  int unknown_edges;
  int early_unknown;
  int data_unknown[3];
  logic [31:0] reported = '0;

  // each output is named once, at its first unknown sample
  function automatic void note(int index, string name, logic unknown, string domain);
    if (unknown) begin
      unknown_edges++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("FOUR_STATE unknown %s at %0.1f ns (%s edge)", name, $realtime, domain);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n && core_since_reset < 0) begin
      core_since_reset = 0;
    end
    if (core_since_reset >= 0) begin
      core_since_reset++;
    end
    if (core_since_reset <= CORE_SETTLE) begin
      early_unknown += $isunknown({in_ready, in_active, in_release, out0_valid, out0_active, out1_valid, out1_active});
    end else begin
      core_edges++;
      data_unknown[0] += $isunknown(out0_data);
      data_unknown[1] += $isunknown(out1_data);
      note(0, "in_ready", $isunknown(in_ready), "clk");
      note(1, "in_active", $isunknown(in_active), "clk");
      note(2, "in_release", $isunknown(in_release), "clk");
      note(3, "out0_valid", $isunknown(out0_valid), "clk");
      note(4, "out0_last", $isunknown(out0_last), "clk");
      note(5, "out0_err", $isunknown(out0_err), "clk");
      note(6, "out0_tag", $isunknown(out0_tag), "clk");
      note(7, "out0_active", $isunknown(out0_active), "clk");
      note(8, "out1_valid", $isunknown(out1_valid), "clk");
      note(9, "out1_last", $isunknown(out1_last), "clk");
      note(10, "out1_err", $isunknown(out1_err), "clk");
      note(11, "out1_tag", $isunknown(out1_tag), "clk");
      note(12, "out1_active", $isunknown(out1_active), "clk");
      note(13, "scan_out", $isunknown(scan_out), "clk");
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_since_reset < 0) begin
      apb_since_reset = 0;
    end
    if (apb_since_reset >= 0) begin
      apb_since_reset++;
    end
    if (apb_since_reset >= APB_SETTLE) begin
      apb_edges++;
      data_unknown[2] += $isunknown(apb_prdata);
      note(14, "apb_pready", $isunknown(apb_pready), "apb_pclk");
      note(15, "apb_pslverr", $isunknown(apb_pslverr), "apb_pclk");
      note(16, "irq", $isunknown(irq), "apb_pclk");
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.3;
  endtask

  // resets at their minimum length: together from an unknown start, then each alone
  initial begin
    core_since_reset = -1;
    apb_since_reset = -1;
    #(RESET_NS + 0.3);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("FOUR_STATE both resets released at %0.1f ns", $realtime);
    idle(IDLE_CYCLES);

    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("FOUR_STATE core reset alone released at %0.1f ns", $realtime);
    idle(IDLE_CYCLES / 2);

    apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn = 1'b1;
    $display("FOUR_STATE APB reset alone released at %0.1f ns", $realtime);
    idle(IDLE_CYCLES / 2);

    $display("FOUR_STATE data buses, unknown samples after settling: out0_data %0d, out1_data %0d, apb_prdata %0d",
             data_unknown[0], data_unknown[1], data_unknown[2]);
    $display("FOUR_STATE control outputs, unknown samples before settling: %0d", early_unknown);
    $display("FOUR_STATE checked %0d clk edges and %0d apb_pclk edges, %0d unknown samples",
             core_edges, apb_edges, unknown_edges);
    if (unknown_edges == 0 && core_edges > 0 && apb_edges > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
