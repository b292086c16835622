module fill_engine
  import glenboro_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          rst_n_pin,
  input  descriptor_t                   descriptors [DESCRIPTORS],
  input  logic                          fill_request_valid,
  input  fill_request_t                 fill_request,
  output logic                          fill_request_room,
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [39:0]                   axi_araddr,
  output logic [3:0]                    axi_arid,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [127:0]                  axi_rdata,
  input  logic [3:0]                    axi_rid,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,
  input  logic [3:0]                    luma_read_enable,
  input  logic [3:0]                    chroma_read_enable,
  output logic                          luma_write_enable,
  output logic                          chroma_write_enable,
  output logic                          write_row,
  output logic [7:0]                    write_address,
  output logic [127:0]                  write_data,
  output logic                          fill_full,
  output logic                          fill_done_valid,
  output logic                          fill_done_chroma,
  output logic [5:0]                    fill_done_slot,
  output logic                          fill_done_error,
  output logic                          fills_idle
);

  localparam int REQUESTS = 4;
  localparam int BEATS = 4;

  typedef struct packed {
    logic        chroma;
    logic        row;
    logic [7:0]  address;
    logic        last;
    logic        error;
    logic [5:0]  slot;
    logic [127:0] data;
  } beat_t;

  // request queue
  fill_request_t [REQUESTS-1:0] request;
  logic [1:0]                   request_write;
  logic [1:0]                   request_read;
  logic [2:0]                   request_count;
  logic                         request_pop;
  fill_request_t                head;
  descriptor_t                  texture;

  // address pipeline, one request at a time
  logic                         lookup_valid;
  logic                         lookup_chroma;
  logic [5:0]                   lookup_slot;
  logic [8:0]                   lookup_tile_x;
  logic [8:0]                   lookup_tile_y;
  logic [8:0]                   lookup_pitch;
  logic [32:0]                  lookup_base;
  logic                         product_valid;
  logic                         product_chroma;
  logic [5:0]                   product_slot;
  logic [13:0]                  product_low;
  logic [12:0]                  product_high;
  logic [9:0]                   product_offset;
  logic [32:0]                  product_base;
  logic                         index_valid;
  logic                         index_chroma;
  logic [5:0]                   index_slot;
  logic [18:0]                  index;
  logic [32:0]                  index_base;
  logic [13:0]                  index_base_carried;
  logic [19:0]                  address_low;
  logic [32:0]                  address_sum;
  logic                         sum_valid;
  logic                         sum_chroma;
  logic [5:0]                   sum_slot;
  logic [39:0]                  sum_address;
  logic                         address_load;
  logic                         address_valid;
  logic                         address_chroma;
  logic [39:0]                  address;
  logic [3:0]                   address_id;

  // burst table
  logic [FILL_IDS-1:0]          busy;
  logic [FILL_IDS-1:0]          burst_chroma;
  logic [FILL_IDS-1:0][5:0]     burst_slot;
  logic [FILL_IDS-1:0][3:0]     burst_beat;
  logic [FILL_IDS-1:0]          burst_error;
  logic                         free_found;
  logic [3:0]                   free_id;

  // fill buffer: the input register and four entries behind it; the entry
  // beyond the four beats that the buffer holds lets the input register move
  // on every cycle, so no buffer write waits for the bank grant
  logic                         room;
  logic                         arrived;
  logic [3:0]                   arrived_id;
  logic [127:0]                 arrived_data;
  logic                         arrived_error;
  beat_t                        arrived_beat;
  beat_t [BEATS-1:0]            buffer;
  logic [1:0]                   buffer_write;
  logic [1:0]                   buffer_read;
  logic [2:0]                   buffer_count;
  logic [2:0]                   held;
  logic [2:0]                   held_next;
  beat_t                        oldest;
  logic                         banks_busy;
  logic                         granted;

  // request queue
  assign fill_request_room = 3'(request_count) + 3'(fill_request_valid) < 3'(REQUESTS);
  assign head = request[request_read];
  assign request_pop = request_count != '0 && !lookup_valid && !product_valid && !index_valid && !sum_valid && !address_valid;

  always_ff @(posedge clk) begin
    if (fill_request_valid) begin
      request[request_write] <= fill_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
    end else begin
      request_write <= request_write + 2'(fill_request_valid);
      request_read <= request_read + 2'(request_pop);
      request_count <= request_count + 3'(fill_request_valid) - 3'(request_pop);
    end
  end

  // tile index = tile_y * (pitch_m1 + 1) + tile_x, split over two stages
  assign texture = descriptors[head.descriptor];

  always_ff @(posedge clk) begin
    if (request_pop) begin
      lookup_chroma <= head.chroma;
      lookup_slot <= head.slot;
      lookup_tile_x <= head.tile_x;
      lookup_tile_y <= head.tile_y;
      lookup_pitch <= head.chroma ? {1'b0, texture.width_m1[11:4]} : texture.width_m1[11:3];
      lookup_base <= head.chroma ? {1'b0, texture.chroma_base} : texture.luma_base;
    end
  end

  // with one request in flight the later stages may load every cycle
  always_ff @(posedge clk) begin
    product_chroma <= lookup_chroma;
    product_slot <= lookup_slot;
    product_low <= lookup_tile_y[4:0] * lookup_pitch;
    product_high <= lookup_tile_y[8:5] * lookup_pitch;
    product_offset <= 10'(lookup_tile_y) + 10'(lookup_tile_x);
    product_base <= lookup_base;
  end

  always_ff @(posedge clk) begin
    index_chroma <= product_chroma;
    index_slot <= product_slot;
    index <= 19'(product_low) + {1'b0, product_high, 5'd0} + 19'(product_offset);
    index_base <= product_base;
    index_base_carried <= product_base[32:19] + 14'd1;
  end

  // carry select above the index width, in a stage of its own
  assign address_low = {1'b0, index_base[18:0]} + {1'b0, index};
  assign address_sum = {address_low[19] ? index_base_carried : index_base[32:19], address_low[18:0]};

  always_ff @(posedge clk) begin
    if (index_valid) begin
      sum_chroma <= index_chroma;
      sum_slot <= index_slot;
      sum_address <= index_chroma ? {address_sum[31:0], 8'd0} : {address_sum, 7'd0};
    end
  end

  logic arvalid_register;

  // address register on a free id
  always_comb begin
    free_found = 1'b0;
    free_id = '0;
    for (int i = FILL_IDS - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_found = 1'b1;
        free_id = 4'(i);
      end
    end
  end

  assign address_load = sum_valid && free_found;

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_chroma <= sum_chroma;
      address_id <= free_id;
      address <= sum_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      index_valid <= 1'b0;
      sum_valid <= 1'b0;
      address_valid <= 1'b0;
    end else begin
      lookup_valid <= request_pop;
      product_valid <= lookup_valid;
      index_valid <= product_valid;
      sum_valid <= (sum_valid && !free_found) || index_valid;
      address_valid <= address_load || (address_valid && !axi_arready);
    end
  end

  // AXI4 requires ARVALID low throughout ARESETn, so the port's copy of the
  // valid clears as soon as the pin falls; it is released while the
  // synchronous reset still holds its input low, so release is never metastable
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      arvalid_register <= 1'b0;
    end else if (reset) begin
      arvalid_register <= 1'b0;
    end else begin
      arvalid_register <= address_load || (address_valid && !axi_arready);
    end
  end

  assign axi_arvalid = arvalid_register;
  assign axi_araddr = address;
  assign axi_arid = address_id;
  assign axi_arlen = address_chroma ? 8'd15 : 8'd7;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;

  // read data: input register, burst table, then the buffer
  assign axi_rready = room && !reset;

  always_ff @(posedge clk) begin
    arrived_id <= axi_rid;
    arrived_data <= axi_rdata;
    arrived_error <= axi_rresp[1];
  end

  // a luma beat is one tile row, a chroma beat half of one
  always_comb begin
    arrived_beat.chroma = burst_chroma[arrived_id];
    arrived_beat.slot = burst_slot[arrived_id];
    arrived_beat.error = burst_error[arrived_id] || arrived_error;
    arrived_beat.data = arrived_data;
    if (burst_chroma[arrived_id]) begin
      arrived_beat.row = burst_beat[arrived_id][1];
      arrived_beat.address = {1'b0, burst_slot[arrived_id][3:0], burst_beat[arrived_id][3:2], burst_beat[arrived_id][0]};
      arrived_beat.last = burst_beat[arrived_id] == 4'd15;
    end else begin
      arrived_beat.row = burst_beat[arrived_id][0];
      arrived_beat.address = {burst_slot[arrived_id], burst_beat[arrived_id][2:1]};
      arrived_beat.last = burst_beat[arrived_id] == 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      if (address_load) begin
        busy[free_id] <= 1'b1;
      end
      for (int i = 0; i < FILL_IDS; i++) begin
        if (arrived && arrived_id == 4'(i) && burst_beat[i] == (burst_chroma[i] ? 4'd15 : 4'd7)) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      burst_chroma[free_id] <= sum_chroma;
      burst_slot[free_id] <= sum_slot;
      burst_beat[free_id] <= '0;
      burst_error[free_id] <= 1'b0;
    end
    if (arrived) begin
      burst_beat[arrived_id] <= burst_beat[arrived_id] + 4'd1;
      burst_error[arrived_id] <= arrived_beat.error;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      buffer[buffer_write] <= arrived_beat;
    end
  end

  // a beat is written when the sequencer leaves both of its banks idle
  assign oldest = buffer[buffer_read];
  assign banks_busy = oldest.chroma ? chroma_read_enable[{1'b0, oldest.row}] || chroma_read_enable[{1'b1, oldest.row}] : luma_read_enable[{1'b0, oldest.row}] || luma_read_enable[{1'b1, oldest.row}];
  assign granted = buffer_count != '0 && !banks_busy;

  assign luma_write_enable = granted && !oldest.chroma;
  assign chroma_write_enable = granted && oldest.chroma;
  assign write_row = oldest.row;
  assign write_address = oldest.address;
  assign write_data = oldest.data;

  assign held = buffer_count + 3'(arrived);
  assign held_next = held + 3'(axi_rvalid && axi_rready) - 3'(granted);
  assign fill_full = held == 3'(BEATS);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      room <= 1'b0;
    end else begin
      arrived <= axi_rvalid && axi_rready;
      buffer_write <= buffer_write + 2'(arrived);
      buffer_read <= buffer_read + 2'(granted);
      buffer_count <= buffer_count + 3'(arrived) - 3'(granted);
      room <= held_next < 3'(BEATS);
    end
  end

  // ready and error bits follow the last beat's write
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= granted && oldest.last;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_chroma <= oldest.chroma;
    fill_done_slot <= oldest.slot;
    fill_done_error <= oldest.error;
  end

  assign fills_idle = !fill_request_valid && request_count == '0 && !lookup_valid && !product_valid && !index_valid && !sum_valid && !address_valid && busy == '0 && held == '0 && !fill_done_valid;

endmodule
