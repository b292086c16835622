module bist_compare (
  input  logic        clk,
  input  logic        reset,
  input  logic        check,
  input  logic [63:0] read_data,
  input  logic [63:0] held_data,
  output logic        mismatch
);

  // A good read is the complement of the held word, which is the data of
  // the write after the read or of the reload before the last element.
  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= check && !(&(read_data ^ held_data));
    end
  end

endmodule
