module fsed_regs
  import fsed_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request,
  input  logic [12:2] request_addr,
  input  logic [26:0] request_wdata,
  input  logic request_write,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,

  output logic tw_valid,
  output logic tw_set,
  output logic [8:0] tw_index,
  output logic [26:0] tw_data,
  output logic write_pending,
  output logic write_set,
  input  logic [1:0] set_idle,

  input  logic tag_error,
  input  logic [LANES-1:0] st_ecc_corr,
  input  logic [LANES-1:0] st_ecc_uncorr,
  input  logic [1:0] request_valid,
  input  logic [1:0] request_last,
  input  logic [1:0] request_stream_err,
  input  logic [5:0] release_ptr,
  output logic irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h4653_4544;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(WINDOW), 4'(LANES), 4'(LINE_BUFFERS)};

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WRITE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_seen;
  logic armed;
  logic [12:2] command_addr;
  logic [26:0] command_wdata;
  logic command_write;

  logic [3:0] status;
  logic [3:0] irq_enable;
  logic [26:0] ecc_flip;
  logic [31:0] lines;

  logic table_access;
  logic [9:0] word;
  logic register_hit;
  logic [31:0] read_value;
  logic execute;
  logic register_write;
  logic [26:0] codeword;
  logic [3:0] events;
  logic [3:0] status_clear;
  logic line_released;

  // request crossing
  // the synchronizer resets high so that a request raised before this reset ended is never taken
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // command
  // the bridge holds address, data and direction stable while its request is high
  always_ff @(posedge clk) begin
    if (state == IDLE && armed && request_seen) begin
      command_addr <= request_addr;
      command_wdata <= request_wdata;
      command_write <= request_write;
    end
  end

  // decode
  assign table_access = command_addr[12];
  assign word = command_addr[11:2];
  assign register_hit = ~table_access & (word <= 10'd6);

  always_comb begin
    case (word[2:0])
      3'd0: read_value = ID_VALUE;
      3'd1: read_value = CONFIG_VALUE;
      3'd2: read_value = {28'd0, status};
      3'd3: read_value = {28'd0, irq_enable};
      3'd4: read_value = {5'd0, ecc_flip};
      3'd5: read_value = lines;
      3'd6: read_value = {26'd0, release_ptr};
      default: read_value = '0;
    endcase
  end

  assign execute = (state == EXECUTE) & request_seen;
  assign register_write = execute & register_hit & command_write;

  fsed_secded_enc u_encoder (
    .data(command_wdata[20:0]),
    .code(codeword)
  );

  // handshake and table-write sequencer
  // a fall of the request before the write is issued means that the bridge was reset, so the write is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      tw_valid <= 1'b0;
    end else begin
      tw_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (armed && request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (table_access && command_write) begin
            state <= TABLE_WRITE;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        TABLE_WRITE: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (set_idle[tw_set]) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            tw_valid <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response, held until the next command
  always_ff @(posedge clk) begin
    if (execute) begin
      if (command_write || !register_hit) begin
        response_data <= '0;
      end else begin
        response_data <= read_value;
      end
      response_error <= ~register_hit & ~(table_access & command_write);
    end
  end

  // table write bus, held from the command to the next one
  always_ff @(posedge clk) begin
    if (execute && table_access && command_write) begin
      tw_set <= command_addr[11];
      tw_index <= command_addr[10:2];
      tw_data <= codeword ^ ecc_flip;
    end
  end

  assign write_pending = state == TABLE_WRITE;
  assign write_set = tw_set;

  // registers
  assign line_released = |(request_valid & ~request_last);
  assign events[0] = tag_error;
  assign events[1] = |st_ecc_corr;
  assign events[2] = |st_ecc_uncorr;
  assign events[3] = |(request_valid & ~request_last & request_stream_err);
  assign status_clear = (register_write && word[2:0] == 3'd2) ? command_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      irq_enable <= '0;
      ecc_flip <= '0;
      lines <= '0;
      irq_core <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | events;
      if (register_write && word[2:0] == 3'd3) begin
        irq_enable <= command_wdata[3:0];
      end
      if (register_write && word[2:0] == 3'd4) begin
        ecc_flip <= command_wdata[26:0];
      end
      if (line_released) begin
        lines <= lines + 32'd1;
      end
      irq_core <= |(status & irq_enable);
    end
  end

endmodule
