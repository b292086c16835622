module footprint_sequencer
  import glenboro_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            head_valid,
  input  queue_entry_t    head_entry,
  input  logic            next_valid,
  input  queue_entry_t    next_entry,
  input  logic            head_arriving,
  input  queue_entry_t    arriving_entry,
  output logic            head_pop,
  input  logic [63:0]     luma_ready,
  input  logic [63:0]     luma_error,
  input  logic [15:0]     chroma_ready,
  input  logic [15:0]     chroma_error,
  output logic [63:0]     release_luma,
  output logic [15:0]     release_chroma,
  input  logic            result_credit,
  input  logic            fill_full,
  input  logic            cache_clear,
  output logic [3:0]      luma_read_enable,
  output logic [3:0][7:0] luma_read_address,
  output logic [3:0]      chroma_read_enable,
  output logic [3:0][6:0] chroma_read_address,
  output logic            step_valid,
  output read_step_t      step
);

  localparam int PLAN_CYCLES = 4;

  function automatic logic [5:0] luma_slot(input queue_entry_t pixel, input int t);
    return {pixel.luma_y[t / 2][4:3], pixel.luma_x[t % 2][4:3], pixel.luma_way[t]};
  endfunction

  function automatic logic [3:0] chroma_slot(input queue_entry_t pixel, input int k);
    return {pixel.chroma_y[k / 3][3], pixel.chroma_x[k % 3][3], pixel.chroma_way[k]};
  endfunction

  function automatic chroma_select_t [1:0] select_x(input queue_entry_t pixel);
    chroma_select_t [1:0] result;
    result[0] = '{low: 2'd0, high: {1'b0, pixel.select_x0_high}, weight: pixel.select_x0_weight};
    result[1] = pixel.select_x1;
    return result;
  endfunction

  function automatic chroma_select_t [1:0] select_y(input queue_entry_t pixel);
    chroma_select_t [1:0] result;
    result[0] = '{low: 2'd0, high: {1'b0, pixel.select_y0_high}, weight: pixel.select_y0_weight};
    result[1] = pixel.select_y1;
    return result;
  endfunction

  function automatic logic [2:0] named(input chroma_select_t [1:0] select);
    logic [2:0] result;
    for (int i = 0; i < 3; i++) begin
      result[i] = select[0].low == 2'(i) || select[0].high == 2'(i) || select[1].low == 2'(i) || select[1].high == 2'(i);
    end
    return result;
  endfunction

  function automatic logic [8:0] used_cells(input queue_entry_t pixel);
    logic [2:0] columns;
    logic [2:0] rows;
    logic [8:0] result;
    columns = named(select_x(pixel));
    rows = named(select_y(pixel));
    for (int k = 0; k < 9; k++) begin
      result[k] = columns[k % 3] && rows[k / 3];
    end
    return result;
  endfunction

  // every way of the pixel has been filled
  function automatic logic resident(input queue_entry_t pixel, input logic [63:0] luma, input logic [15:0] chroma);
    logic [8:0] used;
    logic result;
    used = used_cells(pixel);
    result = 1'b1;
    for (int t = 0; t < 4; t++) begin
      result = result && luma[luma_slot(pixel, t)];
    end
    for (int k = 0; k < 9; k++) begin
      result = result && (!used[k] || chroma[chroma_slot(pixel, k)]);
    end
    return result;
  endfunction

  logic            head_resident;
  queue_entry_t    candidate;
  logic [4:0]      credits;
  logic            busy;
  logic [PLAN_CYCLES-1:0] cycle;
  logic            last_issued;

  logic [8:0]      used;
  read_plan_t      plan;
  logic            three_row;
  logic            luma_split;
  logic            chroma_column_split;
  logic            chroma_row_split;
  logic            chroma_split;
  logic [3:0][1:0] luma_cycle;
  logic [8:0][1:0] chroma_cycle;
  logic            last;
  logic            lanes_free;
  logic            start;
  logic            issue;
  logic [3:0]      luma_select;
  logic [8:0]      chroma_select;
  logic [3:0]      luma_bank_read;
  logic [3:0][7:0] luma_bank_address;
  logic [3:0]      chroma_bank_read;
  logic [3:0][6:0] chroma_bank_address;
  logic            fill_error;
  logic [63:0]     used_luma;
  logic [15:0]     used_chroma;

  // residency, registered for the pixel that is head in the next cycle: the
  // head itself, the next entry of the head registers, or the entry that
  // arrives at an empty head from the input or from the macros
  assign candidate = next_valid ? next_entry : arriving_entry;

  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      head_resident <= 1'b0;
    end else if (head_valid && !head_pop) begin
      head_resident <= resident(head_entry, luma_ready, chroma_ready);
    end else if ((head_pop && next_valid) || head_arriving) begin
      head_resident <= resident(candidate, luma_ready, chroma_ready);
    end else begin
      head_resident <= 1'b0;
    end
  end

  // read plan of the head pixel: one, two or four cycles, indexed by the
  // row phase and then the column phase where both split
  assign used = used_cells(head_entry);
  assign plan = head_entry.plan;
  assign three_row = used[6] || used[7] || used[8];
  assign luma_split = plan.luma_columns_apart && plan.luma_rows_apart;
  assign chroma_column_split = plan.chroma_column_phase != '0;
  assign chroma_row_split = plan.chroma_row_phase || three_row;
  assign chroma_split = chroma_column_split && chroma_row_split;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (luma_split) begin
        luma_cycle[t] = 2'(t);
      end else begin
        luma_cycle[t] = {1'b0, (plan.luma_columns_apart && t % 2 == 1) || (plan.luma_rows_apart && t / 2 == 1)};
      end
    end
    for (int k = 0; k < 9; k++) begin
      logic column_phase;
      logic row_phase;
      column_phase = k % 3 != 0 && plan.chroma_column_phase[k % 3 == 0 ? 1 : k % 3];
      row_phase = k / 3 == 2 || (k / 3 == 1 && plan.chroma_row_phase);
      if (chroma_split) begin
        chroma_cycle[k] = {row_phase, column_phase};
      end else begin
        chroma_cycle[k] = {1'b0, column_phase || row_phase};
      end
    end
  end

  always_comb begin
    if (luma_split || chroma_split) begin
      last = cycle[3];
    end else if (plan.luma_columns_apart || plan.luma_rows_apart || chroma_column_split || chroma_row_split) begin
      last = cycle[1];
    end else begin
      last = cycle[0];
    end
  end

  // with two lanes a pixel leaves the crossbar at most every second cycle
  assign lanes_free = LANES == 4 || !(last && last_issued);

  assign start = !busy && head_valid && head_resident && credits != '0 && !fill_full && lanes_free;
  assign issue = start || (busy && !fill_full && lanes_free);
  assign head_pop = issue && last;

  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      busy <= 1'b0;
      cycle <= PLAN_CYCLES'(1);
      last_issued <= 1'b0;
    end else begin
      if (issue) begin
        busy <= !last;
        cycle <= last ? PLAN_CYCLES'(1) : cycle << 1;
      end
      last_issued <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(RESULT_DEPTH);
    end else begin
      credits <= credits - 5'(start) + 5'(result_credit);
    end
  end

  // banks read in this cycle of the plan
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      luma_select[t] = cycle[luma_cycle[t]];
    end
    for (int k = 0; k < 9; k++) begin
      chroma_select[k] = used[k] && cycle[chroma_cycle[k]];
    end
  end

  // bank = 2 * word column parity + row parity; in each cycle of a plan every
  // texel that shares a bank reads the same word
  always_comb begin
    luma_bank_read = '0;
    luma_bank_address = '0;
    for (int t = 0; t < 4; t++) begin
      if (luma_select[t]) begin
        luma_bank_read[{head_entry.luma_x[t % 2][2], head_entry.luma_y[t / 2][0]}] = 1'b1;
        luma_bank_address[{head_entry.luma_x[t % 2][2], head_entry.luma_y[t / 2][0]}] = {luma_slot(head_entry, t), head_entry.luma_y[t / 2][2:1]};
      end
    end
    chroma_bank_read = '0;
    chroma_bank_address = '0;
    for (int k = 0; k < 9; k++) begin
      if (chroma_select[k]) begin
        chroma_bank_read[{head_entry.chroma_x[k % 3][1], head_entry.chroma_y[k / 3][0]}] = 1'b1;
        chroma_bank_address[{head_entry.chroma_x[k % 3][1], head_entry.chroma_y[k / 3][0]}] = {chroma_slot(head_entry, k), head_entry.chroma_y[k / 3][2:1], head_entry.chroma_x[k % 3][2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      luma_read_enable <= '0;
      chroma_read_enable <= '0;
      step_valid <= 1'b0;
    end else begin
      luma_read_enable <= issue ? luma_bank_read : '0;
      chroma_read_enable <= issue ? chroma_bank_read : '0;
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    luma_read_address <= luma_bank_address;
    chroma_read_address <= chroma_bank_address;
  end

  // crossbar routing and the pixel's fields
  always_comb begin
    fill_error = 1'b0;
    for (int t = 0; t < 4; t++) begin
      fill_error = fill_error || luma_error[luma_slot(head_entry, t)];
    end
    for (int k = 0; k < 9; k++) begin
      fill_error = fill_error || (used[k] && chroma_error[chroma_slot(head_entry, k)]);
    end
  end

  always_ff @(posedge clk) begin
    step.last <= last;
    step.luma_read <= luma_select;
    step.chroma_read <= chroma_select;
    for (int i = 0; i < 2; i++) begin
      step.luma_x[i] <= head_entry.luma_x[i][2:0];
      step.luma_y[i] <= head_entry.luma_y[i][0];
    end
    for (int i = 0; i < 3; i++) begin
      step.chroma_x[i] <= head_entry.chroma_x[i][1:0];
      step.chroma_y[i] <= head_entry.chroma_y[i][0];
    end
    step.select_x <= select_x(head_entry);
    step.select_y <= select_y(head_entry);
    step.tag <= head_entry.tag;
    step.profile <= head_entry.profile;
    step.chroma_nearest <= head_entry.chroma_nearest;
    step.fill_error <= fill_error;
    step.weight_x <= head_entry.weight_x;
    step.weight_y <= head_entry.weight_y;
  end

  // reference counts drop after the last read
  always_comb begin
    used_luma = '0;
    used_chroma = '0;
    for (int t = 0; t < 4; t++) begin
      used_luma[luma_slot(head_entry, t)] = 1'b1;
    end
    for (int k = 0; k < 9; k++) begin
      if (used[k]) begin
        used_chroma[chroma_slot(head_entry, k)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      release_luma <= '0;
      release_chroma <= '0;
    end else begin
      release_luma <= head_pop ? used_luma : '0;
      release_chroma <= head_pop ? used_chroma : '0;
    end
  end

endmodule
