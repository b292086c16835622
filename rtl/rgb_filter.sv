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

  // 256 - w is taken as ~w + 1, which leaves one flat sum of partial products
  function automatic logic [17:0] blend_x(input logic [9:0] left, input logic [9:0] right, input logic [7:0] weight);
    logic [7:0] complement;
    complement = ~weight;
    return left * complement + left + right * weight;
  endfunction

  logic [2:0][3:0][9:0] texel;
  logic [2:0][14:0]     channel;
  logic                 row_valid;
  logic [15:0]          row_tag;
  logic                 row_fill_error;
  logic [7:0]           row_weight_y;
  logic [7:0]           complement_y;
  logic                 part_valid;
  logic [15:0]          part_tag;
  logic                 part_fill_error;

  assign texel = {rgb_blue, rgb_green, rgb_red};
  assign complement_y = ~row_weight_y;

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
    logic [17:0] top;
    logic [17:0] bottom;
    logic [25:0] upper_part;
    logic [25:0] lower_part;
    logic [25:0] sum;

    // blend along x
    always_ff @(posedge clk) begin
      if (rgb_valid) begin
        top <= blend_x(texel[k][0], texel[k][1], rgb_weight_x);
        bottom <= blend_x(texel[k][2], texel[k][3], rgb_weight_x);
      end
    end

    // blend along y, each row weighted on its own
    always_ff @(posedge clk) begin
      if (row_valid) begin
        upper_part <= top * complement_y + top;
        lower_part <= bottom * row_weight_y + 26'd1024;
      end
    end

    // round
    assign sum = upper_part + lower_part;
    assign channel[k] = sum[25:11];
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      result_tag <= part_tag;
      result_fill_error <= part_fill_error;
      result_red <= channel[0];
      result_green <= channel[1];
      result_blue <= channel[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      part_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      row_valid <= rgb_valid;
      part_valid <= row_valid;
      result_valid <= part_valid;
    end
  end

endmodule
