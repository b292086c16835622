module tile_tags
  import glenboro_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          footprint_valid,
  output logic          footprint_ready,
  input  footprint_t    footprint,
  output logic          entry_valid,
  input  logic          entry_ready,
  output queue_entry_t  entry,
  output logic          fill_request_valid,
  input  logic          fill_request_room,
  output fill_request_t fill_request,
  input  logic          fill_done_valid,
  input  logic          fill_done_chroma,
  input  logic [5:0]    fill_done_slot,
  input  logic          fill_done_error,
  input  logic [63:0]   release_luma,
  input  logic [15:0]   release_chroma,
  output logic [63:0]   luma_ready,
  output logic [63:0]   luma_error,
  output logic [15:0]   chroma_ready,
  output logic [15:0]   chroma_error,
  input  logic          invalidate_valid,
  input  logic [3:0]    invalidate_descriptor,
  input  logic          cache_clear
);

  // tiles 0 to 3 are the luma texels, tiles 4 to 12 the chroma cells
  localparam int TILES = 13;
  localparam int LUMA_SLOTS = LUMA_SETS * WAYS;
  localparam int CHROMA_SLOTS = CHROMA_SETS * WAYS;

  function automatic logic [3:0] luma_set(input footprint_t pixel, input int t);
    return {pixel.luma_y[t / 2][4:3], pixel.luma_x[t % 2][4:3]};
  endfunction

  function automatic logic [17:0] luma_key(input footprint_t pixel, input int t);
    return {pixel.descriptor, pixel.luma_x[t % 2][11:5], pixel.luma_y[t / 2][11:5]};
  endfunction

  function automatic logic [1:0] chroma_set(input footprint_t pixel, input int k);
    return {pixel.chroma_y[k / 3][3], pixel.chroma_x[k % 3][3]};
  endfunction

  function automatic logic [19:0] chroma_key(input footprint_t pixel, input int k);
    return {pixel.descriptor, pixel.chroma_x[k % 3][11:4], pixel.chroma_y[k / 3][11:4]};
  endfunction

  // a chroma list entry is used when a select names it
  function automatic logic [2:0] named(input chroma_select_t [1:0] select);
    logic [2:0] result;
    for (int i = 0; i < 3; i++) begin
      result[i] = select[0].low == 2'(i) || select[0].high == 2'(i) || select[1].low == 2'(i) || select[1].high == 2'(i);
    end
    return result;
  endfunction

  // one-hot first free way from the pointer on, zero when none is free
  function automatic logic [WAYS-1:0] round_robin(input logic [WAYS-1:0] free, input logic [1:0] start);
    logic [WAYS-1:0] result;
    result = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[2'(w) + start]) begin
        result = WAYS'(1) << (2'(w) + start);
      end
    end
    return result;
  endfunction

  function automatic logic [TILES-1:0] used_tiles(input footprint_t pixel);
    logic [2:0] columns;
    logic [2:0] rows;
    logic [TILES-1:0] result;
    columns = named(pixel.select_x);
    rows = named(pixel.select_y);
    result[3:0] = '1;
    for (int k = 0; k < 9; k++) begin
      result[4 + k] = columns[k % 3] && rows[k / 3];
    end
    return result;
  endfunction

  // tags
  logic [LUMA_SLOTS-1:0]         luma_tag_valid;
  logic [LUMA_SLOTS-1:0][17:0]   luma_tag;
  logic [LUMA_SLOTS-1:0][6:0]    luma_count;
  logic [LUMA_SLOTS-1:0][6:0]    luma_count_next;
  logic [LUMA_SLOTS-1:0]         luma_count_zero;
  logic [LUMA_SETS-1:0][1:0]     luma_pointer;
  logic [CHROMA_SLOTS-1:0]       chroma_tag_valid;
  logic [CHROMA_SLOTS-1:0][19:0] chroma_tag;
  logic [CHROMA_SLOTS-1:0][6:0]  chroma_count;
  logic [CHROMA_SLOTS-1:0][6:0]  chroma_count_next;
  logic [CHROMA_SLOTS-1:0]       chroma_count_zero;
  logic [CHROMA_SETS-1:0][1:0]   chroma_pointer;

  // compare stage
  logic                          compare_valid;
  footprint_t                    compare_pixel;
  logic [3:0][LUMA_SETS-1:0]     compare_luma_set;
  logic [8:0][CHROMA_SETS-1:0]   compare_chroma_set;
  logic [3:0][WAYS-1:0][17:0]    luma_way_tag;
  logic [3:0][WAYS-1:0]          luma_way_valid;
  logic [8:0][WAYS-1:0][19:0]    chroma_way_tag;
  logic [8:0][WAYS-1:0]          chroma_way_valid;
  logic [3:0][WAYS-1:0]          luma_match;
  logic [8:0][WAYS-1:0]          chroma_match;
  logic                          compare_move;
  logic [TILES-1:0]              hit;
  logic [TILES-1:0][1:0]         hit_way;
  logic [LUMA_SLOTS-1:0]         hit_luma;
  logic [CHROMA_SLOTS-1:0]       hit_chroma;
  logic [TILES-1:0]              compare_used;

  // resolve stage
  logic                          resolve_valid;
  footprint_t                    resolve_pixel;
  logic [TILES-1:0]              resolved;
  logic [TILES-1:0][1:0]         way;
  logic                          luma_same_column;
  logic                          luma_same_row;
  logic [2:0][2:0]               chroma_same_column;
  logic [2:0][2:0]               chroma_same_row;
  logic [TILES-1:0]              resolve_used;
  logic [TILES-1:0]              unresolved;
  logic                          all_resolved;
  logic                          resolve_free;
  logic [TILES-1:0]              candidates;
  logic [TILES-1:0]              first;
  logic [TILES-1:0]              first_same;
  logic                          first_chroma;
  logic [3:0]                    first_luma_set;
  logic [1:0]                    first_chroma_set;
  logic [19:0]                   first_key;
  logic [8:0]                    first_tile_x;
  logic [8:0]                    first_tile_y;

  // pick stage: the tile that allocates next
  logic                          pick_valid;
  logic                          pick_load;
  logic [TILES-1:0]              pick_same;
  logic                          pick_chroma;
  logic [3:0]                    pick_luma_set;
  logic [1:0]                    pick_chroma_set;
  logic [LUMA_SETS-1:0]          pick_luma_select;
  logic [CHROMA_SETS-1:0]        pick_chroma_select;
  logic [19:0]                   pick_key;
  logic [8:0]                    pick_tile_x;
  logic [8:0]                    pick_tile_y;

  // victim choice
  logic [LUMA_SLOTS-1:0]         luma_pending;
  logic [CHROMA_SLOTS-1:0]       chroma_pending;
  logic [LUMA_SLOTS-1:0]         luma_free;
  logic [CHROMA_SLOTS-1:0]       chroma_free;
  logic [LUMA_SETS-1:0][WAYS-1:0]   luma_victim;
  logic [CHROMA_SETS-1:0][WAYS-1:0] chroma_victim;
  logic [WAYS-1:0]               victim_select;
  logic                          victim_found;
  logic [1:0]                    victim;
  logic [LUMA_SLOTS-1:0]         luma_allocate;
  logic [CHROMA_SLOTS-1:0]       chroma_allocate;
  logic                          allocate;

  // allocation, written to the tags one cycle after the choice
  logic                          allocated;
  logic                          allocated_chroma;
  logic [3:0]                    allocated_set;
  logic [1:0]                    allocated_way;
  logic [19:0]                   allocated_key;
  logic [3:0]                    allocated_descriptor;
  logic [8:0]                    allocated_tile_x;
  logic [8:0]                    allocated_tile_y;

  // compare stage: every tile against the four ways of its set
  // sets are held one-hot so that the way select is a single and-or level
  always_comb begin
    luma_way_tag = '0;
    luma_way_valid = '0;
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < LUMA_SETS; s++) begin
          luma_way_tag[t][w] = luma_way_tag[t][w] | ({18{compare_luma_set[t][s]}} & luma_tag[s * WAYS + w]);
          luma_way_valid[t][w] = luma_way_valid[t][w] | (compare_luma_set[t][s] & luma_tag_valid[s * WAYS + w]);
        end
      end
    end
    chroma_way_tag = '0;
    chroma_way_valid = '0;
    for (int k = 0; k < 9; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < CHROMA_SETS; s++) begin
          chroma_way_tag[k][w] = chroma_way_tag[k][w] | ({20{compare_chroma_set[k][s]}} & chroma_tag[s * WAYS + w]);
          chroma_way_valid[k][w] = chroma_way_valid[k][w] | (compare_chroma_set[k][s] & chroma_tag_valid[s * WAYS + w]);
        end
      end
    end
  end

  // a tile is held at most once, so at most one way of a set matches
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < WAYS; w++) begin
        luma_match[t][w] = luma_way_valid[t][w] && luma_way_tag[t][w] == luma_key(compare_pixel, t);
      end
      hit[t] = luma_match[t] != '0;
      hit_way[t] = {luma_match[t][2] || luma_match[t][3], luma_match[t][1] || luma_match[t][3]};
    end
    for (int k = 0; k < 9; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        chroma_match[k][w] = compare_used[4 + k] && chroma_way_valid[k][w] && chroma_way_tag[k][w] == chroma_key(compare_pixel, k);
      end
      hit[4 + k] = chroma_match[k] != '0;
      hit_way[4 + k] = {chroma_match[k][2] || chroma_match[k][3], chroma_match[k][1] || chroma_match[k][3]};
    end
  end

  // ways that the pixel's hits add to, each once
  always_comb begin
    hit_luma = '0;
    hit_chroma = '0;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < LUMA_SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          hit_luma[s * WAYS + w] = hit_luma[s * WAYS + w] || (compare_luma_set[t][s] && luma_match[t][w]);
        end
      end
    end
    for (int k = 0; k < 9; k++) begin
      for (int s = 0; s < CHROMA_SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          hit_chroma[s * WAYS + w] = hit_chroma[s * WAYS + w] || (compare_chroma_set[k][s] && chroma_match[k][w]);
        end
      end
    end
  end

  // a compare is good only once the last allocation is in the tags
  assign resolve_free = !resolve_valid || (all_resolved && entry_ready);
  assign compare_move = compare_valid && resolve_free && !allocated;
  assign footprint_ready = !compare_valid || compare_move;

  always_ff @(posedge clk) begin
    if (footprint_valid && footprint_ready) begin
      compare_pixel <= footprint;
      compare_used <= used_tiles(footprint);
      for (int t = 0; t < 4; t++) begin
        compare_luma_set[t] <= LUMA_SETS'(1) << luma_set(footprint, t);
      end
      for (int k = 0; k < 9; k++) begin
        compare_chroma_set[k] <= CHROMA_SETS'(1) << chroma_set(footprint, k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_move) begin
      resolve_pixel <= compare_pixel;
      resolve_used <= compare_used;
      luma_same_column <= compare_pixel.luma_x[0][11:3] == compare_pixel.luma_x[1][11:3];
      luma_same_row <= compare_pixel.luma_y[0][11:3] == compare_pixel.luma_y[1][11:3];
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          chroma_same_column[i][j] <= compare_pixel.chroma_x[i][11:3] == compare_pixel.chroma_x[j][11:3];
          chroma_same_row[i][j] <= compare_pixel.chroma_y[i][11:3] == compare_pixel.chroma_y[j][11:3];
        end
      end
    end
  end

  // resolve stage: the first unresolved tile not yet picked is picked next
  assign unresolved = resolve_used & ~resolved;
  assign all_resolved = unresolved == '0;
  assign candidates = pick_valid ? unresolved & ~pick_same : unresolved;
  assign first = candidates & -candidates;
  assign first_chroma = first[3:0] == '0;

  always_comb begin
    first_luma_set = '0;
    first_chroma_set = '0;
    first_key = '0;
    first_tile_x = '0;
    first_tile_y = '0;
    for (int t = 0; t < 4; t++) begin
      if (first[t]) begin
        first_luma_set = luma_set(resolve_pixel, t);
        first_key = 20'(luma_key(resolve_pixel, t));
        first_tile_x = resolve_pixel.luma_x[t % 2][11:3];
        first_tile_y = resolve_pixel.luma_y[t / 2][11:3];
      end
    end
    for (int k = 0; k < 9; k++) begin
      if (first[4 + k]) begin
        first_chroma_set = chroma_set(resolve_pixel, k);
        first_key = chroma_key(resolve_pixel, k);
        first_tile_x = resolve_pixel.chroma_x[k % 3][11:3];
        first_tile_y = resolve_pixel.chroma_y[k / 3][11:3];
      end
    end
  end

  // tiles equal to the first one resolve with it
  always_comb begin
    first_same = '0;
    for (int t = 0; t < 4; t++) begin
      for (int u = 0; u < 4; u++) begin
        if (first[t] && (t % 2 == u % 2 || luma_same_column) && (t / 2 == u / 2 || luma_same_row)) begin
          first_same[u] = 1'b1;
        end
      end
    end
    for (int k = 0; k < 9; k++) begin
      for (int n = 0; n < 9; n++) begin
        if (first[4 + k] && chroma_same_column[k % 3][n % 3] && chroma_same_row[k / 3][n / 3]) begin
          first_same[4 + n] = 1'b1;
        end
      end
    end
  end

  // a pick waits one cycle, so its victim comes from registered state
  assign pick_load = compare_move || !pick_valid || allocate;

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_same <= first_same;
      pick_chroma <= first_chroma;
      pick_luma_set <= first_luma_set;
      pick_chroma_set <= first_chroma_set;
      pick_luma_select <= first_chroma ? '0 : LUMA_SETS'(1) << first_luma_set;
      pick_chroma_select <= first_chroma ? CHROMA_SETS'(1) << first_chroma_set : '0;
      pick_key <= first_key;
      pick_tile_x <= first_tile_x;
      pick_tile_y <= first_tile_y;
    end
  end

  // counts not yet updated still keep their ways from replacement
  always_comb begin
    for (int s = 0; s < LUMA_SLOTS; s++) begin
      luma_free[s] = luma_count_zero[s] && !luma_pending[s];
    end
    for (int s = 0; s < CHROMA_SLOTS; s++) begin
      chroma_free[s] = chroma_count_zero[s] && !chroma_pending[s];
    end
  end

  // round-robin victim of every set, then the picked set's one
  always_comb begin
    for (int s = 0; s < LUMA_SETS; s++) begin
      luma_victim[s] = round_robin(luma_free[s * WAYS +: WAYS], luma_pointer[s]);
    end
    for (int s = 0; s < CHROMA_SETS; s++) begin
      chroma_victim[s] = round_robin(chroma_free[s * WAYS +: WAYS], chroma_pointer[s]);
    end
    victim_select = '0;
    victim_found = 1'b0;
    for (int s = 0; s < LUMA_SETS; s++) begin
      victim_select = victim_select | ({WAYS{pick_luma_select[s]}} & luma_victim[s]);
      victim_found = victim_found || (pick_luma_select[s] && luma_free[s * WAYS +: WAYS] != '0);
    end
    for (int s = 0; s < CHROMA_SETS; s++) begin
      victim_select = victim_select | ({WAYS{pick_chroma_select[s]}} & chroma_victim[s]);
      victim_found = victim_found || (pick_chroma_select[s] && chroma_free[s * WAYS +: WAYS] != '0);
    end
  end

  assign victim = {victim_select[2] || victim_select[3], victim_select[1] || victim_select[3]};
  assign allocate = pick_valid && victim_found && fill_request_room;

  // slots allocated in this cycle, each without the set mux
  always_comb begin
    for (int s = 0; s < LUMA_SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        luma_allocate[s * WAYS + w] = pick_valid && fill_request_room && pick_luma_select[s] && luma_victim[s][w];
      end
    end
    for (int s = 0; s < CHROMA_SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        chroma_allocate[s * WAYS + w] = pick_valid && fill_request_room && pick_chroma_select[s] && chroma_victim[s][w];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (compare_move) begin
        resolved[t] <= hit[t];
        way[t] <= hit_way[t];
      end else if (allocate && pick_same[t]) begin
        resolved[t] <= 1'b1;
        way[t] <= victim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      allocated_chroma <= pick_chroma;
      allocated_set <= pick_chroma ? {2'b00, pick_chroma_set} : pick_luma_set;
      allocated_way <= victim;
      allocated_key <= pick_key;
      allocated_descriptor <= resolve_pixel.descriptor;
      allocated_tile_x <= pick_tile_x;
      allocated_tile_y <= pick_tile_y;
    end
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      compare_valid <= 1'b0;
      resolve_valid <= 1'b0;
      allocated <= 1'b0;
      pick_valid <= 1'b0;
      luma_pending <= '0;
      chroma_pending <= '0;
    end else begin
      if (footprint_ready) begin
        compare_valid <= footprint_valid;
      end
      if (resolve_free) begin
        resolve_valid <= compare_move;
      end
      allocated <= allocate;
      if (pick_load) begin
        pick_valid <= !compare_move && resolve_valid && candidates != '0;
      end
      luma_pending <= (compare_move ? hit_luma : '0) | luma_allocate;
      chroma_pending <= (compare_move ? hit_chroma : '0) | chroma_allocate;
    end
  end

  // tag writes
  always_ff @(posedge clk) begin
    if (allocated && !allocated_chroma) begin
      luma_tag[{allocated_set, allocated_way}] <= allocated_key[17:0];
    end
    if (allocated && allocated_chroma) begin
      chroma_tag[{allocated_set[1:0], allocated_way}] <= allocated_key;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      luma_tag_valid <= '0;
      luma_ready <= '0;
      luma_error <= '0;
      luma_pointer <= '0;
      chroma_tag_valid <= '0;
      chroma_ready <= '0;
      chroma_error <= '0;
      chroma_pointer <= '0;
    end else begin
      for (int s = 0; s < LUMA_SLOTS; s++) begin
        if (invalidate_valid && luma_tag[s][17:14] == invalidate_descriptor) begin
          luma_tag_valid[s] <= 1'b0;
        end
      end
      for (int s = 0; s < CHROMA_SLOTS; s++) begin
        if (invalidate_valid && chroma_tag[s][19:16] == invalidate_descriptor) begin
          chroma_tag_valid[s] <= 1'b0;
        end
      end
      // a victim loses its ready bit with the allocation, because its pixel
      // can reach the head through the queue bypass in the next cycle
      for (int s = 0; s < LUMA_SLOTS; s++) begin
        if (luma_allocate[s]) begin
          luma_ready[s] <= 1'b0;
          luma_error[s] <= 1'b0;
        end
      end
      for (int s = 0; s < CHROMA_SLOTS; s++) begin
        if (chroma_allocate[s]) begin
          chroma_ready[s] <= 1'b0;
          chroma_error[s] <= 1'b0;
        end
      end
      for (int s = 0; s < LUMA_SETS; s++) begin
        if (luma_allocate[s * WAYS +: WAYS] != '0) begin
          luma_pointer[s] <= {luma_victim[s][2] || luma_victim[s][3], luma_victim[s][1] || luma_victim[s][3]} + 2'd1;
        end
      end
      for (int s = 0; s < CHROMA_SETS; s++) begin
        if (chroma_allocate[s * WAYS +: WAYS] != '0) begin
          chroma_pointer[s] <= {chroma_victim[s][2] || chroma_victim[s][3], chroma_victim[s][1] || chroma_victim[s][3]} + 2'd1;
        end
      end
      if (allocated && !allocated_chroma) begin
        luma_tag_valid[{allocated_set, allocated_way}] <= 1'b1;
      end
      if (allocated && allocated_chroma) begin
        chroma_tag_valid[{allocated_set[1:0], allocated_way}] <= 1'b1;
      end
      if (fill_done_valid && !fill_done_chroma) begin
        luma_ready[fill_done_slot] <= 1'b1;
        luma_error[fill_done_slot] <= fill_done_error;
      end
      if (fill_done_valid && fill_done_chroma) begin
        chroma_ready[fill_done_slot[3:0]] <= 1'b1;
        chroma_error[fill_done_slot[3:0]] <= fill_done_error;
      end
    end
  end

  // reference counts
  always_comb begin
    for (int s = 0; s < LUMA_SLOTS; s++) begin
      luma_count_next[s] = luma_count[s] + 7'(luma_pending[s]) - 7'(release_luma[s]);
    end
    for (int s = 0; s < CHROMA_SLOTS; s++) begin
      chroma_count_next[s] = chroma_count[s] + 7'(chroma_pending[s]) - 7'(release_chroma[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cache_clear) begin
      luma_count <= '0;
      luma_count_zero <= '1;
      chroma_count <= '0;
      chroma_count_zero <= '1;
    end else begin
      luma_count <= luma_count_next;
      chroma_count <= chroma_count_next;
      for (int s = 0; s < LUMA_SLOTS; s++) begin
        luma_count_zero[s] <= luma_count_next[s] == '0;
      end
      for (int s = 0; s < CHROMA_SLOTS; s++) begin
        chroma_count_zero[s] <= chroma_count_next[s] == '0;
      end
    end
  end

  // fill request of the last allocation
  assign fill_request_valid = allocated;
  assign fill_request.chroma = allocated_chroma;
  assign fill_request.descriptor = allocated_descriptor;
  assign fill_request.tile_x = allocated_tile_x;
  assign fill_request.tile_y = allocated_tile_y;
  assign fill_request.slot = allocated_chroma ? {2'b00, allocated_set[1:0], allocated_way} : {allocated_set, allocated_way};

  // queue entry
  assign entry_valid = resolve_valid && all_resolved;

  always_comb begin
    entry.tag = resolve_pixel.tag;
    entry.profile = resolve_pixel.profile;
    entry.chroma_nearest = resolve_pixel.chroma_nearest;
    entry.plan = resolve_pixel.plan;
    entry.weight_x = resolve_pixel.weight_x;
    entry.weight_y = resolve_pixel.weight_y;
    for (int i = 0; i < 2; i++) begin
      entry.luma_x[i] = resolve_pixel.luma_x[i][4:0];
      entry.luma_y[i] = resolve_pixel.luma_y[i][4:0];
    end
    for (int t = 0; t < 4; t++) begin
      entry.luma_way[t] = way[t];
    end
    for (int i = 0; i < 3; i++) begin
      entry.chroma_x[i] = resolve_pixel.chroma_x[i][3:0];
      entry.chroma_y[i] = resolve_pixel.chroma_y[i][3:0];
    end
    for (int k = 0; k < 9; k++) begin
      entry.chroma_way[k] = way[4 + k];
    end
    entry.select_x0_high = resolve_pixel.select_x[0].high[0];
    entry.select_x0_weight = resolve_pixel.select_x[0].weight;
    entry.select_x1 = resolve_pixel.select_x[1];
    entry.select_y0_high = resolve_pixel.select_y[0].high[0];
    entry.select_y0_weight = resolve_pixel.select_y[0].weight;
    entry.select_y1 = resolve_pixel.select_y[1];
  end

endmodule
