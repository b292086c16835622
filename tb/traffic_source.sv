package bench_traffic;
  import reference_model::*;

  function automatic profile_t video_profile();
    profile_t profile;
    profile.y_offset = 64;
    profile.coefficient = '{1192, 0, 1836, 1192, -218, -546, 1192, 2163, 0};
    profile.offset = '{0, 0, 0};
    return profile;
  endfunction

  // every channel depends on all of Y, Cb and Cr, with little clamping
  function automatic profile_t mixing_profile();
    profile_t profile;
    profile.y_offset = 40;
    profile.coefficient = '{700, 180, 260, 650, -150, 210, 720, 240, -170};
    profile.offset = '{60, 150, 40};
    return profile;
  endfunction

  class traffic_source;
    logic [63:0] state;
    descriptor_t descriptors [DESCRIPTORS];
    logic [63:0] requests [$];
    int tag;
    int walk_x;
    int walk_y;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
      tag = 0;
      walk_x = 0;
      walk_y = 0;
    endfunction

    function logic [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(word() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int random_coordinate();
      return range(-(1 << 21), (1 << 21) - 1);
    endfunction

    // a position within a texel or two of an edge, or anywhere
    function int edge_coordinate(int size);
      int texel;
      case (below(4))
        0: texel = range(-2, 1);
        1: texel = size - 2 + below(4);
        2: texel = below(size);
        default: return random_coordinate();
      endcase
      return coordinate_at(texel, below(256), size);
    endfunction

    function void send(int u, int v, int descriptor);
      requests.push_back(make_request(u, v, descriptor, tag));
      tag++;
    endfunction

    function void send_random(int descriptor, int edge_percent);
      descriptor_t d;
      d = descriptors[descriptor];
      if (chance(edge_percent)) begin
        send(edge_coordinate(d.width), edge_coordinate(d.height), descriptor);
      end else begin
        send(random_coordinate(), random_coordinate(), descriptor);
      end
    endfunction

    // a walk across the texture, as neighbouring pixels of a shader give
    function void send_walk(int descriptor);
      descriptor_t d;
      d = descriptors[descriptor];
      walk_x = walk_x + range(-300, 900);
      walk_y = walk_y + range(-300, 300);
      if (chance(2)) begin
        walk_x = below(d.width * 256);
        walk_y = below(d.height * 256);
      end
      send(coordinate_at(walk_x / 256, walk_x % 256, d.width), coordinate_at(walk_y / 256, walk_y % 256, d.height), descriptor);
    endfunction

    function void send_mixed(int descriptor_count, int count);
      for (int i = 0; i < count; i++) begin
        if (below(3) == 0) begin
          send_random(below(descriptor_count), 50);
        end else begin
          send_walk(below(descriptor_count));
        end
      end
    endfunction

    function void send_texel(int descriptor, int x, int y, int offset_x, int offset_y);
      descriptor_t d;
      d = descriptors[descriptor];
      send(coordinate_at(x, offset_x, d.width), coordinate_at(y, offset_y, d.height), descriptor);
    endfunction

    // every texel position around the corner and along both seams
    function void send_seams(int descriptor);
      descriptor_t d;
      int offsets [5][2];
      int rows [6];
      offsets = '{'{64, 64}, '{200, 130}, '{0, 0}, '{255, 255}, '{128, 0}};
      d = descriptors[descriptor];
      for (int y = -3; y < 3; y++) begin
        for (int x = -3; x < 3; x++) begin
          for (int k = 0; k < 5; k++) begin
            send_texel(descriptor, x < 0 ? d.width + x : x, y < 0 ? d.height + y : y, offsets[k][0], offsets[k][1]);
          end
        end
      end
      send_texel(descriptor, -1, -1, 96, 160);
      send_texel(descriptor, d.width, d.height, 32, 224);
      rows = '{0, d.height / 3, d.height / 2, 2 * d.height / 3, d.height - 1, below(d.height)};
      for (int r = 0; r < 6; r++) begin
        for (int x = -3; x < 3; x++) begin
          send_texel(descriptor, x < 0 ? d.width + x : x, rows[r], 80, below(256));
          send_texel(descriptor, rows[r] % d.width, x < 0 ? d.height + x : x, below(256), 176);
        end
      end
    endfunction

    // a pixel at each texel of the texture, so that every tile becomes resident
    function void send_every_texel(int descriptor);
      descriptor_t d;
      d = descriptors[descriptor];
      for (int y = 0; y < d.height; y++) begin
        for (int x = 0; x < d.width; x++) begin
          send_texel(descriptor, x, y, 64, 64);
        end
      end
    endfunction

    // resident pixels whose chroma footprint spans the given number of rows
    function void send_rows(int descriptor, int rows, int count);
      descriptor_t d;
      logic [63:0] request;
      int sent;
      d = descriptors[descriptor];
      sent = 0;
      while (sent < count) begin
        request = make_request(coordinate_at(range(2, d.width - 4), below(256), d.width),
                               coordinate_at(range(2, d.height - 4), below(256), d.height), descriptor, tag);
        if (footprint_of(d, request).chroma_row_count == rows) begin
          requests.push_back(request);
          tag++;
          sent++;
        end
      end
    endfunction

    function descriptor_t make_descriptor(int index, int width, int height, bit format_422, bit siting_x_mid,
                                          bit siting_y_mid, bit wrap_u, bit wrap_v, bit nearest, int profile);
      descriptor_t descriptor;
      descriptor.luma_base = (40'(index) << 35) | (40'd1 << 30) | (40'(below(1 << 16)) << 7);
      descriptor.chroma_base = (40'(index) << 35) | (40'd1 << 33) | (40'(below(1 << 16)) << 8);
      descriptor.width = width;
      descriptor.height = height;
      descriptor.format_422 = format_422;
      descriptor.siting_x_mid = siting_x_mid;
      descriptor.siting_y_mid = siting_y_mid;
      descriptor.wrap_u = wrap_u;
      descriptor.wrap_v = wrap_v;
      descriptor.chroma_nearest = nearest;
      descriptor.profile = profile;
      return descriptor;
    endfunction

    function descriptor_t random_descriptor(int index, int max_size);
      return make_descriptor(index, range(1, max_size), range(1, max_size / 2), below(2), below(2), below(2),
                             below(2), below(2), below(2), below(PROFILES));
    endfunction

    function profile_t random_profile(bit wide);
      profile_t profile;
      profile.y_offset = below(1024);
      for (int n = 0; n < 9; n++) begin
        profile.coefficient[n] = wide ? range(-8192, 8191) : range(-1500, 1500);
      end
      for (int k = 0; k < 3; k++) begin
        profile.offset[k] = wide ? range(-1024, 1023) : range(-200, 600);
      end
      return profile;
    endfunction
  endclass

endpackage
