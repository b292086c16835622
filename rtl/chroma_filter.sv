module chroma_filter
  import glenboro_pkg::*;
#(
  parameter int LANES = 4
) (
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

  // lower * (4 - w) + upper * w + constant as partial products, reduced
  // three rows into two down to two rows ahead of one carry-propagate add
  function automatic logic [13:0] blend(input logic [11:0] lower, input logic [11:0] upper, input logic [2:0] weight, input logic [2:0] complement, input logic [13:0] constant);
    logic [13:0] row [7];
    logic [13:0] next [7];
    int          count;
    int          groups;
    for (int j = 0; j < 3; j++) begin
      row[j] = complement[j] ? 14'(lower) << j : 14'd0;
      row[3 + j] = weight[j] ? 14'(upper) << j : 14'd0;
    end
    row[6] = constant;
    count = 7;
    for (int level = 0; level < 4; level++) begin
      groups = count / 3;
      next = row;
      for (int g = 0; g < groups; g++) begin
        next[2 * g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
        next[2 * g + 1] = ((row[3 * g] & row[3 * g + 1]) | (row[3 * g] & row[3 * g + 2]) | (row[3 * g + 1] & row[3 * g + 2])) << 1;
      end
      for (int i = 3 * groups; i < count; i++) begin
        next[i - groups] = row[i];
      end
      count = count - groups;
      row = next;
    end
    return row[0] + row[1];
  endfunction

  logic             row_valid;
  logic [15:0]      row_tag;
  logic [1:0]       row_profile;
  logic             row_fill_error;
  logic [7:0]       row_weight_x;
  logic [7:0]       row_weight_y;
  logic [3:0][9:0]  row_luma;
  logic [3:0][13:0] cb_sum;
  logic [3:0][13:0] cr_sum;
  logic [3:0][9:0]  cb_value;
  logic [3:0][9:0]  cr_value;

  // side information
  always_ff @(posedge clk) begin
    if (texel_valid) begin
      row_tag <= texel_set.tag;
      row_profile <= texel_set.profile;
      row_fill_error <= texel_set.fill_error;
      row_weight_x <= texel_set.weight_x;
      row_weight_y <= texel_set.weight_y;
      row_luma <= texel_set.luma;
    end
  end

  // the lanes take the luma and the side information in the row stage and
  // cb and cr one cycle later, straight from the last registers here
  assign ycbcr_valid = row_valid;
  assign ycbcr_tag = row_tag;
  assign ycbcr_profile = row_profile;
  assign ycbcr_fill_error = row_fill_error;
  assign ycbcr_weight_x = row_weight_x;
  assign ycbcr_weight_y = row_weight_y;
  assign ycbcr_luma = row_luma;

  // neighbours of texel t: a, b, c, d = cb[t][0] to cb[t][3]
  genvar t;

  for (t = 0; t < 4; t++) begin : texels
    logic [2:0]  weight_x;
    logic [2:0]  weight_y;
    logic [2:0]  complement_x;
    logic [2:0]  row_weight;
    logic [2:0]  row_complement;
    logic [11:0] cb_top;
    logic [11:0] cb_bottom;
    logic [11:0] cr_top;
    logic [11:0] cr_bottom;

    assign weight_x = filter_weight(texel_set.chroma_weight_x[t], texel_set.chroma_nearest);
    assign weight_y = filter_weight(texel_set.chroma_weight_y[t], texel_set.chroma_nearest);
    assign complement_x = 3'd4 - weight_x;

    // blend along x
    always_ff @(posedge clk) begin
      if (texel_valid) begin
        row_weight <= weight_y;
        row_complement <= 3'd4 - weight_y;
        cb_top <= 12'(blend(12'(texel_set.cb[t][0]), 12'(texel_set.cb[t][1]), weight_x, complement_x, 14'd0));
        cb_bottom <= 12'(blend(12'(texel_set.cb[t][2]), 12'(texel_set.cb[t][3]), weight_x, complement_x, 14'd0));
        cr_top <= 12'(blend(12'(texel_set.cr[t][0]), 12'(texel_set.cr[t][1]), weight_x, complement_x, 14'd0));
        cr_bottom <= 12'(blend(12'(texel_set.cr[t][2]), 12'(texel_set.cr[t][3]), weight_x, complement_x, 14'd0));
      end
    end

    // blend along y and round
    assign cb_sum[t] = blend(cb_top, cb_bottom, row_weight, row_complement, 14'd8);
    assign cr_sum[t] = blend(cr_top, cr_bottom, row_weight, row_complement, 14'd8);
  end

  // with two lanes texels 0 and 1 leave in the first cycle and 2 and 3 in
  // the next one, both on outputs 0 and 1
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (row_valid) begin
        cb_value[i] <= cb_sum[i][13:4];
        cr_value[i] <= cr_sum[i][13:4];
      end else if (LANES == 2 && i < 2) begin
        cb_value[i] <= cb_value[(i + 2) % 4];
        cr_value[i] <= cr_value[(i + 2) % 4];
      end
    end
  end

  assign ycbcr_cb = cb_value;
  assign ycbcr_cr = cr_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= texel_valid;
    end
  end

endmodule
