module texel_crossbar
  import glenboro_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             step_valid,
  input  read_step_t       step,
  input  logic [3:0][63:0] luma_data,
  input  logic [3:0][63:0] chroma_data,
  output logic             texel_valid,
  output texel_set_t       texel_set
);

  logic [BANK_READ_LATENCY-1:0] delayed_valid;
  read_step_t                   delayed [BANK_READ_LATENCY];
  logic                         arrival_valid;
  read_step_t                   arrival;

  logic [3:0][9:0]              luma;
  logic [3:0]                   luma_here;
  logic [3:0][3:0][9:0]         cb;
  logic [3:0][3:0][9:0]         cr;
  logic [3:0][3:0]              chroma_here;
  logic [3:0][9:0]              kept_luma;
  logic [3:0][3:0][9:0]         kept_cb;
  logic [3:0][3:0][9:0]         kept_cr;

  // steps wait for their words to reach the read registers
  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_valid <= '0;
    end else begin
      delayed_valid <= {delayed_valid[BANK_READ_LATENCY-2:0], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    delayed[0] <= step;
    for (int i = 1; i < BANK_READ_LATENCY; i++) begin
      delayed[i] <= delayed[i - 1];
    end
  end

  assign arrival_valid = delayed_valid[BANK_READ_LATENCY-1];
  assign arrival = delayed[BANK_READ_LATENCY-1];

  // luma texel t from bank {column parity, row parity}, sample x[1:0]
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      luma[t] = luma_data[{arrival.luma_x[t % 2][2], arrival.luma_y[t / 2]}][16 * arrival.luma_x[t % 2][1:0] + 6 +: 10];
      luma_here[t] = arrival.luma_read[t];
    end
  end

  // neighbours a, b, c, d of texel t: lower or upper column, lower or upper row
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 4; n++) begin
        logic [1:0] column;
        logic [1:0] row;
        logic [1:0] bank;
        logic       pair;
        column = n % 2 == 1 ? arrival.select_x[t % 2].high : arrival.select_x[t % 2].low;
        row = n / 2 == 1 ? arrival.select_y[t / 2].high : arrival.select_y[t / 2].low;
        bank = {arrival.chroma_x[column][1], arrival.chroma_y[row]};
        pair = arrival.chroma_x[column][0];
        cb[t][n] = chroma_data[bank][32 * pair + 6 +: 10];
        cr[t][n] = chroma_data[bank][32 * pair + 22 +: 10];
        chroma_here[t][n] = arrival.chroma_read[3 * row + column];
      end
    end
  end

  // words of earlier cycles of a plan
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      for (int t = 0; t < 4; t++) begin
        if (luma_here[t]) begin
          kept_luma[t] <= luma[t];
        end
        for (int n = 0; n < 4; n++) begin
          if (chroma_here[t][n]) begin
            kept_cb[t][n] <= cb[t][n];
            kept_cr[t][n] <= cr[t][n];
          end
        end
      end
    end
  end

  // texel set after the last cycle of a plan
  always_ff @(posedge clk) begin
    if (arrival_valid && arrival.last) begin
      texel_set.tag <= arrival.tag;
      texel_set.profile <= arrival.profile;
      texel_set.chroma_nearest <= arrival.chroma_nearest;
      texel_set.fill_error <= arrival.fill_error;
      texel_set.weight_x <= arrival.weight_x;
      texel_set.weight_y <= arrival.weight_y;
      for (int t = 0; t < 4; t++) begin
        texel_set.luma[t] <= luma_here[t] ? luma[t] : kept_luma[t];
        texel_set.chroma_weight_x[t] <= arrival.select_x[t % 2].weight;
        texel_set.chroma_weight_y[t] <= arrival.select_y[t / 2].weight;
        for (int n = 0; n < 4; n++) begin
          texel_set.cb[t][n] <= chroma_here[t][n] ? cb[t][n] : kept_cb[t][n];
          texel_set.cr[t][n] <= chroma_here[t][n] ? cr[t][n] : kept_cr[t][n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      texel_valid <= 1'b0;
    end else begin
      texel_valid <= arrival_valid && arrival.last;
    end
  end

endmodule
