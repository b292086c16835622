module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;

  // both edges pass through the synchronizer, so no flop downstream sees an
  // asynchronous assertion while a neighbouring block samples its outputs
  synchronizer u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_sync)
  );

  // dft bypass: in test mode the pin controls every synchronous reset
  assign reset = test_mode ? !reset_n_in : !reset_n_sync;

endmodule
