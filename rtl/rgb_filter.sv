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

  function automatic logic [14:0] blend_y(input logic [17:0] top, input logic [17:0] bottom, input logic [7:0] weight);
    logic [7:0]  complement;
    logic [25:0] sum;
    complement = ~weight;
    sum = top * complement + top + bottom * weight + 26'd1024;
    return sum[25:11];
  endfunction

  logic [2:0][3:0][9:0] texel;
  logic [2:0][17:0]     top;
  logic [2:0][17:0]     bottom;
  logic [2:0][14:0]     channel;
  logic                 row_valid;
  logic [15:0]          row_tag;
  logic                 row_fill_error;
  logic [7:0]           row_weight_y;

  assign texel = {rgb_blue, rgb_green, rgb_red};

  // blend along x
  always_ff @(posedge clk) begin
    if (rgb_valid) begin
      row_tag <= rgb_tag;
      row_fill_error <= rgb_fill_error;
      row_weight_y <= rgb_weight_y;
      for (int k = 0; k < 3; k++) begin
        top[k] <= blend_x(texel[k][0], texel[k][1], rgb_weight_x);
        bottom[k] <= blend_x(texel[k][2], texel[k][3], rgb_weight_x);
      end
    end
  end

  // blend along y and round
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      channel[k] = blend_y(top[k], bottom[k], row_weight_y);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      result_tag <= row_tag;
      result_fill_error <= row_fill_error;
      result_red <= channel[0];
      result_green <= channel[1];
      result_blue <= channel[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      row_valid <= rgb_valid;
      result_valid <= row_valid;
    end
  end

endmodule
