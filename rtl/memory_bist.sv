module memory_bist
  import glenboro_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic                    zero_only,
  input  logic                    pixels_idle,
  input  logic                    fills_idle,
  output logic                    bist_hold,
  output logic                    bist_active,
  output logic [MACROS-1:0]       bist_enable,
  output logic                    bist_write,
  output logic [7:0]              bist_address,
  output logic [63:0]             bist_data,
  output logic [MACROS-1:0]       bist_check,
  input  logic [MACROS-1:0]       bist_mismatch,
  output logic                    cache_clear,
  output logic                    status_started,
  output logic                    status_done,
  output logic                    status_running,
  output logic                    status_fail,
  output logic [3:0]              status_macro,
  output logic [16:0]             status_cycles,
  output logic [2:0]              status_background
);

  localparam logic [16:0] CYCLES_MAX = '1;
  localparam int LAST_ELEMENT = 5;
  localparam int LAST_BACKGROUND = 6;

  // background k + 1 sets bit i of the word where bit k of i is set
  localparam logic [LAST_BACKGROUND:0][63:0] BACKGROUNDS = {
    64'hFFFF_FFFF_0000_0000,
    64'hFFFF_0000_FFFF_0000,
    64'hFF00_FF00_FF00_FF00,
    64'hF0F0_F0F0_F0F0_F0F0,
    64'hCCCC_CCCC_CCCC_CCCC,
    64'hAAAA_AAAA_AAAA_AAAA,
    64'h0000_0000_0000_0000
  };

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ENTER,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_LEAVE,
    STATE_CLEAR,
    STATE_FINISH
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        start_sync;
  logic        start_previous;
  logic        start_rise;
  logic [3:0]  wait_count;
  logic        run_zero_only;

  logic [2:0]  element;
  logic        write_phase;
  logic [7:0]  address;
  logic        element_down;
  logic        element_reads;
  logic        element_writes;
  logic        element_data;
  logic        address_last;
  logic        address_done;
  logic        march_last;
  logic [2:0]  next_element;
  logic        next_element_down;
  logic        next_element_reads;
  logic [MACROS-1:0] address_in_depth;
  logic [1:0]  gap;
  logic        march_access;

  logic [2:0]  background;
  logic [63:0] background_word;
  logic        background_last;
  logic        polarity;
  logic        word_polarity;

  logic [BANK_READ_LATENCY:0][MACROS-1:0] check_valid;
  logic [3:0]  mismatch_macro;
  logic        run_fail;
  logic [3:0]  run_macro;
  logic [2:0]  run_background;
  logic [16:0] cycle_count;

  // start from the test access port
  synchronizer u_start_sync (
    .clk      (clk),
    .data_in  (start),
    .data_out (start_sync)
  );

  // The previous value resets to one, so that a start left high across a
  // core reset does not begin a new run.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start_rise = start_sync && !start_previous;

  // run choice, stable in the tap domain before start rises
  always_ff @(posedge clk) begin
    if (start_rise && state == STATE_IDLE) begin
      run_zero_only <= zero_only;
    end
  end

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic logic is_down(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic has_read(input logic [2:0] index);
    return index != 3'd0;
  endfunction

  assign element_down = is_down(element);
  assign element_reads = has_read(element);
  assign element_writes = element != 3'(LAST_ELEMENT);
  assign element_data = element == 3'd1 || element == 3'd3;
  assign next_element = element + 3'd1;
  assign next_element_down = is_down(next_element);
  assign next_element_reads = has_read(next_element);

  assign address_last = element_down ? address == 8'h00 : address == 8'hFF;
  assign address_done = write_phase || !element_writes;
  assign march_last = element == 3'(LAST_ELEMENT) && address_last && address_done;
  assign background_last = run_zero_only || background == 3'(LAST_BACKGROUND);

  // run sequence
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (start_rise) begin
          next_state = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (wait_count >= 4'd4 && pixels_idle && fills_idle) begin
          next_state = STATE_ENTER;
        end
      end
      STATE_ENTER: begin
        if (wait_count == 4'd3) begin
          next_state = STATE_MARCH;
        end
      end
      STATE_MARCH: begin
        if (march_last) begin
          next_state = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (wait_count == 4'(BANK_READ_LATENCY + 3)) begin
          if (background_last) begin
            next_state = STATE_LEAVE;
          end else begin
            next_state = STATE_MARCH;
          end
        end
      end
      STATE_LEAVE: begin
        if (wait_count == 4'd3) begin
          next_state = STATE_CLEAR;
        end
      end
      STATE_CLEAR: begin
        next_state = STATE_FINISH;
      end
      STATE_FINISH: begin
        next_state = STATE_IDLE;
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  // The drain waits 4 cycles before it trusts pixels_idle, to cover a request
  // accepted as bist_hold rose. Entering and leaving wait for the select
  // registers in the wrappers to follow bist_active.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      cache_clear <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state != state) begin
        wait_count <= '0;
      end else if (!(&wait_count)) begin
        wait_count <= wait_count + 4'd1;
      end
      bist_hold <= next_state != STATE_IDLE;
      bist_active <= next_state == STATE_ENTER || next_state == STATE_MARCH || next_state == STATE_FLUSH;
      cache_clear <= state == STATE_CLEAR;
    end
  end

  // The run state goes to the TAP as the Gray code {done, started} (idle 00,
  // running 01, done 11), which the TAP synchronizes bit by bit. A reset from
  // done clears started first and done one cycle later, so that it also
  // changes one bit at a time, and the 10 between them still reads as done.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_started <= 1'b0;
    end else if (start_rise && state == STATE_IDLE) begin
      status_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_started) begin
      status_done <= 1'b0;
    end else if (reset) begin
      status_done <= status_done;
    end else if (start_rise && state == STATE_IDLE) begin
      status_done <= 1'b0;
    end else if (state == STATE_FINISH) begin
      status_done <= 1'b1;
    end
  end

  assign status_running = status_started && !status_done;

  // address sweep
  always_ff @(posedge clk) begin
    if (state != STATE_MARCH) begin
      element <= '0;
      write_phase <= 1'b1;
      address <= '0;
    end else if (!address_done) begin
      write_phase <= 1'b1;
    end else if (address_last) begin
      element <= next_element;
      write_phase <= !next_element_reads;
      address <= next_element_down ? 8'hFF : 8'h00;
    end else if (gap == '0) begin
      write_phase <= !element_reads;
      address <= element_down ? address - 8'd1 : address + 8'd1;
    end
  end

  // Two cycles without access come before the last element. The reload
  // waits for the second, because the last read before the gap is still
  // compared against the held word of its own write.
  always_ff @(posedge clk) begin
    if (state != STATE_MARCH) begin
      gap <= '0;
    end else begin
      gap <= {gap[0], element == 3'(LAST_ELEMENT - 1) && address_last && address_done};
    end
  end

  assign march_access = state == STATE_MARCH && gap == '0;

  // 256 words of luma, 128 of chroma and 64 of queue; a smaller macro sits
  // out the upper part of the sweep
  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      if (k < 4) begin
        address_in_depth[k] = 1'b1;
      end else if (k < 8) begin
        address_in_depth[k] = !address[7];
      end else begin
        address_in_depth[k] = address[7:6] == 2'b00;
      end
    end
  end

  // macro access
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_enable <= '0;
      bist_write <= 1'b0;
    end else begin
      bist_enable <= march_access ? address_in_depth : '0;
      bist_write <= march_access && write_phase;
    end
  end

  // The data word changes only with a write or the reload. Its value two
  // cycles after a read is the complement of the good read data, and each
  // macro's compare finds it in the held word of its wrapper.
  assign word_polarity = march_access && write_phase ? element_data : polarity || gap[1];

  // The background moves on only after the flush, so that the last reads
  // of the one before are compared and attributed with it.
  always_ff @(posedge clk) begin
    if (state != STATE_MARCH && state != STATE_FLUSH) begin
      background <= '0;
      polarity <= 1'b0;
    end else begin
      if (state == STATE_FLUSH && next_state == STATE_MARCH) begin
        background <= background + 3'd1;
      end
      polarity <= word_polarity;
    end
  end

  // data word
  always_comb begin
    background_word = '0;
    for (int k = 0; k <= LAST_BACKGROUND; k++) begin
      if (background == 3'(k)) begin
        background_word = BACKGROUNDS[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_data <= background_word ^ {64{word_polarity}};
  end

  // compare pipeline, aligned with the read registers of the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= '0;
    end else begin
      check_valid[0] <= march_access && !write_phase ? address_in_depth : '0;
      for (int stage = 1; stage <= BANK_READ_LATENCY; stage++) begin
        check_valid[stage] <= check_valid[stage - 1];
      end
    end
  end

  // each macro compares at its read register
  assign bist_check = check_valid[BANK_READ_LATENCY];

  always_comb begin
    mismatch_macro = '0;
    for (int k = MACROS - 1; k >= 0; k--) begin
      if (bist_mismatch[k]) begin
        mismatch_macro = 4'(k);
      end
    end
  end

  // run result and cycle count
  always_ff @(posedge clk) begin
    if (reset) begin
      run_fail <= 1'b0;
      run_macro <= '0;
      run_background <= '0;
    end else if (start_rise && state == STATE_IDLE) begin
      run_fail <= 1'b0;
      run_macro <= '0;
      run_background <= '0;
    end else if (|bist_mismatch && !run_fail) begin
      run_fail <= 1'b1;
      run_macro <= mismatch_macro;
      run_background <= background;
    end
  end

  // The count starts at two because the status is loaded in the cycle before
  // done rises, so it then equals the cycles from the start edge to done.
  always_ff @(posedge clk) begin
    if (start_rise && state == STATE_IDLE) begin
      cycle_count <= 17'd2;
    end else if (cycle_count != CYCLES_MAX) begin
      cycle_count <= cycle_count + 17'd1;
    end
  end

  // status held for the test access port, which reads it only while its
  // synchronised done is high; it changes only at the end of a run
  always_ff @(posedge clk) begin
    if (state == STATE_CLEAR) begin
      status_fail <= run_fail;
      status_macro <= run_macro;
      status_cycles <= cycle_count;
      status_background <= run_background;
    end
  end

endmodule
