module config_registers
  import glenboro_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            request,
  input  logic                            request_write,
  input  logic [9:0]                      request_address,
  input  logic [31:0]                     request_data,
  output logic                            acknowledge,
  output logic                            busy,
  output logic [31:0]                     read_data,
  input  logic                            pixels_idle,
  input  logic                            fills_idle,
  input  logic                            bist_running,
  output logic                            config_hold,
  output logic                            invalidate_valid,
  output logic [3:0]                      invalidate_descriptor,
  output descriptor_t                     descriptors [DESCRIPTORS],
  output profile_t                        profiles [PROFILES]
);

  localparam logic [31:0] ID_VALUE = 32'h4754_5801;
  localparam int DESCRIPTOR_REGISTERS = 6;
  localparam int PROFILE_REGISTERS = 13;

  typedef enum logic [3:0] {
    STATE_START,
    STATE_IDLE,
    STATE_DECODE,
    STATE_READ_SELECT,
    STATE_READ_RETURN,
    STATE_HOLD,
    STATE_APPLY,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        request_sync;
  logic [3:0]  wait_count;
  logic        pipeline_idle;

  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] write_value;

  logic        id_hit;
  logic        status_hit;
  logic        descriptor_hit;
  logic        profile_hit;
  logic [3:0]  descriptor_index;
  logic [2:0]  descriptor_register;
  logic [1:0]  profile_index;
  logic [3:0]  profile_register;
  logic        descriptor_write;
  logic        profile_write;

  logic [31:0] descriptor_word;
  logic [31:0] profile_word;
  logic [31:0] descriptor_word_register;
  logic [31:0] profile_word_register;

  logic [DESCRIPTORS-1:0][DESCRIPTOR_REGISTERS-1:0] descriptor_enable;
  logic [DESCRIPTORS-1:0][DESCRIPTOR_REGISTERS-1:0] descriptor_clock;
  logic [PROFILES-1:0][PROFILE_REGISTERS-1:0]       profile_enable;
  logic [PROFILES-1:0][PROFILE_REGISTERS-1:0]       profile_clock;

  descriptor_t selected_descriptor;
  profile_t    selected_profile;
  logic [9:0]  mode_word;
  logic [8:0][13:0] selected_coefficient;
  logic [2:0][10:0] selected_offset;

  // request from the register port
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign pipeline_idle = pixels_idle && fills_idle;

  // access sequence
  always_comb begin
    next_state = state;
    case (state)
      STATE_START: begin
        if (&wait_count) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (request_sync) begin
          next_state = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (access_write) begin
          next_state = STATE_HOLD;
        end else begin
          next_state = STATE_READ_SELECT;
        end
      end
      STATE_READ_SELECT: begin
        next_state = STATE_READ_RETURN;
      end
      STATE_READ_RETURN: begin
        next_state = STATE_ACKNOWLEDGE;
      end
      STATE_HOLD: begin
        if (wait_count >= 4'd4 && pipeline_idle) begin
          next_state = STATE_APPLY;
        end
      end
      STATE_APPLY: begin
        next_state = STATE_ACKNOWLEDGE;
      end
      STATE_ACKNOWLEDGE: begin
        if (!request_sync) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_START;
      end
    endcase
  end

  // After a core reset the port waits 16 cycles before it takes a request,
  // so that a register port that saw a cut-off acknowledge has captured the
  // read data and dropped its request. In a write, the hold waits 4 cycles
  // before it trusts pixels_idle, to cover a request accepted as it rose.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_START;
      wait_count <= '0;
      acknowledge <= 1'b0;
      busy <= 1'b1;
      config_hold <= 1'b0;
      invalidate_valid <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state != state) begin
        wait_count <= '0;
      end else if (!(&wait_count)) begin
        wait_count <= wait_count + 4'd1;
      end
      acknowledge <= next_state == STATE_ACKNOWLEDGE;
      busy <= next_state != STATE_IDLE;
      config_hold <= next_state == STATE_HOLD || next_state == STATE_APPLY;
      invalidate_valid <= state == STATE_APPLY && descriptor_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_APPLY) begin
      invalidate_descriptor <= descriptor_index;
    end
  end

  // access capture
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_sync) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode
  assign id_hit = access_address == 10'h000;
  assign status_hit = access_address == 10'h001;
  assign descriptor_hit = access_address[9:8] == 2'b00 && access_address[7] != access_address[6] && access_address[2:0] < 3'd6;
  assign descriptor_index = {access_address[7], access_address[5:3]};
  assign descriptor_register = access_address[2:0];
  assign profile_hit = access_address[9:6] == 4'b0100 && access_address[3:0] < 4'd13;
  assign profile_index = access_address[5:4];
  assign profile_register = access_address[3:0];

  assign descriptor_write = state == STATE_APPLY && descriptor_hit;
  assign profile_write = state == STATE_APPLY && profile_hit;

  assign write_value = access_data & {32{!reset}};

  // descriptor registers; every gate opens during reset, so that the
  // synchronous reset reaches the gated registers
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_descriptor
    for (genvar r = 0; r < DESCRIPTOR_REGISTERS; r++) begin : g_gate
      assign descriptor_enable[d][r] = reset || (descriptor_write && descriptor_index == 4'(d) && descriptor_register == 3'(r));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (descriptor_enable[d][r]),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock[d][r])
      );
    end

    logic [31:7]  luma_base_low;
    logic [39:32] luma_base_high;
    logic [31:8]  chroma_base_low;
    logic [39:32] chroma_base_high;
    logic [11:0]  width_m1;
    logic [11:0]  height_m1;
    logic [7:0]   mode;
    descriptor_t  descriptor_value;

    always_ff @(posedge descriptor_clock[d][0]) begin
      luma_base_low <= write_value[31:7];
    end

    always_ff @(posedge descriptor_clock[d][1]) begin
      luma_base_high <= write_value[7:0];
    end

    always_ff @(posedge descriptor_clock[d][2]) begin
      chroma_base_low <= write_value[31:8];
    end

    always_ff @(posedge descriptor_clock[d][3]) begin
      chroma_base_high <= write_value[7:0];
    end

    always_ff @(posedge descriptor_clock[d][4]) begin
      width_m1 <= write_value[11:0];
      height_m1 <= write_value[27:16];
    end

    always_ff @(posedge descriptor_clock[d][5]) begin
      mode <= {write_value[9:8], write_value[5:0]};
    end

    assign descriptor_value.luma_base = {luma_base_high, luma_base_low};
    assign descriptor_value.chroma_base = {chroma_base_high, chroma_base_low};
    assign descriptor_value.width_m1 = width_m1;
    assign descriptor_value.height_m1 = height_m1;
    assign descriptor_value.format_422 = mode[0];
    assign descriptor_value.siting_x_mid = mode[1];
    assign descriptor_value.siting_y_mid = mode[2];
    assign descriptor_value.wrap_u = mode[3];
    assign descriptor_value.wrap_v = mode[4];
    assign descriptor_value.chroma_nearest = mode[5];
    assign descriptor_value.profile = mode[7:6];
    assign descriptors[d] = descriptor_value;
  end

  // profile registers
  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    for (genvar r = 0; r < PROFILE_REGISTERS; r++) begin : g_gate
      assign profile_enable[p][r] = reset || (profile_write && profile_index == 2'(p) && profile_register == 4'(r));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (profile_enable[p][r]),
        .test_enable (scan_en),
        .gated_clk   (profile_clock[p][r])
      );
    end

    logic [9:0]        y_offset;
    logic [8:0][13:0]  coefficient;
    logic [2:0][10:0]  offset;
    profile_t          profile_value;

    always_ff @(posedge profile_clock[p][0]) begin
      y_offset <= write_value[9:0];
    end

    for (genvar n = 0; n < 9; n++) begin : g_coefficient
      logic [13:0] value;

      always_ff @(posedge profile_clock[p][1 + n]) begin
        value <= write_value[13:0];
      end

      assign coefficient[n] = value;
    end

    for (genvar k = 0; k < 3; k++) begin : g_offset
      logic [10:0] value;

      always_ff @(posedge profile_clock[p][10 + k]) begin
        value <= write_value[10:0];
      end

      assign offset[k] = value;
    end

    assign profile_value.y_offset = y_offset;
    assign profile_value.coefficient = coefficient;
    assign profile_value.offset = offset;
    assign profiles[p] = profile_value;
  end

  // read word selection
  assign selected_descriptor = descriptors[descriptor_index];
  assign selected_profile = profiles[profile_index];
  assign selected_coefficient = selected_profile.coefficient;
  assign selected_offset = selected_profile.offset;
  assign mode_word = {selected_descriptor.profile, 2'd0, selected_descriptor.chroma_nearest, selected_descriptor.wrap_v, selected_descriptor.wrap_u, selected_descriptor.siting_y_mid, selected_descriptor.siting_x_mid, selected_descriptor.format_422};

  always_comb begin
    case (descriptor_register)
      3'd0: descriptor_word = {selected_descriptor.luma_base[31:7], 7'd0};
      3'd1: descriptor_word = {24'd0, selected_descriptor.luma_base[39:32]};
      3'd2: descriptor_word = {selected_descriptor.chroma_base[31:8], 8'd0};
      3'd3: descriptor_word = {24'd0, selected_descriptor.chroma_base[39:32]};
      3'd4: descriptor_word = {4'd0, selected_descriptor.height_m1, 4'd0, selected_descriptor.width_m1};
      3'd5: descriptor_word = {22'd0, mode_word};
      default: descriptor_word = '0;
    endcase
  end

  always_comb begin
    profile_word = '0;
    if (profile_register == 4'd0) begin
      profile_word = {22'd0, selected_profile.y_offset};
    end else if (profile_register < 4'd10) begin
      profile_word = {18'd0, selected_coefficient[profile_register - 4'd1]};
    end else if (profile_register < 4'd13) begin
      profile_word = {21'd0, selected_offset[profile_register - 4'd10]};
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (state == STATE_READ_SELECT) begin
      descriptor_word_register <= descriptor_word;
      profile_word_register <= profile_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_READ_RETURN) begin
      if (id_hit) begin
        read_data <= ID_VALUE;
      end else if (status_hit) begin
        read_data <= {30'd0, bist_running, !pipeline_idle};
      end else if (descriptor_hit) begin
        read_data <= descriptor_word_register;
      end else if (profile_hit) begin
        read_data <= profile_word_register;
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
