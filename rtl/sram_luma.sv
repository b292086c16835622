module sram_luma (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_data,
  output logic [63:0] read_data,
  output logic [63:0] held_data
);

  logic        bist_select;
  logic        held_enable;
  logic        held_write;
  logic [7:0]  held_address;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;

  // bist side registers at the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select <= 1'b0;
      held_enable <= 1'b0;
    end else begin
      bist_select <= bist_active;
      held_enable <= bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    held_write <= bist_write;
    held_address <= bist_address;
    held_data <= bist_data;
  end

  // bist mux, the last gate before each macro pin
  assign macro_enable = bist_select ? held_enable : enable;
  assign macro_write = bist_select ? held_write : write;
  assign macro_address = bist_select ? held_address : address;
  assign macro_data = bist_select ? held_data : write_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
