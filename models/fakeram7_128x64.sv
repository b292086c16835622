`ifndef SYNTHESIS
`include "models/macro_fault.sv"
`endif

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Planted faults exist in simulation only. A frontend that defines
  // SYNTHESIS (Yosys's slang) reads the plain memory below.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end
`else
  int number;

  initial begin
    number = macro_fault::number($sformatf("%m"));
  end

  always_ff @(posedge clk) begin
    if (!macro_fault::faulty(number)) begin
      if (ce_in && we_in) begin
        memory[addr_in] <= wd_in;
      end
      if (ce_in && !we_in) begin
        rd_out <= memory[addr_in];
      end
    end else begin : with_faults
      int word;
      int slot;
      word = macro_fault::reached(number, int'(addr_in));
      if (ce_in && we_in) begin
        memory[word] <= macro_fault::written(number, word, memory[word], wd_in);
        slot = macro_fault::coupling(number, word, memory[word], wd_in);
        if (slot >= 0) begin
          memory[macro_fault::word[slot]][macro_fault::bit_index[slot]] <= macro_fault::value[slot];
        end
      end
      if (ce_in && !we_in) begin
        rd_out <= macro_fault::read(number, word, memory[word]);
        memory[word] <= macro_fault::after_read(number, word, memory[word]);
      end
    end
  end
`endif

endmodule
