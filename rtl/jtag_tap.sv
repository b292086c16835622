module jtag_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        bist_start,
  output logic        zero_only,
  input  logic        status_started,
  input  logic        status_done,
  input  logic        status_fail,
  input  logic [3:0]  status_macro,
  input  logic [16:0] status_cycles,
  input  logic [2:0]  status_background
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_0A5B;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BIST_MODE = 4'b1010;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        bypass_shift;
  logic        control_shift;
  logic        select_word;
  logic        select_control;
  logic        select_mode;
  logic        started_sync;
  logic        done_sync;
  logic [31:0] status_word;

  // controller
  always_comb begin
    next_state = state;
    case (state)
      TEST_LOGIC_RESET: begin
        if (tap_tms) begin
          next_state = TEST_LOGIC_RESET;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tap_tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      SELECT_DR_SCAN: begin
        if (tap_tms) begin
          next_state = SELECT_IR_SCAN;
        end else begin
          next_state = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tap_tms) begin
          next_state = EXIT1_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tap_tms) begin
          next_state = EXIT1_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tap_tms) begin
          next_state = UPDATE_DR;
        end else begin
          next_state = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tap_tms) begin
          next_state = EXIT2_DR;
        end else begin
          next_state = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tap_tms) begin
          next_state = UPDATE_DR;
        end else begin
          next_state = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tap_tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      SELECT_IR_SCAN: begin
        if (tap_tms) begin
          next_state = TEST_LOGIC_RESET;
        end else begin
          next_state = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tap_tms) begin
          next_state = EXIT1_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tap_tms) begin
          next_state = EXIT1_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tap_tms) begin
          next_state = UPDATE_IR;
        end else begin
          next_state = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tap_tms) begin
          next_state = EXIT2_IR;
        end else begin
          next_state = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tap_tms) begin
          next_state = UPDATE_IR;
        end else begin
          next_state = SHIFT_IR;
        end
      end
      UPDATE_IR: begin
        if (tap_tms) begin
          next_state = SELECT_DR_SCAN;
        end else begin
          next_state = RUN_TEST_IDLE;
        end
      end
      default: begin
        next_state = TEST_LOGIC_RESET;
      end
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  // The instruction and the data registers' parallel outputs are loaded on
  // the falling edge in their Update state, as IEEE 1149.1 requires, so that
  // an update takes effect while tap_tck is stopped low after it.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_word = instruction == INSTRUCTION_IDCODE || instruction == INSTRUCTION_BIST_STATUS;
  assign select_control = instruction == INSTRUCTION_BIST_CTRL;
  assign select_mode = instruction == INSTRUCTION_BIST_MODE;

  // The engine's run state arrives as the Gray code {done, started}, in which
  // one bit changes at each step, so a capture sees the state before or after
  // a step and never a mixture. The held fields are taken only while the
  // synchronized done is high.
  synchronizer u_started_sync (
    .clk      (tap_tck),
    .data_in  (status_started),
    .data_out (started_sync)
  );

  synchronizer u_done_sync (
    .clk      (tap_tck),
    .data_in  (status_done),
    .data_out (done_sync)
  );

  always_comb begin
    status_word = '0;
    status_word[0] = done_sync;
    status_word[2] = started_sync && !done_sync;
    if (done_sync) begin
      status_word[1] = status_fail;
      status_word[6:3] = status_macro;
      status_word[24:8] = status_cycles;
      status_word[27:25] = status_background;
    end
  end

  // data registers
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      data_shift <= '0;
      bypass_shift <= 1'b0;
      control_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= instruction == INSTRUCTION_IDCODE ? IDCODE_VALUE : status_word;
      bypass_shift <= 1'b0;
      control_shift <= select_mode ? zero_only : bist_start;
    end else if (state == SHIFT_DR) begin
      data_shift <= {tap_tdi, data_shift[31:1]};
      bypass_shift <= tap_tdi;
      control_shift <= tap_tdi;
    end
  end

  // bist start
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_start <= control_shift;
    end
  end

  // run choice, read by the engine when start rises
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      zero_only <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      zero_only <= 1'b0;
    end else if (state == UPDATE_DR && select_mode) begin
      zero_only <= control_shift;
    end
  end

  // test data out, on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= select_word ? data_shift[0] : select_control || select_mode ? control_shift : bypass_shift;
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
