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

  // y_offset arrives with the luma; cb and cr, coefficient and offset come
  // one cycle later from registers of their own, so that neither the chroma
  // filter's last add nor a profile select lies ahead of the products

  localparam int ROWS = 34;

  // every product row r is entered as r + 2^13, which is {~r[13], r[12:0]},
  // so the rows need no sign extension; this sum of the biases, 2^13 times
  // (2^11 - 1) + 2 * (2^10 - 1), is taken off in the constant row
  localparam logic [26:0] ROW_BIAS = 27'd4093 << 13;

  function automatic logic [26:0] product_row(input logic [13:0] factor, input logic select, input int shift);
    logic [13:0] gated;
    gated = select ? factor : 14'd0;
    return 27'({!gated[13], gated[12:0]}) << shift;
  endfunction

  logic signed [10:0]      y_difference;
  logic signed [9:0]       cb_difference;
  logic signed [9:0]       cr_difference;

  logic [2:0][26:0]        partial [3];
  logic [9:0]              channel [3];

  // range expansion
  always_ff @(posedge clk) begin
    y_difference <= $signed({1'b0, luma}) - $signed({1'b0, y_offset});
  end

  assign cb_difference = {!cb[9], cb[8:0]};
  assign cr_difference = {!cr[9], cr[8:0]};

  // matrix products and offset as three carry-save rows; the sign bit of a
  // difference weighs -2^j, so its row takes ~c and a carry-in, as -c = ~c + 1
  for (genvar k = 0; k < 3; k++) begin : channels
    logic [26:0] row [ROWS];
    logic [26:0] next [ROWS];
    logic [26:0] sum_bits;
    logic [26:0] carry_bits;
    logic [26:0] sum;
    int          count;
    int          groups;

    always_comb begin
      for (int j = 0; j < 10; j++) begin
        row[j] = product_row(coefficient[3 * k], y_difference[j], j);
      end
      row[10] = product_row(~coefficient[3 * k], y_difference[10], 10);
      for (int j = 0; j < 9; j++) begin
        row[11 + j] = product_row(coefficient[3 * k + 1], cb_difference[j], j);
        row[21 + j] = product_row(coefficient[3 * k + 2], cr_difference[j], j);
      end
      row[20] = product_row(~coefficient[3 * k + 1], cb_difference[9], 9);
      row[30] = product_row(~coefficient[3 * k + 2], cr_difference[9], 9);
      row[31] = 27'({y_difference[10], cb_difference[9]}) << 9;
      row[32] = 27'(cr_difference[9]) << 9;

      // offset k * 1024 + 512 rounds and offsets in one row, since its low
      // ten bits are those of the rounding constant
      row[33] = 27'($signed({offset[k], 10'h200})) - ROW_BIAS;

      // three rows into two until three are left
      count = ROWS;
      for (int level = 0; level < 7; level++) begin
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
    end

    always_ff @(posedge clk) begin
      partial[k] <= {row[2], row[1], row[0]};
    end

    // sum and clamp
    assign sum_bits = partial[k][0] ^ partial[k][1] ^ partial[k][2];
    assign carry_bits = ((partial[k][0] & partial[k][1]) | (partial[k][0] & partial[k][2]) | (partial[k][1] & partial[k][2])) << 1;
    assign sum = sum_bits + carry_bits;

    always_comb begin
      if (sum[26]) begin
        channel[k] = 10'd0;
      end else if (sum[25:20] != 6'd0) begin
        channel[k] = 10'd1023;
      end else begin
        channel[k] = sum[19:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    red <= channel[0];
    green <= channel[1];
    blue <= channel[2];
  end

endmodule
