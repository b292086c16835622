module convert_lane (
  input  logic              clk,
  input  logic [9:0]        luma,
  input  logic [9:0]        cb,
  input  logic [9:0]        cr,
  input  logic [9:0]        y_offset,
  input  logic [8:0][13:0]  coefficient,
  input  logic [2:0][10:0]  offset,
  output logic [9:0]        red,
  output logic [9:0]        green,
  output logic [9:0]        blue
);

  // the profile arrives in step with the stage that uses it: y_offset with the
  // texel, coefficient one cycle later and offset two cycles later, so that the
  // lanes share one profile select per stage

  logic signed [10:0]      y_difference;
  logic signed [9:0]       cb_difference;
  logic signed [9:0]       cr_difference;

  logic signed [24:0]      product_y [3];
  logic signed [23:0]      product_cb [3];
  logic signed [23:0]      product_cr [3];

  logic signed [26:0]      sum [3];
  logic [9:0]              channel [3];

  // range expansion
  always_ff @(posedge clk) begin
    y_difference <= $signed({1'b0, luma}) - $signed({1'b0, y_offset});
    cb_difference <= $signed({!cb[9], cb[8:0]});
    cr_difference <= $signed({!cr[9], cr[8:0]});
  end

  // matrix products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      product_y[k] <= $signed(coefficient[3 * k]) * y_difference;
      product_cb[k] <= $signed(coefficient[3 * k + 1]) * cb_difference;
      product_cr[k] <= $signed(coefficient[3 * k + 2]) * cr_difference;
    end
  end

  // offset k * 1024 + 512 rounds and offsets in one sum, since its low ten
  // bits are those of the rounding constant
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sum[k] = 27'(product_y[k]) + 27'(product_cb[k]) + 27'(product_cr[k]) + 27'($signed({offset[k], 10'h200}));
      if (sum[k][26]) begin
        channel[k] = 10'd0;
      end else if (sum[k][25:20] != 6'd0) begin
        channel[k] = 10'd1023;
      end else begin
        channel[k] = sum[k][19:10];
      end
    end
  end

  // clamp
  always_ff @(posedge clk) begin
    red <= channel[0];
    green <= channel[1];
    blue <= channel[2];
  end

endmodule
