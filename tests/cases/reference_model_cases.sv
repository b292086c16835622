module reference_model_cases;
  import reference_model::*;

  int failures;

  task automatic expect_equal(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
      failures++;
    end
  endtask

  initial begin
    int first;
    int second;
    int fraction;
    int lower;
    int upper;
    int weight;
    profile_t profile;
    descriptor_t descriptor;
    register_file_t file;
    expectation_t expectation;
    logic [15:0] word;
    failures = 0;
    memory_salt = 64'h0123_4567_89AB_CDEF;
    error_range_count = 0;

    // luma footprint, hand-computed from the interface's formulas
    luma_axis(22'd1536, 512, 0, first, second, fraction);
    expect_equal("u 1536 W 512 x0", first, 0);
    expect_equal("u 1536 W 512 x1", second, 1);
    expect_equal("u 1536 W 512 fx", fraction, 64);
    luma_axis(-22'sd5, 40, 0, first, second, fraction);
    expect_equal("negative clamp x0", first, 0);
    expect_equal("negative clamp x1", second, 0);
    expect_equal("negative clamp fx", fraction, 128);
    luma_axis(22'h3F_FFFF, 10, 1, first, second, fraction);
    expect_equal("wrap u -1 x0", first, 9);
    expect_equal("wrap u -1 x1", second, 0);
    expect_equal("wrap u -1 fx", fraction, 127);
    luma_axis(22'd0, 7, 1, first, second, fraction);
    expect_equal("wrap u 0 x0", first, 6);
    expect_equal("wrap u 0 x1", second, 0);
    expect_equal("wrap u 0 fx", fraction, 128);
    luma_axis(22'h10_0000, 33, 0, first, second, fraction);
    expect_equal("clamp u 1.0 x0", first, 32);
    expect_equal("clamp u 1.0 x1", second, 32);
    expect_equal("clamp u 1.0 fx", fraction, 128);

    // chroma positions
    chroma_axis(0, 2, 1, 5, 1, lower, upper, weight);
    expect_equal("midpoint 0 wrap lower", lower, 4);
    expect_equal("midpoint 0 wrap upper", upper, 0);
    expect_equal("midpoint 0 wrap weight", weight, 3);
    chroma_axis(0, 2, 1, 5, 0, lower, upper, weight);
    expect_equal("midpoint 0 clamp lower", lower, 0);
    expect_equal("midpoint 0 clamp upper", upper, 0);
    chroma_axis(5, 2, 0, 5, 0, lower, upper, weight);
    expect_equal("cosited 5 lower", lower, 2);
    expect_equal("cosited 5 upper", upper, 3);
    expect_equal("cosited 5 weight", weight, 2);
    chroma_axis(7, 4, 1, 9, 1, lower, upper, weight);
    expect_equal("422 row 7 lower", lower, 7);
    expect_equal("422 row 7 upper", upper, 7);
    expect_equal("422 row 7 weight", weight, 0);
    chroma_axis(33, 2, 0, 17, 1, lower, upper, weight);
    expect_equal("width 34 column 33 wrap upper", upper, 0);
    chroma_axis(33, 2, 0, 17, 0, lower, upper, weight);
    expect_equal("width 34 column 33 clamp upper", upper, 16);

    // chroma filter
    expect_equal("bilinear", filter_chroma(100, 200, 300, 400, 1, 3, 0), 275);
    expect_equal("nearest low x high y", filter_chroma(100, 200, 300, 400, 1, 3, 1), 300);
    expect_equal("nearest at two", filter_chroma(100, 200, 300, 400, 2, 2, 1), 400);

    // conversion
    profile.y_offset = 64;
    profile.coefficient = '{1192, 0, 1836, 1192, -218, -546, 1192, 2163, 0};
    profile.offset = '{0, 0, 0};
    expect_equal("convert r", convert_channel(profile, 0, 500, 600, 400), 307);
    expect_equal("convert g", convert_channel(profile, 1, 500, 600, 400), 549);
    expect_equal("convert b", convert_channel(profile, 2, 500, 600, 400), 693);
    expect_equal("convert clamp high", convert_channel(profile, 2, 1023, 1023, 512), 1023);
    expect_equal("convert clamp low", convert_channel(profile, 0, 0, 0, 0), 0);
    profile.y_offset = 1000;
    profile.coefficient = '{1, 0, 0, 0, 0, 0, 0, 0, 0};
    profile.offset = '{5, 0, 0};
    expect_equal("convert floor of a negative sum", convert_channel(profile, 0, 0, 512, 512), 4);

    // RGB filter
    expect_equal("blend", blend(100, 200, 300, 400, 64, 192), 8800);

    // registers
    register_reset(file);
    register_write(file, 12'h100, 32'hFFFF_FFFF);
    register_write(file, 12'h114, 32'hFFFF_FFFF);
    register_write(file, 12'h110, 32'hFFFF_FFFF);
    register_write(file, 12'h118, 32'hFFFF_FFFF);
    register_write(file, 12'h404, 32'h0000_2000);
    register_write(file, 12'h42B, 32'h0000_0400);
    register_write(file, 12'h400, 32'hFFFF_FFFF);
    register_write(file, 12'h000, 32'h0);
    expect_equal("LUMA_BASE_LO mask", register_read(file, 12'h100), 32'hFFFF_FF80);
    expect_equal("MODE mask", register_read(file, 12'h114), 32'h0000_033F);
    expect_equal("SIZE mask", register_read(file, 12'h110), 32'h0FFF_0FFF);
    expect_equal("unmapped 118", register_read(file, 12'h118), 0);
    expect_equal("Y_OFFSET mask", register_read(file, 12'h400), 32'h3FF);
    expect_equal("ID", register_read(file, 12'h000), 32'h4754_5801);
    profile = profile_from_registers(file, 0);
    expect_equal("coefficient -8192", profile.coefficient[0], -8192);
    expect_equal("offset -1024", profile.offset[0], -1024);
    descriptor = descriptor_from_registers(file, 0);
    expect_equal("width from SIZE", descriptor.width, 4096);
    expect_equal("profile from MODE", descriptor.profile, 3);

    // texture layout
    descriptor.luma_base = 40'h12_3456_7880;
    descriptor.chroma_base = 40'hAB_CDEF_0100;
    descriptor.width = 100;
    descriptor.height = 100;
    descriptor.format_422 = 0;
    expect_equal("luma tile (2,2) of width 100", luma_tile(descriptor, 20, 17), {1'b0, 40'h12_3456_7880 + 40'd3584});
    expect_equal("chroma tile (1,1) of width 100", chroma_tile(descriptor, 9, 10), {1'b1, 40'hAB_CDEF_0100 + 40'd2048});
    word = memory_halfword(40'h12_3456_7880 + 40'd3608);
    expect_equal("luma sample (20,17)", luma_sample(descriptor, 20, 17), word[15:6]);
    descriptor.luma_base = 40'hFF_FFFF_FF80;
    expect_equal("tile address wraps at 2^40", luma_tile(descriptor, 8, 0), {1'b0, 40'h0});

    // a whole pixel at a texel centre returns 32 times that texel's red
    descriptor = descriptor_from_registers(file, 0);
    descriptor.luma_base = 40'h40_0000;
    descriptor.width = 16;
    descriptor.height = 16;
    descriptor.wrap_u = 0;
    descriptor.wrap_v = 0;
    profile.y_offset = 0;
    profile.coefficient = '{1024, 0, 0, 0, 0, 0, 0, 0, 0};
    profile.offset = '{0, 0, 0};
    expectation = expected_result(descriptor, profile, make_request(coordinate_at(9, 0, 16), coordinate_at(3, 0, 16), 0, 16'hBEEF));
    word = memory_halfword(40'h40_0000 + 40'd128 + 40'd48 + 40'd2);
    expect_equal("pixel red", expectation.data[14:0], 32 * word[15:6]);
    expect_equal("pixel tag", expectation.data[63:48], 16'hBEEF);
    expect_equal("pixel fx", expectation.footprint.fx, 0);
    expect_equal("pixel x0", expectation.footprint.x[0], 9);
    expect_equal("pixel tiles", expectation.tile_count, 2);

    if (failures == 0) begin
      $display("reference model cases pass");
    end else begin
      $display("reference model cases: %0d failures", failures);
    end
    $finish;
  end

endmodule
