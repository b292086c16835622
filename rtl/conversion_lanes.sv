module conversion_lanes
  import glenboro_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  profile_t        profiles [PROFILES],
  input  logic            ycbcr_valid,
  input  logic [15:0]     ycbcr_tag,
  input  logic [1:0]      ycbcr_profile,
  input  logic            ycbcr_fill_error,
  input  logic [7:0]      ycbcr_weight_x,
  input  logic [7:0]      ycbcr_weight_y,
  input  logic [3:0][9:0] ycbcr_luma,
  input  logic [3:0][9:0] ycbcr_cb,
  input  logic [3:0][9:0] ycbcr_cr,
  output logic            rgb_valid,
  output logic [15:0]     rgb_tag,
  output logic            rgb_fill_error,
  output logic [7:0]      rgb_weight_x,
  output logic [7:0]      rgb_weight_y,
  output logic [3:0][9:0] rgb_red,
  output logic [3:0][9:0] rgb_green,
  output logic [3:0][9:0] rgb_blue
);

  localparam int DELAY = LANES == 4 ? 3 : 4;

  typedef struct packed {
    logic [15:0] tag;
    logic        fill_error;
    logic [7:0]  weight_x;
    logic [7:0]  weight_y;
  } pixel_info_t;

  logic [LANES-1:0][9:0] lane_luma;
  logic [LANES-1:0][9:0] lane_cb;
  logic [LANES-1:0][9:0] lane_cr;
  logic [1:0]            lane_profile;
  logic [LANES-1:0][9:0] lane_red;
  logic [LANES-1:0][9:0] lane_green;
  logic [LANES-1:0][9:0] lane_blue;

  profile_t              lane_setting;
  logic [8:0][13:0]      product_coefficient;
  logic [2:0][10:0]      product_offset;
  logic [DELAY-1:0]      valid_delay;
  pixel_info_t           info_delay [DELAY];
  pixel_info_t           info_out;

  // lane inputs
  if (LANES == 4) begin : four_lanes
    assign lane_luma = ycbcr_luma;
    assign lane_cb = ycbcr_cb;
    assign lane_cr = ycbcr_cr;
    assign lane_profile = ycbcr_profile;
    assign rgb_red = lane_red;
    assign rgb_green = lane_green;
    assign rgb_blue = lane_blue;
  end else begin : two_lanes
    logic            second_half;
    logic [1:0]      held_profile;
    logic [1:0][9:0] held_luma;
    logic [1:0][9:0] first_red;
    logic [1:0][9:0] first_green;
    logic [1:0][9:0] first_blue;

    // texels 0 and 1 go in the cycle of the pixel, 2 and 3 in the next one;
    // the chroma filter sends their cb and cr in the same order
    always_ff @(posedge clk) begin
      if (reset) begin
        second_half <= 1'b0;
      end else begin
        second_half <= ycbcr_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (ycbcr_valid) begin
        held_profile <= ycbcr_profile;
        held_luma <= ycbcr_luma[3:2];
      end
    end

    // the sequencer leaves a cycle free after every pixel with two lanes
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(ycbcr_valid && second_half));
      end
    end

    assign lane_luma = second_half ? held_luma : ycbcr_luma[1:0];
    assign lane_cb = ycbcr_cb[1:0];
    assign lane_cr = ycbcr_cr[1:0];
    assign lane_profile = second_half ? held_profile : ycbcr_profile;

    // texels 0 and 1 wait one cycle for 2 and 3
    always_ff @(posedge clk) begin
      if (valid_delay[DELAY-2]) begin
        first_red <= lane_red;
        first_green <= lane_green;
        first_blue <= lane_blue;
      end
    end

    assign rgb_red = {lane_red, first_red};
    assign rgb_green = {lane_green, first_green};
    assign rgb_blue = {lane_blue, first_blue};
  end

  // profile select one stage ahead of the products
  assign lane_setting = profiles[lane_profile];

  always_ff @(posedge clk) begin
    product_coefficient <= lane_setting.coefficient;
    product_offset <= lane_setting.offset;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    convert_lane u_convert_lane (
      .clk         (clk),
      .luma        (lane_luma[lane]),
      .cb          (lane_cb[lane]),
      .cr          (lane_cr[lane]),
      .y_offset    (lane_setting.y_offset),
      .coefficient (product_coefficient),
      .offset      (product_offset),
      .red         (lane_red[lane]),
      .green       (lane_green[lane]),
      .blue        (lane_blue[lane])
    );
  end

  // pixel information alongside the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], ycbcr_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (ycbcr_valid) begin
      info_delay[0] <= {ycbcr_tag, ycbcr_fill_error, ycbcr_weight_x, ycbcr_weight_y};
    end
    for (int stage = 1; stage < DELAY; stage++) begin
      if (valid_delay[stage-1]) begin
        info_delay[stage] <= info_delay[stage-1];
      end
    end
  end

  assign rgb_valid = valid_delay[DELAY-1];
  assign info_out = info_delay[DELAY-1];
  assign rgb_tag = info_out.tag;
  assign rgb_fill_error = info_out.fill_error;
  assign rgb_weight_x = info_out.weight_x;
  assign rgb_weight_y = info_out.weight_y;

endmodule
