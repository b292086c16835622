module sram_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_data,
  output logic [63:0] read_data,
  output logic [63:0] held_data
);

  logic        bist_select;
  logic        held_write_enable;
  logic        held_read_enable;
  logic [5:0]  held_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [5:0]  macro_read_address;

  // bist side registers at the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select <= 1'b0;
      held_write_enable <= 1'b0;
      held_read_enable <= 1'b0;
    end else begin
      bist_select <= bist_active;
      held_write_enable <= bist_enable && bist_write;
      held_read_enable <= bist_enable && !bist_write;
    end
  end

  // bist_enable stays low for addresses beyond the depth
  always_ff @(posedge clk) begin
    held_address <= bist_address[5:0];
    held_data <= bist_data;
  end

  // bist mux, the last gate before each macro pin
  assign macro_write_enable = bist_select ? held_write_enable : write_enable;
  assign macro_write_address = bist_select ? held_address : write_address;
  assign macro_write_data = bist_select ? held_data : write_data;
  assign macro_read_enable = bist_select ? held_read_enable : read_enable;
  assign macro_read_address = bist_select ? held_address : read_address;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
