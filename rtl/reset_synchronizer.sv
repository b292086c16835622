module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic last_stage;

  // both edges pass through the synchronizer, so no flop downstream sees an
  // asynchronous assertion while a neighbouring block samples its outputs
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
  end

  // dft bypass into the last stage: in test mode the pin controls every
  // synchronous reset one cycle later, and no port path runs through it
  always_ff @(posedge clk) begin
    last_stage <= test_mode ? reset_n_in : first_stage;
  end

  assign reset = !last_stage;

endmodule
