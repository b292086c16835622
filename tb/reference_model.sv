package reference_model;

  localparam logic [31:0] ID_VALUE = 32'h4754_5801;
  localparam int REGISTER_WORDS = 1024;
  localparam int DESCRIPTORS = 16;
  localparam int PROFILES = 4;
  localparam int MAX_TILES = 13;
  localparam int MAX_ERROR_RANGES = 4;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  typedef logic [31:0] register_file_t [REGISTER_WORDS];

  typedef struct {
    logic [39:0] luma_base;
    logic [39:0] chroma_base;
    int width;
    int height;
    bit format_422;
    bit siting_x_mid;
    bit siting_y_mid;
    bit wrap_u;
    bit wrap_v;
    bit chroma_nearest;
    int profile;
  } descriptor_t;

  typedef struct {
    int y_offset;
    int coefficient [9];
    int offset [3];
  } profile_t;

  // a tile is {plane, start address}, plane 1 for chroma
  typedef logic [40:0] tile_key_t;

  typedef struct {
    int x [2];
    int y [2];
    int fx;
    int fy;
    int chroma_lower_x [2];
    int chroma_upper_x [2];
    int weight_x [2];
    int chroma_lower_y [2];
    int chroma_upper_y [2];
    int weight_y [2];
    int chroma_column_count;
    int chroma_row_count;
    int chroma_columns [3];
    int chroma_rows [3];
  } footprint_t;

  typedef struct {
    logic [63:0] data;
    bit fill_error;
    footprint_t footprint;
    int tile_count;
    tile_key_t tiles [MAX_TILES];
  } expectation_t;

  typedef struct {
    logic [39:0] low;
    logic [39:0] high;
    logic [1:0] response;
    int unsigned modulus;
  } error_range_t;

  // memory contents and error map, shared by the L1 model and the checker
  logic [63:0] memory_salt;
  int error_range_count;
  error_range_t error_ranges [MAX_ERROR_RANGES];

  function automatic logic [63:0] mix(logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] h;
    h = value * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    return h;
  endfunction

  function automatic logic [15:0] memory_halfword(logic [39:0] address);
    logic [63:0] h;
    h = mix({25'd0, address[39:1]} ^ memory_salt);
    return h[15:0];
  endfunction

  function automatic logic [127:0] memory_beat(logic [39:0] address);
    /* verilator no_inline_task */
    logic [127:0] beat;
    for (int j = 0; j < 8; j++) begin
      beat[16*j +: 16] = memory_halfword({address[39:4], 4'd0} + 40'(2 * j));
    end
    return beat;
  endfunction

  function automatic logic [1:0] beat_response(logic [39:0] address);
    logic [63:0] h;
    for (int i = 0; i < error_range_count; i++) begin
      if (address >= error_ranges[i].low && address < error_ranges[i].high) begin
        h = mix({24'd0, address} ^ 64'h5A5A_0F0F_3C3C_9696);
        if (error_ranges[i].modulus <= 1 || (h[31:0] % error_ranges[i].modulus) == 0) begin
          return error_ranges[i].response;
        end
      end
    end
    return RESPONSE_OKAY;
  endfunction

  function automatic bit tile_errored(tile_key_t tile);
    int beats;
    beats = tile[40] ? 16 : 8;
    if (error_range_count == 0) begin
      return 0;
    end
    for (int k = 0; k < beats; k++) begin
      if (beat_response(tile[39:0] + 40'(16 * k)) != RESPONSE_OKAY) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // registers

  function automatic logic [31:0] register_mask(logic [11:0] address);
    /* verilator no_inline_task */
    int byte_address;
    int offset;
    byte_address = int'({address[11:2], 2'b00});
    if (byte_address >= 'h100 && byte_address < 'h300) begin
      offset = (byte_address - 'h100) % 'h20;
      case (offset)
        'h00: return 32'hFFFF_FF80;
        'h04: return 32'h0000_00FF;
        'h08: return 32'hFFFF_FF00;
        'h0C: return 32'h0000_00FF;
        'h10: return 32'h0FFF_0FFF;
        'h14: return 32'h0000_033F;
        default: return 32'h0;
      endcase
    end
    if (byte_address >= 'h400 && byte_address < 'h500) begin
      offset = (byte_address - 'h400) % 'h40;
      if (offset == 0) begin
        return 32'h0000_03FF;
      end
      if (offset >= 'h04 && offset <= 'h24) begin
        return 32'h0000_3FFF;
      end
      if (offset >= 'h28 && offset <= 'h30) begin
        return 32'h0000_07FF;
      end
    end
    return 32'h0;
  endfunction

  function automatic void register_reset(ref register_file_t file);
    /* verilator no_inline_task */
    for (int i = 0; i < REGISTER_WORDS; i++) begin
      file[i] = 32'h0;
    end
  endfunction

  function automatic void register_write(ref register_file_t file, input logic [11:0] address, input logic [31:0] data);
    /* verilator no_inline_task */
    file[address[11:2]] = data & register_mask(address);
  endfunction

  // STATUS is not modelled here, the bench judges it on its own
  function automatic logic [31:0] register_read(const ref register_file_t file, input logic [11:0] address);
    /* verilator no_inline_task */
    if (address[11:2] == 10'd0) begin
      return ID_VALUE;
    end
    return file[address[11:2]] & register_mask(address);
  endfunction

  function automatic int signed_field(logic [31:0] value, int bits);
    /* verilator no_inline_task */
    int magnitude;
    magnitude = int'(value & ((32'd1 << bits) - 1));
    if (value[bits-1]) begin
      return magnitude - (1 << bits);
    end
    return magnitude;
  endfunction

  function automatic descriptor_t descriptor_from_registers(const ref register_file_t file, input int index);
    /* verilator no_inline_task */
    descriptor_t descriptor;
    int word;
    logic [31:0] size;
    logic [31:0] mode;
    word = ('h100 + 'h20 * index) / 4;
    descriptor.luma_base = {file[word + 1][7:0], file[word][31:7], 7'd0};
    descriptor.chroma_base = {file[word + 3][7:0], file[word + 2][31:8], 8'd0};
    size = file[word + 4];
    mode = file[word + 5];
    descriptor.width = int'(size[11:0]) + 1;
    descriptor.height = int'(size[27:16]) + 1;
    descriptor.format_422 = mode[0];
    descriptor.siting_x_mid = mode[1];
    descriptor.siting_y_mid = mode[2];
    descriptor.wrap_u = mode[3];
    descriptor.wrap_v = mode[4];
    descriptor.chroma_nearest = mode[5];
    descriptor.profile = int'(mode[9:8]);
    return descriptor;
  endfunction

  function automatic profile_t profile_from_registers(const ref register_file_t file, input int index);
    /* verilator no_inline_task */
    profile_t profile;
    int word;
    word = ('h400 + 'h40 * index) / 4;
    profile.y_offset = int'(file[word][9:0]);
    for (int n = 0; n < 9; n++) begin
      profile.coefficient[n] = signed_field(file[word + 1 + n], 14);
    end
    for (int k = 0; k < 3; k++) begin
      profile.offset[k] = signed_field(file[word + 10 + k], 11);
    end
    return profile;
  endfunction

  // register writes that load a descriptor or a profile

  function automatic logic [11:0] descriptor_address(int index, int offset);
    /* verilator no_inline_task */
    return 12'('h100 + 'h20 * index + offset);
  endfunction

  function automatic logic [11:0] profile_address(int index, int offset);
    /* verilator no_inline_task */
    return 12'('h400 + 'h40 * index + offset);
  endfunction

  function automatic logic [31:0] descriptor_word(descriptor_t descriptor, int offset);
    /* verilator no_inline_task */
    case (offset)
      'h00: return descriptor.luma_base[31:0];
      'h04: return {24'd0, descriptor.luma_base[39:32]};
      'h08: return descriptor.chroma_base[31:0];
      'h0C: return {24'd0, descriptor.chroma_base[39:32]};
      'h10: return {4'd0, 12'(descriptor.height - 1), 4'd0, 12'(descriptor.width - 1)};
      default: return {22'd0, 2'(descriptor.profile), 2'd0, descriptor.chroma_nearest, descriptor.wrap_v, descriptor.wrap_u, descriptor.siting_y_mid, descriptor.siting_x_mid, descriptor.format_422};
    endcase
  endfunction

  function automatic logic [31:0] profile_word(profile_t profile, int offset);
    /* verilator no_inline_task */
    if (offset == 0) begin
      return 32'(profile.y_offset) & 32'h3FF;
    end
    if (offset <= 'h24) begin
      return 32'(profile.coefficient[offset / 4 - 1]) & 32'h3FFF;
    end
    return 32'(profile.offset[offset / 4 - 10]) & 32'h7FF;
  endfunction

  // texture layout

  function automatic int chroma_width(descriptor_t descriptor);
    /* verilator no_inline_task */
    return (descriptor.width + 1) / 2;
  endfunction

  function automatic int chroma_height(descriptor_t descriptor);
    /* verilator no_inline_task */
    return descriptor.format_422 ? descriptor.height : (descriptor.height + 1) / 2;
  endfunction

  function automatic tile_key_t luma_tile(descriptor_t descriptor, int x, int y);
    /* verilator no_inline_task */
    longint tiles_across;
    longint index;
    tiles_across = (descriptor.width + 7) / 8;
    index = longint'(y / 8) * tiles_across + longint'(x / 8);
    return {1'b0, descriptor.luma_base + 40'(index * 128)};
  endfunction

  function automatic tile_key_t chroma_tile(descriptor_t descriptor, int x, int y);
    /* verilator no_inline_task */
    longint tiles_across;
    longint index;
    tiles_across = (chroma_width(descriptor) + 7) / 8;
    index = longint'(y / 8) * tiles_across + longint'(x / 8);
    return {1'b1, descriptor.chroma_base + 40'(index * 256)};
  endfunction

  function automatic int luma_sample(descriptor_t descriptor, int x, int y);
    /* verilator no_inline_task */
    tile_key_t tile;
    logic [15:0] word;
    tile = luma_tile(descriptor, x, y);
    word = memory_halfword(tile[39:0] + 40'(16 * (y % 8) + 2 * (x % 8)));
    return int'(word[15:6]);
  endfunction

  function automatic void chroma_sample(descriptor_t descriptor, int x, int y, output int cb, output int cr);
    /* verilator no_inline_task */
    tile_key_t tile;
    logic [39:0] address;
    logic [15:0] word;
    tile = chroma_tile(descriptor, x, y);
    address = tile[39:0] + 40'(32 * (y % 8) + 4 * (x % 8));
    word = memory_halfword(address);
    cb = int'(word[15:6]);
    word = memory_halfword(address + 40'd2);
    cr = int'(word[15:6]);
  endfunction

  // result computation

  function automatic void luma_axis(logic [21:0] coordinate, int size, bit wrap, output int first, output int second, output int fraction);
    /* verilator no_inline_task */
    longint value;
    longint clipped;
    longint scaled;
    longint position;
    value = longint'(coordinate);
    if (coordinate[21]) begin
      value = value - (longint'(1) << 22);
    end
    if (wrap) begin
      clipped = value & 64'hF_FFFF;
    end else if (value < 0) begin
      clipped = 0;
    end else if (value >= (longint'(1) << 20)) begin
      clipped = longint'(1) << 20;
    end else begin
      clipped = value;
    end
    scaled = clipped * longint'(size) - (longint'(1) << 19);
    position = scaled >>> 20;
    fraction = int'((scaled >>> 12) & 255);
    if (wrap) begin
      first = (position == -1) ? size - 1 : int'(position);
      second = (first + 1 == size) ? 0 : first + 1;
    end else begin
      first = (position < 0) ? 0 : int'(position);
      second = (position + 1 > size - 1) ? size - 1 : int'(position) + 1;
    end
  endfunction

  function automatic int fold(int index, int size, bit wrap);
    /* verilator no_inline_task */
    if (wrap) begin
      if (index < 0) begin
        return size - 1;
      end
      if (index >= size) begin
        return 0;
      end
      return index;
    end
    if (index < 0) begin
      return 0;
    end
    if (index > size - 1) begin
      return size - 1;
    end
    return index;
  endfunction

  function automatic void chroma_axis(int luma_index, int quarter_scale, bit midpoint, int size, bit wrap, output int lower, output int upper, output int weight);
    /* verilator no_inline_task */
    int q;
    if (quarter_scale == 4) begin
      q = 4 * luma_index;
    end else begin
      q = midpoint ? 2 * luma_index - 1 : 2 * luma_index;
    end
    lower = q >>> 2;
    weight = q & 3;
    upper = (weight == 0) ? lower : lower + 1;
    lower = fold(lower, size, wrap);
    upper = fold(upper, size, wrap);
  endfunction

  function automatic void add_distinct(ref int list [3], ref int count, input int value);
    /* verilator no_inline_task */
    for (int i = 0; i < count; i++) begin
      if (list[i] == value) begin
        return;
      end
    end
    list[count] = value;
    count++;
  endfunction

  function automatic void add_tile(ref expectation_t expectation, input tile_key_t tile);
    /* verilator no_inline_task */
    for (int i = 0; i < expectation.tile_count; i++) begin
      if (expectation.tiles[i] == tile) begin
        return;
      end
    end
    expectation.tiles[expectation.tile_count] = tile;
    expectation.tile_count++;
  endfunction

  function automatic footprint_t footprint_of(descriptor_t descriptor, logic [63:0] request);
    /* verilator no_inline_task */
    footprint_t footprint;
    int columns [3];
    int rows [3];
    int column_count;
    int row_count;
    luma_axis(request[21:0], descriptor.width, descriptor.wrap_u, footprint.x[0], footprint.x[1], footprint.fx);
    luma_axis(request[43:22], descriptor.height, descriptor.wrap_v, footprint.y[0], footprint.y[1], footprint.fy);
    column_count = 0;
    row_count = 0;
    for (int i = 0; i < 2; i++) begin
      chroma_axis(footprint.x[i], 2, descriptor.siting_x_mid, chroma_width(descriptor), descriptor.wrap_u,
                  footprint.chroma_lower_x[i], footprint.chroma_upper_x[i], footprint.weight_x[i]);
      chroma_axis(footprint.y[i], descriptor.format_422 ? 4 : 2, descriptor.siting_y_mid, chroma_height(descriptor), descriptor.wrap_v,
                  footprint.chroma_lower_y[i], footprint.chroma_upper_y[i], footprint.weight_y[i]);
    end
    for (int i = 0; i < 2; i++) begin
      add_distinct(columns, column_count, footprint.chroma_lower_x[i]);
      add_distinct(columns, column_count, footprint.chroma_upper_x[i]);
      add_distinct(rows, row_count, footprint.chroma_lower_y[i]);
      add_distinct(rows, row_count, footprint.chroma_upper_y[i]);
    end
    footprint.chroma_columns = columns;
    footprint.chroma_rows = rows;
    footprint.chroma_column_count = column_count;
    footprint.chroma_row_count = row_count;
    return footprint;
  endfunction

  function automatic int filter_chroma(int a, int b, int c, int d, int wx, int wy, bit nearest);
    /* verilator no_inline_task */
    int top;
    int bottom;
    if (nearest) begin
      if (wy >= 2) begin
        return (wx >= 2) ? d : c;
      end
      return (wx >= 2) ? b : a;
    end
    top = a * (4 - wx) + b * wx;
    bottom = c * (4 - wx) + d * wx;
    return (top * (4 - wy) + bottom * wy + 8) >>> 4;
  endfunction

  function automatic int convert_channel(profile_t profile, int channel, int luma, int cb, int cr);
    /* verilator no_inline_task */
    int sum;
    int value;
    sum = profile.coefficient[3 * channel] * (luma - profile.y_offset)
        + profile.coefficient[3 * channel + 1] * (cb - 512)
        + profile.coefficient[3 * channel + 2] * (cr - 512)
        + 512;
    value = (sum >>> 10) + profile.offset[channel];
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  function automatic int blend(int c0, int c1, int c2, int c3, int fx, int fy);
    /* verilator no_inline_task */
    int top;
    int bottom;
    top = c0 * (256 - fx) + c1 * fx;
    bottom = c2 * (256 - fx) + c3 * fx;
    return (top * (256 - fy) + bottom * fy + 1024) >>> 11;
  endfunction

  function automatic expectation_t expected_result(descriptor_t descriptor, profile_t profile, logic [63:0] request);
    expectation_t expectation;
    footprint_t footprint;
    int rgb [4][3];
    int channel_result [3];
    int xi;
    int yj;
    int luma;
    int cb [4];
    int cr [4];
    int cb_value;
    int cr_value;
    int column;
    int row;
    footprint = footprint_of(descriptor, request);
    expectation.footprint = footprint;
    expectation.tile_count = 0;

    // texels
    for (int t = 0; t < 4; t++) begin
      xi = footprint.x[t % 2];
      yj = footprint.y[t / 2];
      luma = luma_sample(descriptor, xi, yj);
      add_tile(expectation, luma_tile(descriptor, xi, yj));
      for (int corner = 0; corner < 4; corner++) begin
        column = (corner % 2 == 0) ? footprint.chroma_lower_x[t % 2] : footprint.chroma_upper_x[t % 2];
        row = (corner / 2 == 0) ? footprint.chroma_lower_y[t / 2] : footprint.chroma_upper_y[t / 2];
        chroma_sample(descriptor, column, row, cb[corner], cr[corner]);
      end
      cb_value = filter_chroma(cb[0], cb[1], cb[2], cb[3], footprint.weight_x[t % 2], footprint.weight_y[t / 2], descriptor.chroma_nearest);
      cr_value = filter_chroma(cr[0], cr[1], cr[2], cr[3], footprint.weight_x[t % 2], footprint.weight_y[t / 2], descriptor.chroma_nearest);
      for (int k = 0; k < 3; k++) begin
        rgb[t][k] = convert_channel(profile, k, luma, cb_value, cr_value);
      end
    end

    // chroma tiles of every column and row pairing
    for (int i = 0; i < footprint.chroma_column_count; i++) begin
      for (int j = 0; j < footprint.chroma_row_count; j++) begin
        add_tile(expectation, chroma_tile(descriptor, footprint.chroma_columns[i], footprint.chroma_rows[j]));
      end
    end

    for (int k = 0; k < 3; k++) begin
      channel_result[k] = blend(rgb[0][k], rgb[1][k], rgb[2][k], rgb[3][k], footprint.fx, footprint.fy);
    end

    expectation.fill_error = 0;
    for (int i = 0; i < expectation.tile_count; i++) begin
      if (tile_errored(expectation.tiles[i])) begin
        expectation.fill_error = 1;
      end
    end
    if (expectation.fill_error) begin
      channel_result[0] = 0;
      channel_result[1] = 0;
      channel_result[2] = 0;
    end
    expectation.data = {request[63:48], 2'b00, expectation.fill_error, 15'(channel_result[2]), 15'(channel_result[1]), 15'(channel_result[0])};
    return expectation;
  endfunction

  // a class method is compiled once for every caller
  class calculator;
    static function expectation_t compute(descriptor_t descriptor, profile_t profile, logic [63:0] request);
      return expected_result(descriptor, profile, request);
    endfunction
  endclass

  function automatic logic [63:0] make_request(int u, int v, int descriptor, int tag);
    /* verilator no_inline_task */
    return {16'(tag), 4'(descriptor), 22'(v), 22'(u)};
  endfunction

  // u or v that puts sample position "texel + offset / 256" at the luma footprint's start
  function automatic int coordinate_at(int texel, int offset, int size);
    /* verilator no_inline_task */
    longint numerator;
    numerator = (longint'(texel) * 256 + 128 + longint'(offset)) * 4096;
    if (numerator >= 0) begin
      return int'((numerator + size - 1) / size);
    end
    return -int'((-numerator) / size);
  endfunction

endpackage
