module chroma_filter
  import glenboro_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            texel_valid,
  input  texel_set_t      texel_set,
  output logic            ycbcr_valid,
  output logic [15:0]     ycbcr_tag,
  output logic [1:0]      ycbcr_profile,
  output logic            ycbcr_fill_error,
  output logic [7:0]      ycbcr_weight_x,
  output logic [7:0]      ycbcr_weight_y,
  output logic [3:0][9:0] ycbcr_luma,
  output logic [3:0][9:0] ycbcr_cb,
  output logic [3:0][9:0] ycbcr_cr
);

  // nearest is bilinear with each weight moved to 0 or 4, which gives the
  // selected neighbour exactly: (16 * value + 8) >> 4
  function automatic logic [2:0] filter_weight(input logic [1:0] weight, input logic nearest);
    if (nearest) begin
      return {weight[1], 2'd0};
    end
    return {1'b0, weight};
  endfunction

  function automatic logic [11:0] blend(input logic [9:0] lower, input logic [9:0] upper, input logic [2:0] weight);
    return lower * (3'd4 - weight) + upper * weight;
  endfunction

  logic [3:0][2:0]  weight_x;
  logic [3:0][2:0]  weight_y;

  logic             row_valid;
  logic [15:0]      row_tag;
  logic [1:0]       row_profile;
  logic             row_fill_error;
  logic [7:0]       row_weight_x;
  logic [7:0]       row_weight_y;
  logic [3:0][9:0]  row_luma;
  logic [3:0][2:0]  row_weight;
  logic [3:0][11:0] cb_top;
  logic [3:0][11:0] cb_bottom;
  logic [3:0][11:0] cr_top;
  logic [3:0][11:0] cr_bottom;

  // neighbours of texel t: a, b, c, d = cb[t][0] to cb[t][3]
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      weight_x[t] = filter_weight(texel_set.chroma_weight_x[t], texel_set.chroma_nearest);
      weight_y[t] = filter_weight(texel_set.chroma_weight_y[t], texel_set.chroma_nearest);
    end
  end

  // blend along x
  always_ff @(posedge clk) begin
    if (texel_valid) begin
      row_tag <= texel_set.tag;
      row_profile <= texel_set.profile;
      row_fill_error <= texel_set.fill_error;
      row_weight_x <= texel_set.weight_x;
      row_weight_y <= texel_set.weight_y;
      row_luma <= texel_set.luma;
      row_weight <= weight_y;
      for (int t = 0; t < 4; t++) begin
        cb_top[t] <= blend(texel_set.cb[t][0], texel_set.cb[t][1], weight_x[t]);
        cb_bottom[t] <= blend(texel_set.cb[t][2], texel_set.cb[t][3], weight_x[t]);
        cr_top[t] <= blend(texel_set.cr[t][0], texel_set.cr[t][1], weight_x[t]);
        cr_bottom[t] <= blend(texel_set.cr[t][2], texel_set.cr[t][3], weight_x[t]);
      end
    end
  end

  // blend along y and round
  always_ff @(posedge clk) begin
    if (row_valid) begin
      ycbcr_tag <= row_tag;
      ycbcr_profile <= row_profile;
      ycbcr_fill_error <= row_fill_error;
      ycbcr_weight_x <= row_weight_x;
      ycbcr_weight_y <= row_weight_y;
      ycbcr_luma <= row_luma;
      for (int t = 0; t < 4; t++) begin
        ycbcr_cb[t] <= 10'((14'(cb_top[t]) * (3'd4 - row_weight[t]) + 14'(cb_bottom[t]) * row_weight[t] + 14'd8) >> 4);
        ycbcr_cr[t] <= 10'((14'(cr_top[t]) * (3'd4 - row_weight[t]) + 14'(cr_bottom[t]) * row_weight[t] + 14'd8) >> 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      ycbcr_valid <= 1'b0;
    end else begin
      row_valid <= texel_valid;
      ycbcr_valid <= row_valid;
    end
  end

endmodule
