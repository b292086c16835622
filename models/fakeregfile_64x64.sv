`ifndef SYNTHESIS
`include "models/macro_fault.sv"
`endif

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Planted faults exist in simulation only. A frontend that defines
  // SYNTHESIS (Yosys's slang) reads the plain memory below.
`ifdef SYNTHESIS
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end
`else
  int number;

  initial begin
    number = macro_fault::number($sformatf("%m"));
  end

  always_ff @(posedge wclk) begin
    if (!macro_fault::faulty(number)) begin
      if (wen_in) begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      end
    end else begin : write_with_faults
      int word;
      int slot;
      int read_word;
      logic [63:0] data;
      word = macro_fault::reached(number, int'(waddr_in));
      data = (wdata_in & wmask_in) | (memory[word] & ~wmask_in);
      read_word = macro_fault::reached(number, int'(raddr_in));

      // A read-destructive cell is inverted here after its read, so that one
      // process writes the memory. The queue drives rclk and wclk from one clock.
      if (ren_in && !(wen_in && read_word == word)) begin
        memory[read_word] <= macro_fault::after_read(number, read_word, memory[read_word]);
      end
      if (wen_in) begin
        memory[word] <= macro_fault::written(number, word, memory[word], data);
        slot = macro_fault::coupling(number, word, memory[word], data);
        if (slot >= 0) begin
          memory[macro_fault::word[slot]][macro_fault::bit_index[slot]] <= macro_fault::value[slot];
        end
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (!macro_fault::faulty(number)) begin
      if (ren_in) begin
        rdata_out <= memory[raddr_in];
      end
    end else begin : read_with_faults
      int word;
      word = macro_fault::reached(number, int'(raddr_in));
      if (ren_in) begin
        rdata_out <= macro_fault::read(number, word, memory[word]);
      end
    end
  end
`endif

endmodule
