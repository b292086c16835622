module footprint
  import glenboro_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  descriptor_t descriptors [DESCRIPTORS],
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [63:0] request_data,
  output logic        footprint_valid,
  input  logic        footprint_ready,
  output footprint_t  footprint
);

  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  descriptor;
    logic [11:0] width_m1;
    logic [11:0] height_m1;
    logic        format_422;
    logic        siting_x_mid;
    logic        siting_y_mid;
    logic        wrap_u;
    logic        wrap_v;
    logic        chroma_nearest;
    logic [1:0]  profile;
  } texture_t;

  typedef struct packed {
    logic [11:0] lower;
    logic [11:0] upper;
    logic [1:0]  weight;
  } neighbours_t;

  typedef struct packed {
    logic [2:0][11:0] entry;
    logic [1:0]       count;
    logic [3:0][1:0]  index;
  } chroma_list_t;

  function automatic logic [20:0] wrap_or_clamp(input logic [21:0] coordinate, input logic wrap);
    if (wrap || (!coordinate[21] && !coordinate[20])) begin
      return {1'b0, coordinate[19:0]};
    end
    return coordinate[21] ? 21'd0 : 21'h100000;
  endfunction

  // x = s >> 20 lies in -1 to size - 1, so -1 is the only negative value and
  // x + 1 taken in 12 bits is already 0 there
  function automatic logic [23:0] texel_pair(input logic [33:0] scaled, input logic [11:0] size_m1, input logic wrap);
    logic [12:0] position;
    logic [11:0] next;
    logic [11:0] first;
    logic [11:0] second;
    position = scaled[32:20];
    next = position[11:0] + 12'd1;
    if (position[12]) begin
      first = wrap ? size_m1 : 12'd0;
    end else begin
      first = position[11:0];
    end
    if (position == {1'b0, size_m1}) begin
      second = wrap ? 12'd0 : size_m1;
    end else begin
      second = next;
    end
    return {second, first};
  endfunction

  // neighbours of a luma column or row among chroma samples; last is the
  // chroma size minus one, which for a halved axis is size_m1 >> 1
  function automatic neighbours_t chroma_neighbours(input logic [11:0] position, input logic halved, input logic midpoint, input logic wrap, input logic [11:0] last);
    neighbours_t result;
    logic [11:0] half;
    half = {1'b0, position[11:1]};
    result.lower = position;
    result.upper = position;
    result.weight = 2'd0;
    if (halved) begin
      result.weight = {position[0] ^ midpoint, midpoint};
      result.lower = half;
      result.upper = half;
      if (midpoint && !position[0]) begin
        if (half == 12'd0) begin
          result.lower = wrap ? last : 12'd0;
        end else begin
          result.lower = half - 12'd1;
        end
      end
      if (position[0]) begin
        if (half == last) begin
          result.upper = wrap ? 12'd0 : last;
        end else begin
          result.upper = half + 12'd1;
        end
      end
    end
    return result;
  endfunction

  // candidates in list order: texel 0 lower, texel 0 upper, texel 1 lower,
  // texel 1 upper; a footprint never has more than three distinct ones
  function automatic chroma_list_t distinct(input logic [3:0][11:0] candidate);
    chroma_list_t list;
    logic equal_01;
    logic equal_02;
    logic equal_12;
    logic equal_03;
    logic equal_13;
    logic equal_23;
    logic new_1;
    logic new_2;
    logic new_3;
    equal_01 = candidate[1] == candidate[0];
    equal_02 = candidate[2] == candidate[0];
    equal_12 = candidate[2] == candidate[1];
    equal_03 = candidate[3] == candidate[0];
    equal_13 = candidate[3] == candidate[1];
    equal_23 = candidate[3] == candidate[2];
    new_1 = !equal_01;
    new_2 = !equal_02 && !equal_12;
    new_3 = !equal_03 && !equal_13 && !equal_23;

    list.count = 2'd1 + 2'(new_1) + 2'(new_2) + 2'(new_3);

    list.index[0] = 2'd0;
    list.index[1] = new_1 ? 2'd1 : 2'd0;
    if (equal_02) begin
      list.index[2] = 2'd0;
    end else if (equal_12) begin
      list.index[2] = list.index[1];
    end else begin
      list.index[2] = 2'd1 + 2'(new_1);
    end
    if (equal_03) begin
      list.index[3] = 2'd0;
    end else if (equal_13) begin
      list.index[3] = list.index[1];
    end else if (equal_23) begin
      list.index[3] = list.index[2];
    end else begin
      list.index[3] = 2'd1 + 2'(new_1) + 2'(new_2);
    end

    // entries beyond the count repeat entry 0
    list.entry[0] = candidate[0];
    if (new_1) begin
      list.entry[1] = candidate[1];
    end else if (new_2) begin
      list.entry[1] = candidate[2];
    end else if (new_3) begin
      list.entry[1] = candidate[3];
    end else begin
      list.entry[1] = candidate[0];
    end
    if (new_1 && new_2) begin
      list.entry[2] = candidate[2];
    end else if ((new_1 || new_2) && new_3) begin
      list.entry[2] = candidate[3];
    end else begin
      list.entry[2] = candidate[0];
    end
    return list;
  endfunction

  // coordinate * size - 2^19 as one row for each size bit and a constant,
  // reduced three rows into two until two are left
  function automatic logic [1:0][33:0] scale(input logic [20:0] coordinate, input logic [12:0] size);
    logic [33:0] row [14];
    logic [33:0] next [14];
    int          count;
    int          groups;
    for (int j = 0; j < 13; j++) begin
      row[j] = size[j] ? 34'(coordinate) << j : 34'd0;
    end
    row[13] = -34'h80000;
    count = 14;
    for (int level = 0; level < 6; level++) begin
      groups = count / 3;
      next = row;
      for (int g = 0; g < groups; g++) begin
        next[2 * g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
        next[2 * g + 1] = ((row[3 * g] & row[3 * g + 1]) | (row[3 * g] & row[3 * g + 2]) | (row[3 * g + 1] & row[3 * g + 2])) << 1;
      end
      for (int i = 3 * groups; i < count; i++) begin
        next[i - groups] = row[i];
      end
      count = count - groups;
      row = next;
    end
    return {row[1], row[0]};
  endfunction

  // two distinct chroma words of equal parity share a bank
  function automatic logic word_conflict(input logic [11:0] first, input logic [11:0] second);
    return first[11:1] != second[11:1] && first[1] == second[1];
  endfunction

  // phases of column entries 1 and 2: entry 1 is phase 1 when it conflicts
  // with entry 0, and entry 2 when it conflicts with entry 0 or with an
  // entry 1 of phase 0; the entries are chosen as in distinct
  function automatic logic [2:1] column_phases(input logic [3:0][11:0] candidate);
    logic new_1;
    logic new_2;
    logic new_3;
    logic [2:1] result;
    new_1 = candidate[1] != candidate[0];
    new_2 = candidate[2] != candidate[0] && candidate[2] != candidate[1];
    new_3 = candidate[3] != candidate[0] && candidate[3] != candidate[1] && candidate[3] != candidate[2];
    if (new_1) begin
      result[1] = word_conflict(candidate[0], candidate[1]);
    end else if (new_2) begin
      result[1] = word_conflict(candidate[0], candidate[2]);
    end else begin
      result[1] = new_3 && word_conflict(candidate[0], candidate[3]);
    end
    if (new_1 && new_2) begin
      result[2] = word_conflict(candidate[0], candidate[2]) || (word_conflict(candidate[1], candidate[2]) && !result[1]);
    end else if ((new_1 || new_2) && new_3) begin
      result[2] = word_conflict(candidate[0], candidate[3]) || ((new_1 ? word_conflict(candidate[1], candidate[3]) : word_conflict(candidate[2], candidate[3])) && !result[1]);
    end else begin
      result[2] = 1'b0;
    end
    return result;
  endfunction

  logic advance;
  logic skid_valid;

  descriptor_t selected;
  texture_t    request_texture;

  logic        clamped_valid;
  texture_t    clamped_texture;
  logic [20:0] clamped_u;
  logic [20:0] clamped_v;
  logic [12:0] width;
  logic [12:0] height;

  logic        product_valid;
  texture_t    product_texture;
  logic [1:0][33:0] product_u;
  logic [1:0][33:0] product_v;

  logic [33:0] scaled_u;
  logic [33:0] scaled_v;

  logic             luma_valid;
  texture_t         luma_texture;
  logic [1:0][11:0] luma_x;
  logic [1:0][11:0] luma_y;
  logic [7:0]       weight_x;
  logic [7:0]       weight_y;

  neighbours_t      column_0;
  neighbours_t      column_1;
  neighbours_t      row_0;
  neighbours_t      row_1;
  logic [3:0][11:0] column_candidate;
  logic [3:0][11:0] row_candidate;
  chroma_list_t     columns;
  chroma_list_t     rows;
  read_plan_t       plan;
  footprint_t       computed;
  footprint_t       skid;

  // stages 1 to 3 stall together while the output skid register is full
  assign advance = !skid_valid;
  assign request_ready = advance;

  // descriptor, wrap or clamp
  assign selected = descriptors[request_data[47:44]];

  always_comb begin
    request_texture.tag = request_data[63:48];
    request_texture.descriptor = request_data[47:44];
    request_texture.width_m1 = selected.width_m1;
    request_texture.height_m1 = selected.height_m1;
    request_texture.format_422 = selected.format_422;
    request_texture.siting_x_mid = selected.siting_x_mid;
    request_texture.siting_y_mid = selected.siting_y_mid;
    request_texture.wrap_u = selected.wrap_u;
    request_texture.wrap_v = selected.wrap_v;
    request_texture.chroma_nearest = selected.chroma_nearest;
    request_texture.profile = selected.profile;
  end

  always_ff @(posedge clk) begin
    if (advance && request_valid) begin
      clamped_texture <= request_texture;
      clamped_u <= wrap_or_clamp(request_data[21:0], selected.wrap_u);
      clamped_v <= wrap_or_clamp(request_data[43:22], selected.wrap_v);
      width <= {1'b0, selected.width_m1} + 13'd1;
      height <= {1'b0, selected.height_m1} + 13'd1;
    end
  end

  // scale by the texture size, kept in carry-save form across the register
  always_ff @(posedge clk) begin
    if (advance && clamped_valid) begin
      product_texture <= clamped_texture;
      product_u <= scale(clamped_u, width);
      product_v <= scale(clamped_v, height);
    end
  end

  // luma texels and weights
  assign scaled_u = product_u[0] + product_u[1];
  assign scaled_v = product_v[0] + product_v[1];

  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      luma_texture <= product_texture;
      luma_x <= texel_pair(scaled_u, product_texture.width_m1, product_texture.wrap_u);
      luma_y <= texel_pair(scaled_v, product_texture.height_m1, product_texture.wrap_v);
      weight_x <= scaled_u[19:12];
      weight_y <= scaled_v[19:12];
    end
  end

  // chroma neighbours and lists
  assign column_0 = chroma_neighbours(luma_x[0], 1'b1, luma_texture.siting_x_mid, luma_texture.wrap_u, {1'b0, luma_texture.width_m1[11:1]});
  assign column_1 = chroma_neighbours(luma_x[1], 1'b1, luma_texture.siting_x_mid, luma_texture.wrap_u, {1'b0, luma_texture.width_m1[11:1]});
  assign row_0 = chroma_neighbours(luma_y[0], !luma_texture.format_422, luma_texture.siting_y_mid, luma_texture.wrap_v, {1'b0, luma_texture.height_m1[11:1]});
  assign row_1 = chroma_neighbours(luma_y[1], !luma_texture.format_422, luma_texture.siting_y_mid, luma_texture.wrap_v, {1'b0, luma_texture.height_m1[11:1]});

  assign column_candidate = {column_1.upper, column_1.lower, column_0.upper, column_0.lower};
  assign row_candidate = {row_1.upper, row_1.lower, row_0.upper, row_0.lower};
  assign columns = distinct(column_candidate);
  assign rows = distinct(row_candidate);

  // read phases, formed from the candidates beside the list so that no
  // compare waits for the list's muxes; a list entry beyond the count
  // repeats entry 0 and never conflicts
  assign plan.luma_columns_apart = luma_x[0][11:2] != luma_x[1][11:2] && luma_x[0][2] == luma_x[1][2];
  assign plan.luma_rows_apart = luma_y[0] != luma_y[1] && luma_y[0][0] == luma_y[1][0];
  assign plan.chroma_column_phase = column_phases(column_candidate);
  assign plan.chroma_row_phase = rows.count != 2'd1 && rows.entry[0][0] == rows.entry[1][0];

  always_comb begin
    computed.tag = luma_texture.tag;
    computed.descriptor = luma_texture.descriptor;
    computed.profile = luma_texture.profile;
    computed.chroma_nearest = luma_texture.chroma_nearest;
    computed.luma_x = luma_x;
    computed.luma_y = luma_y;
    computed.weight_x = weight_x;
    computed.weight_y = weight_y;
    computed.chroma_x = columns.entry;
    computed.chroma_x_count = columns.count;
    computed.chroma_y = rows.entry;
    computed.chroma_y_count = rows.count;
    computed.select_x[0] = {columns.index[0], columns.index[1], column_0.weight};
    computed.select_x[1] = {columns.index[2], columns.index[3], column_1.weight};
    computed.select_y[0] = {rows.index[0], rows.index[1], row_0.weight};
    computed.select_y[1] = {rows.index[2], rows.index[3], row_1.weight};
    computed.plan = plan;
    computed.three_row = rows.count == 2'd3;
  end

  // output register and skid register
  always_ff @(posedge clk) begin
    if ((footprint_ready || !footprint_valid) && (skid_valid || luma_valid)) begin
      footprint <= skid_valid ? skid : computed;
    end
    if (advance && luma_valid) begin
      skid <= computed;
    end
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      clamped_valid <= 1'b0;
      product_valid <= 1'b0;
      luma_valid <= 1'b0;
      footprint_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        clamped_valid <= request_valid;
        product_valid <= clamped_valid;
        luma_valid <= product_valid;
      end
      if (footprint_ready || !footprint_valid) begin
        footprint_valid <= skid_valid || luma_valid;
      end
      skid_valid <= footprint_valid && !footprint_ready && (skid_valid || luma_valid);
    end
  end

endmodule
