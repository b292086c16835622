module chroma_banks (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       read_enable,
  input  logic [3:0][6:0]  read_address,
  input  logic             write_enable,
  input  logic             write_row,
  input  logic [6:0]       write_address,
  input  logic [127:0]     write_data,
  output logic [3:0][63:0] read_data,
  input  logic             bist_active,
  input  logic [3:0]       bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [63:0]      bist_data,
  input  logic [3:0]       bist_check,
  output logic [3:0]       bist_mismatch
);

  logic [3:0]       bank_write;
  logic [3:0]       enable;
  logic [3:0]       write;
  logic [3:0][6:0]  address;
  logic [3:0][63:0] write_word;
  logic [3:0][63:0] macro_data;
  logic [3:0][63:0] held_data;

  // bank b is 2 * column parity + row parity, and a fill beat writes both
  // columns of one row parity
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_enable && write_row == 1'(b % 2);
    end
  end

  // address and write registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '0;
      write <= '0;
    end else begin
      enable <= read_enable | bank_write;
      write <= bank_write & ~read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      address[b] <= read_enable[b] ? read_address[b] : write_address;
      write_word[b] <= write_data[64 * (b / 2) +: 64];
    end
  end

  // macros
  sram_chroma u_chroma_bank_0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable[0]),
    .write        (write[0]),
    .address      (address[0]),
    .write_data   (write_word[0]),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable[0]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (macro_data[0]),
    .held_data    (held_data[0])
  );

  sram_chroma u_chroma_bank_1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable[1]),
    .write        (write[1]),
    .address      (address[1]),
    .write_data   (write_word[1]),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable[1]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (macro_data[1]),
    .held_data    (held_data[1])
  );

  sram_chroma u_chroma_bank_2 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable[2]),
    .write        (write[2]),
    .address      (address[2]),
    .write_data   (write_word[2]),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable[2]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (macro_data[2]),
    .held_data    (held_data[2])
  );

  sram_chroma u_chroma_bank_3 (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable[3]),
    .write        (write[3]),
    .address      (address[3]),
    .write_data   (write_word[3]),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable[3]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data    (macro_data[3]),
    .held_data    (held_data[3])
  );

  // read registers
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // bist compare at each read register
  bist_compare u_compare_0 (
    .clk       (clk),
    .reset     (reset),
    .check     (bist_check[0]),
    .read_data (read_data[0]),
    .held_data (held_data[0]),
    .mismatch  (bist_mismatch[0])
  );

  bist_compare u_compare_1 (
    .clk       (clk),
    .reset     (reset),
    .check     (bist_check[1]),
    .read_data (read_data[1]),
    .held_data (held_data[1]),
    .mismatch  (bist_mismatch[1])
  );

  bist_compare u_compare_2 (
    .clk       (clk),
    .reset     (reset),
    .check     (bist_check[2]),
    .read_data (read_data[2]),
    .held_data (held_data[2]),
    .mismatch  (bist_mismatch[2])
  );

  bist_compare u_compare_3 (
    .clk       (clk),
    .reset     (reset),
    .check     (bist_check[3]),
    .read_data (read_data[3]),
    .held_data (held_data[3]),
    .mismatch  (bist_mismatch[3])
  );

endmodule
