module fsed_apb_bridge (
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic test_mode,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  output logic request,
  output logic [12:2] request_addr,
  output logic [26:0] request_wdata,
  output logic request_write,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error,

  input  logic core_alive,
  input  logic irq_core
);

  logic rst_n;
  logic acknowledge_seen;
  logic core_up;
  logic access;

  reset_sync u_reset_sync (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // crossings from the core domain
  // the acknowledge synchronizer resets high so that a new request waits for the acknowledge of an old
  // one to fall, and the core is taken as up so that the first transfer after this reset is not refused
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_core_sync (
    .clk(apb_pclk),
    .rst_n(rst_n),
    .d(core_alive),
    .q(core_up)
  );

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(apb_pclk),
    .rst_n(rst_n),
    .d(irq_core),
    .q(irq)
  );

  // four-phase handshake, one transfer in flight
  assign access = apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (access) begin
        if (!core_up) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (request && acknowledge_seen) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end else if (!request && !acknowledge_seen) begin
          request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (access && !request && !acknowledge_seen) begin
      request_addr <= apb_paddr[12:2];
      request_wdata <= apb_pwdata[26:0];
      request_write <= apb_pwrite;
    end
  end

endmodule
