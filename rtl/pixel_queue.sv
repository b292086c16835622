module pixel_queue
  import glenboro_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              entry_valid,
  output logic              entry_ready,
  input  queue_entry_t      entry,
  output logic              head_valid,
  output queue_entry_t      head_entry,
  output logic              next_valid,
  output queue_entry_t      next_entry,
  output logic              head_arriving,
  output queue_entry_t      arriving_entry,
  input  logic              head_pop,
  input  logic              cache_clear,
  input  logic              bist_active,
  input  logic [1:0]        bist_enable,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic [63:0]       bist_data,
  input  logic [1:0]        bist_check,
  output logic [1:0]        bist_mismatch
);

  localparam int HEADS = 3;

  logic [HEADS-1:0][QUEUE_ENTRY_BITS-1:0] held;
  logic [HEADS-1:0]                       held_valid;
  logic [1:0]                             held_count;
  logic [1:0]                             kept_count;
  logic [6:0]                             occupancy;
  logic [6:0]                             stored;
  logic [5:0]                             write_pointer;
  logic [5:0]                             read_pointer;
  logic                                   read_pending;
  logic                                   read_arriving;
  logic                                   bist_select;

  logic                                   accept;
  logic                                   bypass;
  logic                                   store;
  logic                                   read;
  logic                                   retry;
  logic                                   append;
  logic [QUEUE_ENTRY_BITS-1:0]            append_data;
  logic [QUEUE_ENTRY_BITS-1:0]            entry_bits;
  logic [QUEUE_ENTRY_BITS-1:0]            macro_data;
  logic [1:0][63:0]                       held_data;

  logic                                   write_enable;
  logic [5:0]                             write_address;
  logic [QUEUE_ENTRY_BITS-1:0]            write_data;
  logic                                   read_enable;
  logic [5:0]                             read_address;

  assign entry_bits = QUEUE_ENTRY_BITS'(entry);

  // occupancy counts every accepted entry until the sequencer pops it
  assign entry_ready = !occupancy[6];
  assign accept = entry_valid && entry_ready;

  // head registers
  assign held_count = 2'(held_valid[0]) + 2'(held_valid[1]) + 2'(held_valid[2]);
  assign kept_count = held_count - 2'(head_pop);
  assign bypass = accept && stored == '0 && !read_pending && !read_arriving && kept_count != 2'(HEADS);
  assign store = accept && !bypass;
  assign append = read_arriving || bypass;
  assign append_data = read_arriving ? macro_data : entry_bits;

  // One read more than the free head registers can take may be in flight, so
  // that with a pop in every cycle the next entry is in held[1] at each pop.
  // A word that arrives while the head registers are full and none is popped
  // is dropped and read again from the same address.
  assign read = stored != '0 && 3'(held_count) + 3'(read_pending) + 3'(read_arriving) - 3'(head_pop) <= 3'(HEADS);
  assign retry = read_arriving && kept_count == 2'(HEADS);

  assign head_valid = held_valid[0];
  assign head_entry = queue_entry_t'(held[0][$bits(queue_entry_t)-1:0]);
  assign next_valid = held_valid[1];
  assign next_entry = queue_entry_t'(held[1][$bits(queue_entry_t)-1:0]);
  // the entry that is head in the next cycle arrives in this one, from the
  // input or from the macros
  assign head_arriving = append && kept_count == '0;
  assign arriving_entry = queue_entry_t'(append_data[$bits(queue_entry_t)-1:0]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADS; i++) begin
      if (bist_select && i == 0) begin
        held[i] <= macro_data;
      end else if (2'(i) == kept_count && append) begin
        held[i] <= append_data;
      end else if (head_pop && i < HEADS - 1) begin
        held[i] <= held[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      held_valid <= '0;
    end else begin
      for (int i = 0; i < HEADS; i++) begin
        held_valid[i] <= 2'(i) < kept_count || (2'(i) == kept_count && append);
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      occupancy <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      occupancy <= occupancy + 7'(accept) - 7'(head_pop);
      stored <= stored + 7'(store) - 7'(read);
      write_pointer <= write_pointer + 6'(store);
      read_pointer <= read_pointer + 6'(read);
      read_pending <= read || retry;
      read_arriving <= read_pending;
    end
  end

  // write and read registers at the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      write_enable <= store;
      read_enable <= read || retry;
      bist_select <= bist_active;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_pointer;
    write_data <= entry_bits;
  end

  // read address, kept for a retry
  always_ff @(posedge clk) begin
    if (read) begin
      read_address <= read_pointer;
    end
  end

  sram_queue u_queue_ram_0 (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable[0]),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .read_data     (macro_data[63:0]),
    .held_data     (held_data[0])
  );

  sram_queue u_queue_ram_1 (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable[1]),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .read_data     (macro_data[127:64]),
    .held_data     (held_data[1])
  );

  // during a bist run the head register is the read register of both macros
  bist_compare u_compare_0 (
    .clk       (clk),
    .reset     (reset),
    .check     (bist_check[0]),
    .read_data (held[0][63:0]),
    .held_data (held_data[0]),
    .mismatch  (bist_mismatch[0])
  );

  bist_compare u_compare_1 (
    .clk       (clk),
    .reset     (reset),
    .check     (bist_check[1]),
    .read_data (held[0][127:64]),
    .held_data (held_data[1]),
    .mismatch  (bist_mismatch[1])
  );

endmodule
