module register_port (
  input  logic        cfg_clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_REQUEST,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        core_idle;
  logic        ack_register;
  logic [31:0] read_register;

  // core handshake
  synchronizer u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_busy_sync (
    .clk      (cfg_clk),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  // a new access waits for the core to finish the previous one, which may
  // still be draining after a register port reset
  assign core_idle = !acknowledge_sync && !busy_sync;

  // access sequence
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (cfg_req && core_idle) begin
          next_state = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        next_state = STATE_REQUEST;
      end
      STATE_REQUEST: begin
        if (acknowledge_sync) begin
          next_state = STATE_ACKNOWLEDGE;
        end
      end
      STATE_ACKNOWLEDGE: begin
        if (!cfg_req) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      ack_register <= 1'b0;
      read_register <= '0;
    end else begin
      state <= next_state;
      request <= next_state == STATE_REQUEST;
      ack_register <= next_state == STATE_ACKNOWLEDGE;
      if (state == STATE_REQUEST && acknowledge_sync) begin
        read_register <= request_write ? '0 : read_data;
      end else if (next_state != STATE_ACKNOWLEDGE) begin
        read_register <= '0;
      end
    end
  end

  // held access, stable while the request is high
  always_ff @(posedge cfg_clk) begin
    if (state == STATE_IDLE && next_state == STATE_SETUP) begin
      request_write <= cfg_write;
      request_address <= cfg_addr[11:2];
      request_data <= cfg_wdata;
    end
  end

  // pins
  assign cfg_ack = ack_register && !reset;
  assign cfg_rdata = read_register & {32{!reset}};

endmodule
