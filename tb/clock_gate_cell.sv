// The kit's Verilog model of this cell leaves its delayed inputs undriven
// without timing checks, so the testbench builds outside the sign-off use
// this model of the latch-based gate.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
