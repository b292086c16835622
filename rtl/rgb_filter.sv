module rgb_filter (
  input  logic            clk,
  input  logic            reset,
  input  logic            rgb_valid,
  input  logic [15:0]     rgb_tag,
  input  logic            rgb_fill_error,
  input  logic [7:0]      rgb_weight_x,
  input  logic [7:0]      rgb_weight_y,
  input  logic [3:0][9:0] rgb_red,
  input  logic [3:0][9:0] rgb_green,
  input  logic [3:0][9:0] rgb_blue,
  output logic            result_valid,
  output logic [15:0]     result_tag,
  output logic            result_fill_error,
  output logic [14:0]     result_red,
  output logic [14:0]     result_green,
  output logic [14:0]     result_blue
);

  // a * (256 - w) + b * w is a * ~w + a + b * w, and bit j of w selects
  // between b and a for partial product j, so each blend is one row for
  // each weight bit, the extra a and a constant; rows are reduced three into
  // two until two are left
  function automatic logic [1:0][25:0] blend(input logic [17:0] first, input logic [17:0] second, input logic [7:0] weight, input logic [25:0] constant);
    logic [25:0] row [10];
    logic [25:0] next [10];
    int          count;
    int          groups;
    for (int j = 0; j < 8; j++) begin
      row[j] = 26'(weight[j] ? second : first) << j;
    end
    row[8] = 26'(first);
    row[9] = constant;
    count = 10;
    for (int level = 0; level < 5; level++) begin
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
    return {row[1], row[0]};
  endfunction

  logic [2:0][3:0][9:0] texel;
  logic [2:0][14:0]     channel;
  logic                 row_valid;
  logic [15:0]          row_tag;
  logic                 row_fill_error;
  logic [7:0]           row_weight_y;
  logic                 part_valid;
  logic [15:0]          part_tag;
  logic                 part_fill_error;

  assign texel = {rgb_blue, rgb_green, rgb_red};

  // side information
  always_ff @(posedge clk) begin
    if (rgb_valid) begin
      row_tag <= rgb_tag;
      row_fill_error <= rgb_fill_error;
      row_weight_y <= rgb_weight_y;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      part_tag <= row_tag;
      part_fill_error <= row_fill_error;
    end
  end

  genvar k;

  for (k = 0; k < 3; k++) begin : channels
    logic [1:0][25:0] top_rows;
    logic [1:0][25:0] bottom_rows;
    logic [1:0][25:0] rows;
    logic [17:0]      top;
    logic [17:0]      bottom;
    logic [1:0][25:0] part;
    logic [25:0]      sum;

    // blend along x
    assign top_rows = blend(18'(texel[k][0]), 18'(texel[k][1]), rgb_weight_x, 26'd0);
    assign bottom_rows = blend(18'(texel[k][2]), 18'(texel[k][3]), rgb_weight_x, 26'd0);

    always_ff @(posedge clk) begin
      if (rgb_valid) begin
        top <= 18'(top_rows[0] + top_rows[1]);
        bottom <= 18'(bottom_rows[0] + bottom_rows[1]);
      end
    end

    // blend along y, kept in carry-save form across the register
    assign rows = blend(top, bottom, row_weight_y, 26'd1024);

    always_ff @(posedge clk) begin
      if (row_valid) begin
        part <= rows;
      end
    end

    // round
    assign sum = part[0] + part[1];
    assign channel[k] = sum[25:11];
  end

  // the rounding add ends in the result port's output register and buffer
  assign result_valid = part_valid;
  assign result_tag = part_tag;
  assign result_fill_error = part_fill_error;
  assign result_red = channel[0];
  assign result_green = channel[1];
  assign result_blue = channel[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      row_valid <= rgb_valid;
      part_valid <= row_valid;
    end
  end

endmodule
