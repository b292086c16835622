module glenboro_tex_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import reference_model::*;
  import bench_traffic::*;

  // the block's default number of conversion lanes
  localparam int LANES = 2;
  localparam int L1_LATENCY = 24;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 40000;
  localparam int RESOLUTION_MARGIN_NS = 30;
  localparam logic [31:0] IDCODE = 32'h1A7E_0A5B;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BIST_MODE = 4'b1010;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam int BACKGROUNDS = 7;

  // cycles of a BIST run on an idle block, over every background and over background 0 alone
  localparam int BIST_FULL_CYCLES = 17_998;
  localparam int BIST_ZERO_CYCLES = 2_584;

  // the specification's bound from request to result for a resident two-row footprint
  localparam int RESIDENT_LATENCY_LIMIT = 24;

  // two lanes issue at most every second cycle
  localparam int LANE_ISSUE_CYCLES = 4 / LANES;
  localparam int PATTERN_PIXELS = 150;
  localparam int PATTERN_BURSTS = 12;

  // clk cycles from the update of start to req_ready low: the two-stage
  // synchronizer and the drain's hold, with margin
  localparam int BIST_START_LIMIT = 20;

  typedef struct {
    logic [63:0] request;
    expectation_t old_expectation;
    expectation_t new_expectation;
    bit ambiguous;
    int serial;
    longint accept_cycle;
  } pending_t;

  // clocks and resets

  real clk_period;
  real cfg_period;
  real tck_period;
  real drive_delay;
  real cfg_drive_delay;
  logic clk;
  logic cfg_clk;
  logic tap_tck;
  logic rst_n;
  logic cfg_rst_n;
  logic tap_trst_n;

  // block ports

  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  glenboro_tex dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .tap_tck     (tap_tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (tap_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // L1 model

  int          l1_latency;
  logic [39:0] l1_slow_address;
  int          l1_slow_latency;
  int          l1_arready_stall;
  int          l1_rvalid_stall;
  bit          l1_interleave;
  logic [63:0] l1_seed;
  bit          core_checks;
  bit          planes_overlap;
  int          l1_errors;
  int          l1_bursts;
  int          l1_luma_bursts;
  int          l1_chroma_bursts;
  int          l1_beats;
  int          l1_outstanding;
  int          l1_outstanding_peak;

  l1_memory u_l1 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arid              (axi_arid),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rid               (axi_rid),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .latency               (l1_latency),
    .slow_address          (l1_slow_address),
    .slow_latency          (l1_slow_latency),
    .arready_stall_percent (l1_arready_stall),
    .rvalid_stall_percent  (l1_rvalid_stall),
    .interleave            (l1_interleave),
    .seed                  (l1_seed),
    .checks_enabled        (core_checks),
    .planes_overlap        (planes_overlap),
    .error_count           (l1_errors),
    .burst_count           (l1_bursts),
    .luma_burst_count      (l1_luma_bursts),
    .chroma_burst_count    (l1_chroma_bursts),
    .beat_count            (l1_beats),
    .outstanding           (l1_outstanding),
    .outstanding_peak      (l1_outstanding_peak)
  );

  // bench state

  string       test_name;
  bit          trace;
  int          seed;
  traffic_source traffic;
  int          error_count;
  int          error_limit;
  longint      cycle;
  longint      cycle_limit;

  register_file_t config_now;
  register_file_t config_old;
  register_file_t config_new;
  bit             window_open;
  int             window_serial;
  logic [11:0]    window_address;
  logic [31:0]    window_data;
  bit             window_switched [int];

  pending_t    pending [$];
  int          needed_tiles [tile_key_t];
  int          request_gap_percent;
  int          res_ready_percent;
  bit          res_ready_low;

  logic        core_sync_first;
  logic        core_sync_second;
  logic        cfg_sync_first;
  logic        cfg_sync_second;
  bit          cfg_checks;
  bit          result_waiting;
  logic [63:0] result_held;
  bit          cfg_ack_previous;
  logic [31:0] cfg_rdata_previous;

  longint      accepted_count;
  longint      result_count;
  longint      first_accept_cycle;
  longint      first_result_cycle;
  longint      last_result_cycle;
  longint      last_progress_cycle;
  longint      request_stall_cycles;
  longint      result_idle_cycles;
  longint      flush_count;
  longint      last_fill_cycle;
  int          fill_error_results;
  int          latency_max;
  int          latency_min;
  int          ambiguous_results;

  // register port state
  bit          access_active;
  bit          access_write;
  bit          access_acknowledged;
  bit          access_cut;
  bit          access_crossed_core_reset;
  realtime     core_reset_fall_time;
  bit          resolve_by_read;
  register_file_t config_at_access;

  // BIST observation
  bit          bist_watch;
  longint      bist_start_cycle;
  bit          bist_zero_only;
  int          bist_case;
  int          bist_fault_runs;
  int          bist_part;
  int          bist_parts;
  longint      bist_accepts [$];
  longint      bist_results [$];

  // request and result handshakes of a measured batch
  bit          record_results;
  longint      recorded_accepts [$];
  longint      recorded_results [$];


  // clocks

  initial begin
    clk = 1'b0;
    clk_period = 0.8889;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_period = 5.0;
    #1.3;
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // a stop holds TCK low, and its next rising edge comes when the stop ends
  bit          tck_stopped;

  initial begin
    tap_tck = 1'b0;
    tck_period = 20.0;
    #3.7;
    forever begin
      #(tck_period / 2.0);
      if (!tap_tck) begin
        wait (!tck_stopped);
      end
      tap_tck = ~tap_tck;
    end
  end

  // reporting

  function automatic void fail(string message);
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    error_count++;
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(logic [63:0] data);
    return $sformatf("r %0d g %0d b %0d err %0d tag %h", data[14:0], data[29:15], data[44:30], data[45], data[63:48]);
  endfunction

  function automatic string describe_request(logic [63:0] request, expectation_t expectation, const ref register_file_t file);
    footprint_t f;
    descriptor_t d;
    f = expectation.footprint;
    d = descriptor_from_registers(file, int'(request[47:44]));
    return $sformatf("u %h v %h desc %0d (%0dx%0d %s mode %h luma %h chroma %h) tag %h: x %0d,%0d y %0d,%0d fx %0d fy %0d chroma columns %0d,%0d,%0d rows %0d,%0d,%0d",
                     request[21:0], request[43:22], request[47:44], d.width, d.height, d.format_422 ? "4:2:2" : "4:2:0",
                     file[('h114 + 'h20 * request[47:44]) / 4], d.luma_base, d.chroma_base, request[63:48],
                     f.x[0], f.x[1], f.y[0], f.y[1], f.fx, f.fy,
                     f.chroma_columns[0], f.chroma_column_count > 1 ? f.chroma_columns[1] : -1, f.chroma_column_count > 2 ? f.chroma_columns[2] : -1,
                     f.chroma_rows[0], f.chroma_row_count > 1 ? f.chroma_rows[1] : -1, f.chroma_row_count > 2 ? f.chroma_rows[2] : -1);
  endfunction

  task automatic finish_bench();
    int total;
    total = error_count + l1_errors;
    $display("SUMMARY test %s: %0d requests, %0d results, %0d fills, %0d beats, %0d resets of the core, %0d cycles",
             test_name, accepted_count, result_count, l1_bursts, l1_beats, flush_count, cycle);
    if (total != 0) begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // expected results

  function automatic expectation_t expect_from(const ref register_file_t file, input logic [63:0] request);
    descriptor_t descriptor;
    profile_t profile;
    descriptor = descriptor_from_registers(file, int'(request[47:44]));
    profile = profile_from_registers(file, descriptor.profile);
    return calculator::compute(descriptor, profile, request);
  endfunction

  function automatic void count_tiles(expectation_t expectation, int delta);
    for (int i = 0; i < expectation.tile_count; i++) begin
      if (needed_tiles.exists(expectation.tiles[i])) begin
        needed_tiles[expectation.tiles[i]] += delta;
        if (needed_tiles[expectation.tiles[i]] <= 0) begin
          needed_tiles.delete(expectation.tiles[i]);
        end
      end else if (delta > 0) begin
        needed_tiles[expectation.tiles[i]] = delta;
      end
    end
  endfunction

  function automatic void release_entry(pending_t entry);
    count_tiles(entry.old_expectation, -1);
    if (entry.ambiguous) begin
      count_tiles(entry.new_expectation, -1);
    end
  endfunction

  function automatic void accept_request(logic [63:0] request);
    pending_t entry;
    entry.request = request;
    entry.accept_cycle = cycle;
    entry.ambiguous = window_open;
    entry.serial = window_serial;
    if (window_open) begin
      entry.old_expectation = expect_from(config_old, request);
      entry.new_expectation = expect_from(config_new, request);
      count_tiles(entry.new_expectation, 1);
    end else begin
      entry.old_expectation = expect_from(config_now, request);
      entry.new_expectation = entry.old_expectation;
    end
    count_tiles(entry.old_expectation, 1);
    pending.push_back(entry);
    accepted_count++;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    last_progress_cycle = cycle;
    if (bist_watch) begin
      bist_accepts.push_back(cycle);
    end
  endfunction

  // fill history of every tile, for the messages of a mismatch
  longint      fill_requested [tile_key_t];
  longint      fill_completed [tile_key_t];
  tile_key_t   fill_by_id [16];

  function automatic string fill_history(expectation_t expectation, longint accepted);
    string text;
    tile_key_t tile;
    text = "; tiles";
    for (int i = 0; i < expectation.tile_count; i++) begin
      tile = expectation.tiles[i];
      text = {text, $sformatf(" %s %h", tile[40] ? "chroma" : "luma", tile[39:0])};
      if (fill_requested.exists(tile)) begin
        text = {text, $sformatf(" (fill requested %0d cycles from the acceptance", fill_requested[tile] - accepted)};
        if (fill_completed.exists(tile)) begin
          text = {text, $sformatf(", last beat at %0d)", fill_completed[tile] - accepted)};
        end else begin
          text = {text, ", last beat not yet)"};
        end
      end
    end
    return text;
  endfunction

  // on a mismatch, name the profile whose settings would give the result
  function automatic string other_profiles(logic [63:0] request, logic [63:0] actual);
    descriptor_t descriptor;
    string text;
    text = "";
    descriptor = descriptor_from_registers(config_now, int'(request[47:44]));
    for (int p = 0; p < PROFILES; p++) begin
      if (calculator::compute(descriptor, profile_from_registers(config_now, p), request).data == actual) begin
        text = {text, $sformatf(" (the result of profile %0d)", p)};
      end
    end
    return text;
  endfunction

  function automatic void check_result(logic [63:0] actual);
    pending_t entry;
    bit match_old;
    bit match_new;
    int latency;
    if (pending.size() == 0) begin
      fail($sformatf("result with no request outstanding: %s", describe(actual)));
      return;
    end
    entry = pending.pop_front();
    release_entry(entry);
    latency = int'(cycle - entry.accept_cycle);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (actual[47:46] != 2'b00) begin
      fail($sformatf("reserved result bits %b", actual[47:46]));
    end
    if (actual[63:48] != entry.request[63:48]) begin
      fail($sformatf("result tag %h, expected %h (results out of order or lost)", actual[63:48], entry.request[63:48]));
      return;
    end
    if (actual[45] && actual[44:0] != '0) begin
      fail($sformatf("fill_error with nonzero colour: %s", describe(actual)));
    end
    if (actual[45]) begin
      fill_error_results++;
    end
    match_old = (actual == entry.old_expectation.data);
    match_new = (actual == entry.new_expectation.data);
    if (!entry.ambiguous) begin
      if (!match_old) begin
        fail($sformatf("result %s, expected %s (request accepted at cycle %0d) for %s%s%s", describe(actual),
                       describe(entry.old_expectation.data), entry.accept_cycle,
                       describe_request(entry.request, entry.old_expectation, config_now), other_profiles(entry.request, actual),
                       fill_history(entry.old_expectation, entry.accept_cycle)));
      end
      return;
    end
    ambiguous_results++;
    if (match_old && match_new) begin
      return;
    end
    if (match_new) begin
      window_switched[entry.serial] = 1;
      return;
    end
    if (match_old) begin
      if (window_switched.exists(entry.serial)) begin
        fail($sformatf("result %s uses the old settings after an earlier request used the new ones", describe(actual)));
      end
      return;
    end
    fail($sformatf("result %s matches neither the old settings %s nor the new %s (request accepted at cycle %0d during a write) for %s",
                   describe(actual), describe(entry.old_expectation.data), describe(entry.new_expectation.data), entry.accept_cycle,
                   describe_request(entry.request, entry.old_expectation, config_now), fill_history(entry.old_expectation, entry.accept_cycle)));
  endfunction

  function automatic void check_fill(logic [39:0] address, logic [7:0] length);
    tile_key_t tile;
    tile = {length == 8'd15, address};
    last_fill_cycle = cycle;
    if (!needed_tiles.exists(tile)) begin
      fail($sformatf("fill of %s tile %h that no outstanding request uses", length == 8'd15 ? "chroma" : "luma", address));
    end
  endfunction

  // two descriptors whose planes share addresses may each fetch the same tile
  function automatic bit overlap_in(const ref register_file_t file);
    descriptor_t a;
    descriptor_t b;
    longint a_size;
    longint b_size;
    logic [39:0] ahead;
    logic [39:0] behind;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      a = descriptor_from_registers(file, i);
      for (int j = i + 1; j < DESCRIPTORS; j++) begin
        b = descriptor_from_registers(file, j);
        for (int plane = 0; plane < 2; plane++) begin
          a_size = plane == 0 ? longint'((a.width + 7) / 8) * ((a.height + 7) / 8) * 128
                              : longint'((chroma_width(a) + 7) / 8) * ((chroma_height(a) + 7) / 8) * 256;
          b_size = plane == 0 ? longint'((b.width + 7) / 8) * ((b.height + 7) / 8) * 128
                              : longint'((chroma_width(b) + 7) / 8) * ((chroma_height(b) + 7) / 8) * 256;
          ahead = plane == 0 ? b.luma_base - a.luma_base : b.chroma_base - a.chroma_base;
          behind = plane == 0 ? a.luma_base - b.luma_base : a.chroma_base - b.chroma_base;
          if (longint'(ahead) < a_size || longint'(behind) < b_size) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void update_overlap();
    planes_overlap = overlap_in(config_now) || (window_open && (overlap_in(config_old) || overlap_in(config_new)));
  endfunction

  // the block's reset begins at its second edge: every accepted request is dropped
  function automatic void flush_core();
    while (pending.size() > 0) begin
      release_entry(pending.pop_front());
    end
    result_waiting = 0;
    flush_count++;
    last_progress_cycle = cycle;
    register_reset(config_now);
    if (window_open) begin
      register_reset(config_old);
      register_reset(config_new);
      register_write(config_new, window_address, window_data);
    end
    update_overlap();
    bist_watch = 0;
  endfunction

  // core monitor

  always @(posedge clk) begin
    logic first;
    logic second;

    // in test mode the reset pin reaches the block through one register instead of two
    first = test_mode ? rst_n : core_sync_first;
    second = test_mode ? core_sync_first : core_sync_second;
    cycle++;

    if (core_checks && !second) begin
      if (req_ready !== 1'b0) begin
        fail("req_ready high while the block is in reset");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid high while the block is in reset");
      end
      if (axi_rready !== 1'b0) begin
        fail("axi_rready high while the block is in reset");
      end
    end

    if (core_checks && second) begin
      if (axi_arvalid && axi_arready) begin
        check_fill(axi_araddr, axi_arlen);
        fill_by_id[axi_arid] = {axi_arlen == 8'd15, axi_araddr};
        fill_requested[fill_by_id[axi_arid]] = cycle;
        fill_completed.delete(fill_by_id[axi_arid]);
      end
      if (axi_rvalid && axi_rready && axi_rlast) begin
        fill_completed[fill_by_id[axi_rid]] = cycle;
      end
      if (req_valid && req_ready) begin
        accept_request(req_data);
        if (record_results) begin
          recorded_accepts.push_back(cycle);
        end
      end
      if (req_valid && !req_ready) begin
        request_stall_cycles++;
      end
      if (result_waiting) begin
        if (res_valid !== 1'b1) begin
          fail("res_valid withdrawn before its handshake");
        end else if (res_data !== result_held) begin
          fail($sformatf("res_data changed while waiting: %s, then %s", describe(result_held), describe(res_data)));
        end
      end
      if (res_valid && res_ready) begin
        check_result(res_data);
        result_count++;
        if (first_result_cycle < 0) begin
          first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        last_progress_cycle = cycle;
        if (bist_watch) begin
          bist_results.push_back(cycle);
        end
        if (record_results) begin
          recorded_results.push_back(cycle);
        end
      end else if (pending.size() > 0) begin
        result_idle_cycles++;
      end
      result_waiting = res_valid && !res_ready;
      result_held = res_data;
      if ((res_valid !== 1'b0 && res_valid !== 1'b1) || (req_ready !== 1'b0 && req_ready !== 1'b1)) begin
        fail("handshake output unknown out of reset");
      end
    end

    if (core_checks && second && !first) begin
      flush_core();
    end
    if (!second && first && rst_n) begin
      core_checks = 1;
    end

    core_sync_second = core_sync_first;
    core_sync_first = rst_n;

    // watchdogs
    if (core_checks && (pending.size() > 0 || req_valid) && cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d results outstanding", STALL_LIMIT, pending.size()));
      finish_bench();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // outputs change only at the clock edge, so none depends on an input in the same cycle;
  // axi_rready is left out, since AXI4 lets it follow axi_rvalid
  realtime last_clk_edge;
  realtime last_cfg_edge;
  realtime last_tck_fall;

  always @(posedge clk) last_clk_edge = $realtime;
  always @(posedge cfg_clk) last_cfg_edge = $realtime;
  always @(negedge tap_tck) last_tck_fall = $realtime;

  always @(req_ready or res_valid or res_data or axi_araddr or axi_arlen or axi_arid) begin
    if (core_checks && $realtime != last_clk_edge) begin
      fail("a core output changed between clock edges");
    end
  end

  always @(axi_arvalid) begin
    if (core_checks && rst_n && $realtime != last_clk_edge) begin
      fail("axi_arvalid changed between clock edges");
    end
  end

  always @(cfg_ack or cfg_rdata) begin
    if (cfg_checks && cfg_rst_n && $realtime != last_cfg_edge) begin
      fail("a register port output changed between cfg_clk edges");
    end
  end

  always @(tap_tdo) begin
    if (cfg_checks && tap_trst_n && $realtime != last_tck_fall) begin
      fail("tap_tdo changed away from a falling tap_tck");
    end
  end

  // request and result drivers

  initial begin
    bit taken;
    forever begin
      @(posedge clk);
      taken = req_valid && req_ready;
      #(drive_delay);
      if (taken) begin
        req_valid = 1'b0;
      end
      if (!req_valid && traffic.requests.size() > 0 && !traffic.chance(request_gap_percent)) begin
        req_data = traffic.requests.pop_front();
        req_valid = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      res_ready = !res_ready_low && traffic.chance(res_ready_percent);
    end
  end

  // register port monitor

  always @(posedge cfg_clk) begin
    logic first;
    logic second;
    first = test_mode ? cfg_rst_n : cfg_sync_first;
    second = test_mode ? cfg_sync_first : cfg_sync_second;
    if (cfg_checks && !second && cfg_ack !== 1'b0) begin
      fail("cfg_ack high while the register port is in reset");
    end
    if (cfg_checks && second) begin
      if (!cfg_ack && cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      end
      if (cfg_ack && cfg_ack_previous && !access_write && cfg_rdata !== cfg_rdata_previous) begin
        fail("cfg_rdata changed while cfg_ack is high");
      end
    end
    if (!second && first && cfg_rst_n) begin
      cfg_checks = 1;
    end
    cfg_ack_previous = cfg_ack;
    cfg_rdata_previous = cfg_rdata;
    cfg_sync_second = cfg_sync_first;
    cfg_sync_first = cfg_rst_n;
  end

  // the write takes effect for requests accepted after its acknowledge
  always @(posedge cfg_ack) begin
    if (cfg_checks && cfg_rst_n && !access_active) begin
      fail("cfg_ack rose with no access in progress");
    end
    if (cfg_checks && access_active && !access_cut && !access_acknowledged) begin
      access_acknowledged = 1;
      if (access_write && window_open && !resolve_by_read) begin
        if (access_crossed_core_reset && $realtime - core_reset_fall_time < RESOLUTION_MARGIN_NS) begin
          resolve_by_read = 1;
        end else begin
          config_now = config_new;
          window_open = 0;
          update_overlap();
        end
      end
    end
  end

  task automatic raw_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = 32'd0;
    waited = 0;
    while (!(cfg_rst_n && cfg_ack === 1'b0)) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000) begin
        fail("register port never returned to idle");
        finish_bench();
      end
    end
    if (waited > 0) begin
      #(cfg_drive_delay);
    end
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = data;
    @(posedge cfg_clk);
    #(cfg_drive_delay);
    if (!cfg_rst_n) begin
      return;
    end
    config_at_access = config_now;
    access_active = 1;
    access_write = write;
    access_acknowledged = 0;
    access_cut = 0;
    access_crossed_core_reset = 0;
    if (write) begin
      if (!window_open) begin
        config_old = config_now;
        config_new = config_now;
        register_write(config_new, address, data);
        window_serial++;
        window_address = address;
        window_data = data;
        window_open = 1;
        update_overlap();
      end
    end
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        finish_bench();
      end
    end while (cfg_ack !== 1'b1 && !access_cut);
    if (access_cut) begin
      return;
    end
    read_data = cfg_rdata;
    #(cfg_drive_delay);
    if (access_cut) begin
      completed = 1;
      return;
    end
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack !== 1'b0 && !access_cut);
    access_active = 0;
    completed = 1;
  endtask

  // a write that a reset cut off is judged by reading its register back
  task automatic resolve_write();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    raw_access(0, window_address, 32'd0, value, completed);
    old_value = register_read(config_old, window_address);
    new_value = register_read(config_new, window_address);
    if (value == new_value) begin
      config_now = config_new;
    end else if (value == old_value) begin
      config_now = config_old;
    end else begin
      fail($sformatf("register %h reads %h after an interrupted write, expected %h or %h", window_address, value, old_value, new_value));
      config_now = config_new;
    end
    window_open = 0;
    resolve_by_read = 0;
    update_overlap();
  endtask

  // one process carries out every access, so that its code is compiled once
  bit          call_pending;
  bit          call_write;
  logic [11:0] call_address;
  logic [31:0] call_data;
  logic [31:0] call_result;
  bit          call_completed;

  initial begin
    call_pending = 0;
    forever begin
      wait (call_pending);
      serve_access(call_write, call_address, call_data, call_result, call_completed);
      call_pending = 0;
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    call_write = write;
    call_address = address;
    call_data = data;
    call_pending = 1;
    wait (!call_pending);
    read_data = call_result;
    completed = call_completed;
  endtask

  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    logic [31:0] expected;
    logic [31:0] previous_value;
    if (resolve_by_read) begin
      resolve_write();
    end
    raw_access(write, address, data, read_data, completed);
    if (trace) begin
      $display("trace %0t cycle %0d: %s %h %h%s", $realtime, cycle, write ? "write" : "read", address, write ? data : read_data,
               completed ? "" : " cut off");
    end
    if (!completed || write || !cfg_checks) begin
      return;
    end
    if (address[11:2] == 10'd1) begin
      if (read_data[31:2] != 0) begin
        fail($sformatf("STATUS reads %h", read_data));
      end
      return;
    end
    expected = register_read(config_now, address);
    previous_value = register_read(config_at_access, address);
    if (read_data == expected) begin
      return;
    end
    if (access_crossed_core_reset && $realtime - core_reset_fall_time < 2 * RESOLUTION_MARGIN_NS && read_data == previous_value) begin
      return;
    end
    fail($sformatf("register %h reads %h, expected %h", address, read_data, expected));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    register_access(1, address, data, ignored, completed);
    if (!completed) begin
      fail($sformatf("write to %h did not complete", address));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit completed;
    register_access(0, address, 32'd0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic load_descriptor(int index, descriptor_t descriptor);
    traffic.descriptors[index] = descriptor;
    for (int offset = 0; offset < 'h18; offset += 4) begin
      write_register(descriptor_address(index, offset), descriptor_word(descriptor, offset));
    end
  endtask

  task automatic load_profile(int index, profile_t profile);
    for (int offset = 0; offset < 'h34; offset += 4) begin
      write_register(profile_address(index, offset), profile_word(profile, offset));
    end
  endtask

  // TAP

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // start as last written, unknown after a logic reset by TMS
  bit          start_known;
  bit          start_value;

  // zero_only as last written; both TAP resets clear it
  bit          mode_value;

  // TAP operations run in one process: 1 logic reset, 2 idle, 3 instruction, 4 data, 5 sequence
  int          tap_operation;
  logic [31:0] tap_operand;
  int          tap_length;
  logic [31:0] tap_captured;
  longint      tap_update_cycle;
  logic [63:0] tap_tms_sequence;
  logic [63:0] tap_tdi_sequence;
  logic [63:0] tap_tdo_sequence;
  bit          tap_stop_at_update;

  initial begin
    bit ignored;
    bit sampled;
    tap_operation = 0;
    forever begin
      wait (tap_operation != 0);
      tap_captured = 32'd0;
      case (tap_operation)
        1: begin
          start_known = 0;
          mode_value = 0;
          for (int i = 0; i < 5; i++) begin
            tap_step(1, 0, ignored);
          end
          tap_step(0, 0, ignored);
        end
        2: begin
          for (int i = 0; i < tap_length; i++) begin
            tap_step(0, 0, ignored);
          end
        end
        5: begin
          for (int i = 0; i < tap_length; i++) begin
            tap_step(tap_tms_sequence[i], tap_tdi_sequence[i], sampled);
            tap_tdo_sequence[i] = sampled;
          end
        end
        default: begin
          tap_step(1, 0, ignored);
          if (tap_operation == 3) begin
            tap_step(1, 0, ignored);
          end
          tap_step(0, 0, ignored);
          tap_step(0, 0, ignored);
          for (int i = 0; i < tap_length; i++) begin
            tap_step(i == tap_length - 1, tap_operand[i], tap_captured[i]);
          end
          tap_step(1, 0, ignored);
          @(negedge tap_tck);
          tap_update_cycle = cycle;
          tap_tms = 1'b0;
          if (tap_stop_at_update) begin
            tck_stopped = 1;
            tap_stop_at_update = 0;
          end
          @(posedge tap_tck);
        end
      endcase
      tap_operation = 0;
    end
  end

  task automatic tap_call(int operation, logic [31:0] operand, int length, output logic [31:0] captured);
    tap_operand = operand;
    tap_length = length;
    tap_operation = operation;
    wait (tap_operation == 0);
    captured = tap_captured;
  endtask

  task automatic tap_idle(int steps);
    logic [31:0] ignored;
    tap_call(2, 32'd0, steps, ignored);
  endtask

  task automatic tap_logic_reset();
    logic [31:0] ignored;
    tap_call(1, 32'd0, 0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data;
    tap_call(3, {28'd0, code}, 4, data);
    captured = data[3:0];
  endtask

  task automatic tap_data(input logic [31:0] data, input int length, output logic [31:0] captured);
    tap_call(4, data, length, captured);
  endtask

  // a path of the TAP controller given one TCK cycle at a time
  bit          walk_tms [$];
  bit          walk_tdi [$];

  function automatic void walk_move(string tms);
    for (int i = 0; i < tms.len(); i++) begin
      walk_tms.push_back(tms[i] == "1");
      walk_tdi.push_back(1'b0);
    end
  endfunction

  // shifts count bits, the last with TMS high to leave the shift state; returns the index of the first
  function automatic int walk_shift(logic [31:0] data, int count);
    int first;
    first = walk_tms.size();
    for (int i = 0; i < count; i++) begin
      walk_tms.push_back(i == count - 1);
      walk_tdi.push_back(data[i]);
    end
    return first;
  endfunction

  task automatic tap_walk(output logic [63:0] tdo);
    logic [31:0] ignored;
    tap_tms_sequence = '0;
    tap_tdi_sequence = '0;
    foreach (walk_tms[i]) begin
      tap_tms_sequence[i] = walk_tms[i];
      tap_tdi_sequence[i] = walk_tdi[i];
    end
    tap_call(5, 32'd0, walk_tms.size(), ignored);
    tdo = tap_tdo_sequence;
    walk_tms.delete();
    walk_tdi.delete();
  endtask

  task automatic check_instruction_capture(logic [3:0] captured);
    if (captured != 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic check_idcode();
    logic [31:0] captured;
    tap_data(32'hFFFF_FFFF, 32, captured);
    if (captured != IDCODE) begin
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE));
    end
  endtask

  task automatic read_bist_status(output logic [31:0] status);
    logic [3:0] captured;
    tap_instruction(INSTRUCTION_BIST_STATUS, captured);
    check_instruction_capture(captured);
    tap_data(32'd0, 32, status);
    if (status[31:28] != 0 || status[7]) begin
      fail($sformatf("BIST_STATUS %h has a bit of 31:28 or bit 7 set", status));
    end
    if (!status[0] && (status[1] || status[27:3] != 0)) begin
      fail($sformatf("BIST_STATUS %h shows fail, macro, cycles or background while done is low", status));
    end
  endtask

  task automatic write_bist_start(bit value, output bit previous);
    logic [3:0] captured;
    logic [31:0] data;
    tap_instruction(INSTRUCTION_BIST_CTRL, captured);
    check_instruction_capture(captured);
    tap_data({31'd0, value}, 1, data);
    previous = data[0];
    if (start_known && previous != start_value) begin
      fail($sformatf("BIST_CTRL captured %0d, but %0d was written last", previous, start_value));
    end
    start_known = 1;
    start_value = value;
  endtask

  task automatic write_bist_mode(bit value, output bit previous);
    logic [3:0] captured;
    logic [31:0] data;
    tap_instruction(INSTRUCTION_BIST_MODE, captured);
    check_instruction_capture(captured);
    tap_data({31'd0, value}, 1, data);
    previous = data[0];
    if (previous != mode_value) begin
      fail($sformatf("BIST_MODE captured %0d, expected %0d", previous, mode_value));
    end
    mode_value = value;
  endtask

  task automatic set_bist_mode(bit value);
    bit previous;
    if (value != mode_value) begin
      write_bist_mode(value, previous);
    end
  endtask

  // IEEE 1149.1 paths through the pause and exit states: an instruction and a data scan each paused in the middle,
  // and a data scan updated straight after its capture, which writes back the value it captured
  task automatic check_tap_pauses();
    logic [63:0] tdo;
    logic [3:0] captured;
    logic [31:0] data;
    logic [31:0] status;
    logic [3:0] instruction_capture;
    logic [31:0] idcode;
    int ir_low;
    int ir_high;
    int dr_low;
    int dr_high;

    // IDCODE loaded and read in two parts
    tap_instruction(INSTRUCTION_BYPASS, captured);
    walk_move("1100");
    ir_low = walk_shift({30'd0, INSTRUCTION_IDCODE[1:0]}, 2);
    walk_move("0010");
    ir_high = walk_shift({30'd0, INSTRUCTION_IDCODE[3:2]}, 2);
    walk_move("0110");
    walk_move("100");
    dr_low = walk_shift(32'd0, 10);
    walk_move("0010");
    dr_high = walk_shift(32'd0, 22);
    walk_move("10");
    tap_walk(tdo);
    instruction_capture = {tdo[ir_high +: 2], tdo[ir_low +: 2]};
    idcode = {tdo[dr_high +: 22], tdo[dr_low +: 10]};
    check_instruction_capture(instruction_capture);
    if (idcode != IDCODE) begin
      fail($sformatf("IDCODE %h through the pause states, expected %h", idcode, IDCODE));
    end

    // BIST_CTRL from Capture-DR through Exit1-DR, Pause-DR and Exit2-DR to Update-DR
    tap_instruction(INSTRUCTION_BIST_CTRL, captured);
    walk_move("1010110");
    tap_walk(tdo);
    read_bist_status(status);
    if (status[2:0] != 3'b000) begin
      fail($sformatf("BIST_STATUS %h after an update of start with its captured value", status));
    end
    tap_instruction(INSTRUCTION_BIST_CTRL, captured);
    tap_data(32'd0, 1, data);
    if (data[0] != 0) begin
      fail("BIST_CTRL start is set after an update of its captured zero");
    end
  endtask

  function automatic int bist_cycles_of(bit zero_only);
    return zero_only ? BIST_ZERO_CYCLES : BIST_FULL_CYCLES;
  endfunction

  // Starts a run with the choice last written to BIST_MODE. Each run extends
  // the watchdog by twice its count on an idle block.
  task automatic run_bist_start_only();
    bit previous;
    write_bist_start(0, previous);
    write_bist_start(1, previous);
    bist_start_cycle = tap_update_cycle;
    bist_zero_only = mode_value;
    cycle_limit += 2 * bist_cycles_of(mode_value);
  endtask

  // Waits for done and checks every field that does not depend on the result.
  // Done must come within twice the run's count on an idle block, which also
  // covers the drain of a start in mid-traffic.
  task automatic wait_bist_done(output logic [31:0] status);
    int cycles;
    int expected;
    int limit;
    expected = bist_cycles_of(bist_zero_only);
    limit = 2 * expected;
    read_bist_status(status);
    if (status[0]) begin
      fail("BIST_STATUS done still set just after a start");
    end
    if (!status[0] && !status[2]) begin
      fail($sformatf("BIST_STATUS %h just after a start, running is not set", status));
    end
    while (!status[0]) begin
      if (cycle - bist_start_cycle > limit) begin
        fail($sformatf("BIST reported no done within %0d cycles of its start", limit));
        finish_bench();
      end
      read_bist_status(status);
    end
    cycles = int'(status[24:8]);
    if (status[2]) begin
      fail("BIST_STATUS running still set with done");
    end
    if (cycles < expected) begin
      fail($sformatf("BIST took %0d cycles, fewer than the %0d of its run choice on an idle block", cycles, expected));
    end
    if (longint'(cycles) > cycle - bist_start_cycle + 4) begin
      fail($sformatf("BIST reports %0d cycles, but only %0d passed since its start", cycles, cycle - bist_start_cycle));
    end
  endtask

  task automatic run_bist_status(output logic [31:0] status);
    run_bist_start_only();
    wait_bist_done(status);
  endtask

  // starts a run, waits for done and returns the cycle count
  task automatic run_bist(output int cycles);
    logic [31:0] status;
    run_bist_status(status);
    cycles = int'(status[24:8]);
    if (status[1]) begin
      fail($sformatf("BIST reports a failure, first failing memory %0d", status[6:3]));
    end else if (status[6:3] != 4'd0 || status[27:25] != 3'd0) begin
      fail($sformatf("BIST_STATUS %h passes but names macro %0d and background %0d", status, status[6:3], status[27:25]));
    end
  endtask

  function automatic void check_idle_cycles(int cycles);
    if (cycles != bist_cycles_of(bist_zero_only)) begin
      fail($sformatf("BIST took %0d cycles on an idle block, the specification gives %0d", cycles, bist_cycles_of(bist_zero_only)));
    end
  endfunction

  // resets

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall_time = $realtime;
    if (access_active && !access_acknowledged) begin
      access_crossed_core_reset = 1;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    if (access_active) begin
      access_cut = 1;
      access_active = 0;
      if (access_write && window_open && !access_acknowledged) begin
        resolve_by_read = 1;
      end
    end
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(int cycles);
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    start_known = 1;
    start_value = 0;
    mode_value = 0;
    repeat (cycles) @(negedge tap_tck);
    tap_trst_n = 1'b1;
  endtask

  // traffic helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int extra);
    while (traffic.requests.size() > 0 || req_valid || pending.size() > 0) begin
      @(posedge clk);
    end
    repeat (extra) @(posedge clk);
  endtask

  function automatic void set_stalls(int arready, int rvalid, bit interleave, int ready_percent);
    l1_arready_stall = arready;
    l1_rvalid_stall = rvalid;
    l1_interleave = interleave;
    res_ready_percent = ready_percent;
  endfunction

  task automatic load_random_setup(int descriptor_count, int max_size);
    for (int p = 0; p < PROFILES; p++) begin
      load_profile(p, p == 0 ? mixing_profile() : traffic.random_profile(p == 3));
    end
    for (int d = 0; d < descriptor_count; d++) begin
      load_descriptor(d, traffic.make_descriptor(d, traffic.range(1, max_size), traffic.range(1, max_size / 2), traffic.below(2),
                                         traffic.below(2), traffic.below(2), traffic.below(2), traffic.below(2),
                                         traffic.below(2), traffic.below(PROFILES)));
    end
  endtask

  // after a core reset every register is zero, so load a small working set
  task automatic minimal_program();
    descriptor_t d;
    d = traffic.descriptors[0];
    write_register(descriptor_address(0, 'h00), descriptor_word(d, 'h00));
    write_register(descriptor_address(0, 'h08), descriptor_word(d, 'h08));
    write_register(descriptor_address(0, 'h04), descriptor_word(d, 'h04));
    write_register(descriptor_address(0, 'h0C), descriptor_word(d, 'h0C));
    write_register(descriptor_address(0, 'h10), descriptor_word(d, 'h10));
    write_register(descriptor_address(0, 'h14), descriptor_word(d, 'h14) & ~32'h300);
    write_register(profile_address(0, 'h04), 32'd1024);
    write_register(profile_address(0, 'h14), 32'd1024);
    write_register(profile_address(0, 'h24), 32'd1024);
    write_register(profile_address(0, 'h2C), 32'd512);
    write_register(profile_address(0, 'h30), 32'd512);
  endtask

  // runs

  task automatic test_workload();
    descriptor_t texture;
    longint cycles;
    longint bursts;
    longint luma_bursts;
    longint chroma_bursts;
    longint stalls;
    longint idles;
    longint three_row;
    real rate;
    int px;
    int py;
    texture = traffic.make_descriptor(0, 512, 64, 0, 0, 1, 0, 0, 0, 0);
    load_profile(0, video_profile());
    load_descriptor(0, texture);
    wait_idle(10);
    set_stalls(0, 0, 0, 100);
    request_gap_percent = 0;
    three_row = 0;
    for (int tile_y = 0; tile_y < 64 / 16; tile_y++) begin
      for (int tile_x = 0; tile_x < 512 / 16; tile_x++) begin
        for (int quad_y = 0; quad_y < 8; quad_y++) begin
          for (int quad_x = 0; quad_x < 8; quad_x++) begin
            for (int i = 0; i < 4; i++) begin
              px = tile_x * 16 + quad_x * 2 + i % 2;
              py = tile_y * 16 + quad_y * 2 + i / 2;
              traffic.send((4 * px + 3) * 512, (4 * py + 3) * 4096, 0);
              if (footprint_of(texture, traffic.requests[$]).chroma_row_count == 3) begin
                three_row++;
              end
            end
          end
        end
      end
    end
    first_accept_cycle = -1;
    bursts = l1_bursts;
    luma_bursts = l1_luma_bursts;
    chroma_bursts = l1_chroma_bursts;
    stalls = request_stall_cycles;
    idles = result_idle_cycles;
    wait_idle(10);
    cycles = last_result_cycle - first_accept_cycle;
    rate = real'(512 * 64) / real'(cycles);
    $display("workload: %0d pixels (%0d with three chroma rows) in %0d cycles, %0.4f pixels per cycle",
             512 * 64, three_row, cycles, rate);
    $display("workload: %0d fills (%0d luma, %0d chroma), %0d request stall cycles, %0d cycles without a result",
             l1_bursts - bursts, l1_luma_bursts - luma_bursts, l1_chroma_bursts - chroma_bursts,
             request_stall_cycles - stalls, result_idle_cycles - idles);
    $display("FIGURE workload_peak_pct %0d", $rtoi(100.0 * rate / (real'(LANES) / 4.0)));
  endtask

  task automatic measure_stream(string name, int descriptor, int rows, int count, output real percent);
    longint results;
    longint stalls;
    traffic.send_rows(descriptor, rows, count);
    results = result_count;
    stalls = request_stall_cycles;
    first_result_cycle = -1;
    wait_idle(10);
    percent = 100.0 * real'(result_count - results - 1) / real'(last_result_cycle - first_result_cycle) / (real'(LANES) / 4.0);
    $display("%s: %0d resident pixels at %0.2f%% of the peak rate, %0d request stall cycles",
             name, count, percent, request_stall_cycles - stalls);
  endtask

  task automatic warm_texture(int descriptor);
    traffic.send_every_texel(descriptor);
    wait_idle(20);
  endtask

  // a seam footprint by the specification's bank rules: some bank has to
  // supply two different words, so the plan takes more cycles than its rows
  function automatic bit on_seam_plan(footprint_t f);
    int words [3];
    int word_count;
    bit seam;
    seam = 0;
    if (f.x[0] / 4 != f.x[1] / 4 && (f.x[0] / 4) % 2 == (f.x[1] / 4) % 2) begin
      seam = 1;
    end
    if (f.y[0] != f.y[1] && f.y[0] % 2 == f.y[1] % 2) begin
      seam = 1;
    end
    word_count = 0;
    for (int c = 0; c < f.chroma_column_count; c++) begin
      add_distinct(words, word_count, f.chroma_columns[c] / 2);
    end
    if (word_count > 2 || (word_count == 2 && words[0] % 2 == words[1] % 2)) begin
      seam = 1;
    end
    if (f.chroma_row_count > 1 && f.chroma_rows[0] % 2 == f.chroma_rows[1] % 2) begin
      seam = 1;
    end
    return seam;
  endfunction

  // two chroma words of one bank
  function automatic bit words_conflict(int first, int second);
    return first != second && first % 2 == second % 2;
  endfunction

  // Plan cycles by the specification's read phases: each plane takes one
  // cycle, two with one axis split, four with both, and the plan the longer.
  function automatic int plan_cycles(footprint_t f);
    bit luma_columns_apart;
    bit luma_rows_apart;
    bit column_phase [3];
    bit chroma_columns_split;
    bit chroma_rows_split;
    int luma;
    int chroma;
    luma_columns_apart = words_conflict(f.x[0] / 4, f.x[1] / 4);
    luma_rows_apart = words_conflict(f.y[0], f.y[1]);
    luma = (luma_columns_apart ? 2 : 1) * (luma_rows_apart ? 2 : 1);
    column_phase = '{0, 0, 0};
    if (f.chroma_column_count > 1) begin
      column_phase[1] = words_conflict(f.chroma_columns[1] / 2, f.chroma_columns[0] / 2);
    end
    if (f.chroma_column_count > 2) begin
      column_phase[2] = words_conflict(f.chroma_columns[2] / 2, f.chroma_columns[0] / 2)
                        || (!column_phase[1] && words_conflict(f.chroma_columns[2] / 2, f.chroma_columns[1] / 2));
    end
    chroma_columns_split = column_phase[1] || column_phase[2];
    chroma_rows_split = f.chroma_row_count == 3 || (f.chroma_row_count == 2 && words_conflict(f.chroma_rows[0], f.chroma_rows[1]));
    chroma = (chroma_columns_split ? 2 : 1) * (chroma_rows_split ? 2 : 1);
    return luma > chroma ? luma : chroma;
  endfunction

  // cycles from the issue of a pixel to the issue of the next
  function automatic int issue_cycles(footprint_t f);
    int plan;
    plan = plan_cycles(f);
    return plan > LANE_ISSUE_CYCLES ? plan : LANE_ISSUE_CYCLES;
  endfunction

  function automatic logic [63:0] texel_request(int descriptor, int x, int y, int offset_x, int offset_y);
    descriptor_t d;
    d = traffic.descriptors[descriptor];
    traffic.tag++;
    return make_request(coordinate_at(x, offset_x, d.width), coordinate_at(y, offset_y, d.height), descriptor, traffic.tag - 1);
  endfunction

  // a pixel on every fourth texel of every fourth row and one at the far corner make every tile resident
  task automatic warm_every_fourth(int descriptor);
    descriptor_t d;
    d = traffic.descriptors[descriptor];
    for (int y = 0; y < d.height; y += 4) begin
      for (int x = 0; x < d.width; x += 4) begin
        traffic.send_texel(descriptor, x, y, 64, 64);
      end
    end
    traffic.send_texel(descriptor, d.width - 1, d.height - 1, 64, 64);
    wait_idle(20);
  endtask

  // resident two-row footprints timed alone, by read plan of 1, 2 or 4 cycles
  localparam int PLANS = 3;
  string       plan_names [PLANS] = '{"one-cycle", "two-cycle", "four-cycle"};
  int          resident_count [PLANS];
  int          resident_min [PLANS];
  int          resident_max [PLANS];

  function automatic int plan_index(int cycles);
    return cycles == 1 ? 0 : cycles == 2 ? 1 : 2;
  endfunction

  task automatic time_resident_pixel(string name, logic [63:0] request, int expect_cycles);
    expectation_t expectation;
    int seam;
    int fills;
    expectation = expect_from(config_now, request);
    seam = plan_index(plan_cycles(expectation.footprint));
    if (plan_cycles(expectation.footprint) != expect_cycles || expectation.footprint.chroma_row_count != 2) begin
      fail($sformatf("latency case %s is not a two-row footprint on the %0d-cycle plan: %s", name, expect_cycles,
                     describe_request(request, expectation, config_now)));
    end
    fills = l1_bursts;
    latency_max = 0;
    latency_min = 1 << 30;
    traffic.requests.push_back(request);
    wait_idle(30);
    if (l1_bursts != fills) begin
      fail($sformatf("%0d fills for the footprint of latency case %s, which was resident", l1_bursts - fills, name));
    end
    resident_count[seam]++;
    if (latency_max > resident_max[seam]) begin
      resident_max[seam] = latency_max;
    end
    if (latency_min < resident_min[seam]) begin
      resident_min[seam] = latency_min;
    end
    if (name != "") begin
      $display("latency %s plan, %s: %0d cycles from request to result", plan_names[seam], name, latency_max);
    end
    if (latency_max > RESIDENT_LATENCY_LIMIT) begin
      fail($sformatf("a resident two-row footprint on the %s plan took %0d cycles from request to result, more than the specification's %0d: %s%s",
                     plan_names[seam], latency_max, RESIDENT_LATENCY_LIMIT, name == "" ? "" : {name, ", "},
                     describe_request(request, expectation, config_now)));
    end
  endtask

  // Seam-plan footprints from each of the specification's bank rules, and
  // a normal neighbour, each on its texture made wholly resident just before.
  task automatic time_seam_footprints();
    load_descriptor(3, traffic.make_descriptor(3, 9, 32, 0, 0, 0, 1, 0, 0, 0));
    warm_every_fourth(3);
    time_resident_pixel("9x32 4:2:0 wrap_u, luma columns 8 and 0 in words of one parity", 64'h1234_3078_000F_8E39, 2);
    time_resident_pixel("9x32 4:2:0 wrap_u, luma columns 4 and 5", texel_request(3, 4, 3, 64, 64), 1);

    load_descriptor(4, traffic.make_descriptor(4, 12, 9, 1, 0, 0, 1, 1, 0, 0));
    warm_every_fourth(4);
    time_resident_pixel("12x9 4:2:2 wrap_u wrap_v, corner at luma columns 11 and 0, rows 8 and 0", texel_request(4, 11, 8, 64, 64), 4);

    load_descriptor(5, traffic.make_descriptor(5, 13, 16, 0, 1, 0, 1, 0, 0, 0));
    warm_every_fourth(5);
    time_resident_pixel("13x16 4:2:0 siting_x_mid wrap_u, chroma columns 5, 6 and 0 in three words", texel_request(5, 12, 5, 64, 64), 2);

    load_descriptor(6, traffic.make_descriptor(6, 16, 10, 0, 0, 0, 0, 1, 0, 0));
    warm_every_fourth(6);
    time_resident_pixel("16x10 4:2:0 wrap_v, chroma rows 4 and 0 of one parity", texel_request(6, 5, 9, 64, 64), 2);

    load_descriptor(7, traffic.make_descriptor(7, 16, 10, 0, 0, 1, 0, 1, 0, 0));
    warm_every_fourth(7);
    time_resident_pixel("16x10 4:2:0 siting_y_mid wrap_v, chroma rows 4 and 0 of one parity", texel_request(7, 5, 9, 200, 130), 2);

    load_descriptor(8, traffic.make_descriptor(8, 16, 11, 0, 0, 0, 0, 1, 0, 0));
    warm_every_fourth(8);
    time_resident_pixel("16x11 4:2:0 wrap_v, luma rows 10 and 0 of one parity", texel_request(8, 5, 10, 64, 64), 2);
  endtask

  // A repeating pattern of read plans (2 two-row, 3 three-row, S seam) on
  // resident textures, sent from an idle block as fast as req_ready allows.
  // From the first result to the last, the pixels may take no more cycles than
  // the issue cycles of every pixel after the first.
  task automatic measure_pattern(string name, string pattern, int count, int rows_descriptor, int seam_descriptor,
                                 output real cycles_per_repetition, output real planned_per_repetition);
    logic [63:0] batch [$];
    logic [63:0] request;
    expectation_t expectation;
    descriptor_t d;
    longint expected;
    int fills;
    longint span;
    bit found;
    expected = 0;
    for (int i = 0; i < count; i++) begin
      found = 0;
      while (!found) begin
        if (pattern[i % pattern.len()] == "S") begin
          d = traffic.descriptors[seam_descriptor];
          request = texel_request(seam_descriptor, d.width - 1, traffic.range(2, d.height - 4), traffic.below(256), traffic.below(256));
        end else begin
          d = traffic.descriptors[rows_descriptor];
          request = texel_request(rows_descriptor, traffic.range(2, d.width - 4), traffic.range(2, d.height - 4), traffic.below(256),
                                  traffic.below(256));
        end
        expectation = expect_from(config_now, request);
        case (pattern[i % pattern.len()])
          "S": found = on_seam_plan(expectation.footprint);
          "3": found = !on_seam_plan(expectation.footprint) && expectation.footprint.chroma_row_count == 3;
          default: found = !on_seam_plan(expectation.footprint) && expectation.footprint.chroma_row_count == 2;
        endcase
      end
      if (i > 0) begin
        expected += issue_cycles(expectation.footprint);
      end
      batch.push_back(request);
    end
    set_stalls(0, 0, 0, 100);
    request_gap_percent = 0;
    wait_idle(10);
    fills = l1_bursts;
    recorded_results.delete();
    record_results = 1;
    foreach (batch[i]) begin
      traffic.requests.push_back(batch[i]);
    end
    wait_idle(10);
    record_results = 0;
    cycles_per_repetition = 0.0;
    planned_per_repetition = real'(expected) * real'(pattern.len()) / real'(count - 1);
    if (l1_bursts != fills) begin
      fail($sformatf("%0d fills for %s of resident pixels", l1_bursts - fills, name));
    end
    if (recorded_results.size() != count) begin
      fail($sformatf("%0d results for the %0d pixels of %s", recorded_results.size(), count, name));
      return;
    end
    span = recorded_results[count - 1] - recorded_results[0];
    cycles_per_repetition = real'(span) * real'(pattern.len()) / real'(count - 1);
    if (span > expected) begin
      fail($sformatf("%s: %0d resident pixels took %0d cycles from the first result to the last, more than the %0d of the specification's plans with %0d lanes",
                     name, count, span, expected, LANES));
    end
  endtask

  // one pattern of 50 repetitions, then bursts of 6 to 15 repetitions, each
  // from an idle block
  task automatic measure_patterns(string pattern, int bursts, int rows_descriptor, int seam_descriptor);
    real rate;
    real planned;
    real worst;
    real worst_planned;
    measure_pattern($sformatf("the pattern %s", pattern), pattern, PATTERN_PIXELS, rows_descriptor, seam_descriptor, rate, planned);
    $display("latency pattern %s: %0d resident pixels, %0.2f cycles a repetition from the first result to the last, the specification's plans give %0.2f with %0d lanes",
             pattern, PATTERN_PIXELS, rate, planned, LANES);
    worst = -1.0;
    worst_planned = 0.0;
    for (int b = 0; b < bursts; b++) begin
      int repetitions;
      repetitions = traffic.range(6, 15);
      measure_pattern($sformatf("burst %0d of the pattern %s (%0d repetitions)", b, pattern, repetitions), pattern,
                      repetitions * pattern.len(), rows_descriptor, seam_descriptor, rate, planned);
      if (worst < 0.0 || rate - planned > worst - worst_planned) begin
        worst = rate;
        worst_planned = planned;
      end
    end
    $display("latency pattern %s: %0d bursts of 6 to 15 repetitions from an idle block, at worst %0.2f cycles a repetition from the first result to the last where the plans give %0.2f",
             pattern, bursts, worst, worst_planned);
  endtask

  task automatic test_latency();
    real two_row;
    real three_row;
    real three_row_peak;
    int fills;
    int latency_worst;
    load_profile(0, mixing_profile());
    load_descriptor(1, traffic.make_descriptor(1, 32, 32, 0, 0, 0, 0, 0, 0, 0));
    load_descriptor(2, traffic.make_descriptor(2, 32, 32, 0, 1, 1, 0, 0, 0, 0));
    set_stalls(0, 0, 0, 100);
    warm_texture(1);
    warm_texture(2);
    fills = l1_bursts;
    resident_count = '{0, 0, 0};
    resident_min = '{1 << 30, 1 << 30, 1 << 30};
    resident_max = '{0, 0, 0};

    // one request at a time on an idle block
    for (int i = 0; i < 64; i++) begin
      time_resident_pixel("", make_request(coordinate_at(traffic.range(1, 29), traffic.below(256), 32),
                                           coordinate_at(traffic.range(1, 29), traffic.below(256), 32), 1, traffic.tag), 1);
      traffic.tag++;
    end
    measure_stream("two chroma rows", 1, 2, 1024, two_row);
    measure_stream("three chroma rows", 2, 3, 1024, three_row);
    three_row_peak = (LANES == 4) ? 0.5 : 1.0;
    $display("FIGURE peak_two_row_pct %0d", $rtoi(two_row));
    $display("FIGURE peak_three_row_pct %0d", $rtoi(three_row));
    if (l1_bursts != fills) begin
      fail($sformatf("%0d fills for footprints that were resident", l1_bursts - fills));
    end
    if (two_row < 98.0) begin
      fail($sformatf("two-row footprints ran at %0.2f%% of the peak of LANES/4 pixels per cycle", two_row));
    end
    if (three_row < 98.0 * three_row_peak) begin
      fail($sformatf("three-row footprints ran at %0.2f%% of the peak, below one pixel every two cycles", three_row));
    end
    test_fills_at_head();
    test_chroma_entries();

    // the seam plan and its neighbours
    time_seam_footprints();
    latency_worst = 0;
    for (int plan = 0; plan < PLANS; plan++) begin
      $display("latency %s plan: %0d resident two-row footprints on an idle block, %0d to %0d cycles from request to result",
               plan_names[plan], resident_count[plan], resident_min[plan], resident_max[plan]);
      if (resident_max[plan] > latency_worst) begin
        latency_worst = resident_max[plan];
      end
    end
    $display("FIGURE resident_latency_cycles %0d", latency_worst);

    // issue rate over mixed plans, on a texture with midpoint rows and the 9-wide seam
    load_descriptor(9, traffic.make_descriptor(9, 32, 32, 0, 0, 1, 0, 0, 0, 0));
    warm_every_fourth(3);
    warm_every_fourth(9);
    measure_patterns("223", PATTERN_BURSTS, 9, 3);
    measure_patterns("22S", PATTERN_BURSTS, 9, 3);
    test_queue_drain();
  endtask

  // one pixel on an idle block at luma texel (x, y), with the fills it must cause
  task automatic send_head_pixel(int descriptor, int x, int y, int luma_fills, int chroma_fills);
    int luma;
    int chroma;
    luma = l1_luma_bursts;
    chroma = l1_chroma_bursts;
    traffic.send_texel(descriptor, x, y, 64, 64);
    wait_idle(2);
    if (l1_luma_bursts - luma != luma_fills || l1_chroma_bursts - chroma != chroma_fills) begin
      fail($sformatf("pixel of descriptor %0d at texel %0d,%0d caused %0d luma and %0d chroma fills, expected %0d and %0d",
                     descriptor, x, y, l1_luma_bursts - luma, l1_chroma_bursts - chroma, luma_fills, chroma_fills));
    end
  endtask

  // Every luma and chroma slot is allocated while its pixel waits alone at the head of the queue. A luma fill ends
  // before the chroma fill of the same pixel, so luma slots are covered by pixels whose chroma tile is already
  // resident. Four allocations in a row in one set take all four ways in round-robin order: the first pixels of a
  // band make them in every chroma set, and the pixels after them in every luma set that the first pixels missed.
  task automatic test_fills_at_head();
    int pixels;
    pixels = accepted_count;
    l1_latency = 150;
    set_stalls(0, 0, 0, 100);
    request_gap_percent = 0;
    load_descriptor(3, traffic.make_descriptor(3, 256, 64, 0, 0, 0, 0, 0, 0, 0));
    for (int band = 0; band < 2; band++) begin
      for (int chroma_y = 2 * band; chroma_y < 2 * band + 2; chroma_y++) begin
        for (int chroma_x = 0; chroma_x < 8; chroma_x++) begin
          send_head_pixel(3, 16 * chroma_x + 8 * band + 2, 16 * chroma_y + 8 * band + 2, 1, 1);
        end
      end
      for (int chroma_y = 2 * band; chroma_y < 2 * band + 2; chroma_y++) begin
        for (int chroma_x = 0; chroma_x < 8; chroma_x++) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            if (quarter != 3 * band && (band == 0 || quarter == 0)) begin
              send_head_pixel(3, 16 * chroma_x + 8 * (quarter % 2) + 2, 16 * chroma_y + 8 * (quarter / 2) + 2, 1, 0);
            end
          end
        end
      end
    end
    $display("fills at the head: %0d pixels each waited for a fill of %0d cycles", accepted_count - pixels, l1_latency);
    l1_latency = L1_LATENCY;
  endtask

  // Pixels on the corner of four fresh chroma tiles, one in each chroma set, wait at the head for the fill of one
  // of them, which the L1 delays. Each of the four positions in the footprint is delayed in turn in every way of
  // every set, so that the residency check of each position is seen alone.
  task automatic test_chroma_entries();
    descriptor_t texture;
    int corner_x;
    int corner_y;
    int row;
    int column;
    texture = traffic.make_descriptor(4, 2048, 112, 0, 0, 0, 0, 0, 0, 0);
    load_descriptor(4, texture);
    set_stalls(0, 0, 0, 100);
    request_gap_percent = 0;
    l1_slow_latency = 120;
    for (int n = 0; n < 64; n++) begin
      row = n / 32;
      column = (n / 16) % 2;
      corner_x = 4 * (n % 32) + (n / 4) % 2 + 1;
      corner_y = 4 * (n / 32) + ((n / 4) % 4) / 2 + 1;
      l1_slow_address = chroma_tile(texture, 8 * (corner_x - 1 + column), 8 * (corner_y - 1 + row))[39:0];
      send_head_pixel(4, 16 * corner_x - 1, 16 * corner_y - 1, 4, 4);
    end
    l1_slow_latency = 0;
  endtask

  // Four one-cycle pixels on one fresh luma tile and one fresh chroma tile wait at the head for the same two
  // fills, which release them one issue apart. A fifth on the same tiles follows the fourth by gap cycles.
  localparam int DRAIN_DESCRIPTOR = 10;
  localparam int DRAIN_PIXELS = 4;

  task automatic send_drain_case(int tile, bit fifth, int gap, output bit complete);
    logic [63:0] request;
    expectation_t expectation;
    int luma;
    int chroma;
    int pixels;
    request = texel_request(DRAIN_DESCRIPTOR, 16 * tile + 4, 20, 64, 64);
    expectation = expect_from(config_now, request);
    if (plan_cycles(expectation.footprint) != 1 || expectation.footprint.chroma_row_count != 2) begin
      fail($sformatf("queue drain case on chroma tile %0d is not a two-row footprint on the one-cycle plan: %s", tile,
                     describe_request(request, expectation, config_now)));
    end
    pixels = fifth ? DRAIN_PIXELS + 1 : DRAIN_PIXELS;
    luma = l1_luma_bursts;
    chroma = l1_chroma_bursts;
    recorded_accepts.delete();
    recorded_results.delete();
    record_results = 1;
    traffic.requests.push_back(request);
    for (int i = 1; i < DRAIN_PIXELS; i++) begin
      traffic.requests.push_back(texel_request(DRAIN_DESCRIPTOR, 16 * tile + 4, 20, 64, 64));
    end
    while (recorded_accepts.size() < DRAIN_PIXELS) begin
      @(posedge clk);
    end

    // a request queued at a falling edge is driven after the next rising edge and taken at the one after
    if (fifth) begin
      while (cycle < recorded_accepts[DRAIN_PIXELS - 1] + gap - 2) begin
        @(negedge clk);
      end
      traffic.requests.push_back(texel_request(DRAIN_DESCRIPTOR, 16 * tile + 4, 20, 64, 64));
    end
    wait_idle(10);
    record_results = 0;
    complete = 0;
    if (l1_luma_bursts - luma != 1 || l1_chroma_bursts - chroma != 1) begin
      fail($sformatf("queue drain case on chroma tile %0d caused %0d luma and %0d chroma fills, expected 1 and 1",
                     tile, l1_luma_bursts - luma, l1_chroma_bursts - chroma));
      return;
    end
    if (recorded_accepts.size() != pixels || recorded_results.size() != pixels) begin
      fail($sformatf("queue drain case on chroma tile %0d: %0d requests and %0d results for %0d pixels", tile,
                     recorded_accepts.size(), recorded_results.size(), pixels));
      return;
    end
    if (recorded_results[DRAIN_PIXELS - 1] - recorded_results[0] > (DRAIN_PIXELS - 1) * LANE_ISSUE_CYCLES) begin
      fail($sformatf("queue drain case on chroma tile %0d: the %0d pixels released by their fills took %0d cycles from the first result to the last, more than the %0d of their plans with %0d lanes",
                     tile, DRAIN_PIXELS, recorded_results[DRAIN_PIXELS - 1] - recorded_results[0],
                     (DRAIN_PIXELS - 1) * LANE_ISSUE_CYCLES, LANES));
      return;
    end
    complete = 1;
  endtask

  // The fifth result may come no later than the fourth's plus the issue cycles of one pixel, or than the
  // fifth's own resident latency after its request, whichever is later. The fills are timed at two L1
  // latencies a cycle apart, because the queue reads its next entry again every second cycle while its head
  // registers are full, and the release can meet either phase of that.
  task automatic test_queue_drain();
    int fills;
    int tile;
    int alone;
    int released;
    int last_offset;
    int fourth;
    int offset;
    int spacing;
    int allowed;
    int first_gap;
    int last_gap;
    bit complete;
    bit seen [int];
    string spacings;
    string allowances;
    load_descriptor(DRAIN_DESCRIPTOR, traffic.make_descriptor(DRAIN_DESCRIPTOR, 1024, 64, 0, 0, 0, 0, 0, 0, 0));
    set_stalls(0, 0, 0, 100);
    request_gap_percent = 0;
    last_offset = (DRAIN_PIXELS - 1) * LANE_ISSUE_CYCLES + 3;

    // resident latency of one pixel on an idle block
    traffic.send_texel(DRAIN_DESCRIPTOR, 4, 20, 64, 64);
    wait_idle(10);
    fills = l1_bursts;
    recorded_accepts.delete();
    recorded_results.delete();
    record_results = 1;
    traffic.send_texel(DRAIN_DESCRIPTOR, 4, 20, 64, 64);
    wait_idle(10);
    record_results = 0;
    if (l1_bursts != fills || recorded_accepts.size() != 1 || recorded_results.size() != 1) begin
      fail($sformatf("queue drain: the resident pixel timed alone caused %0d fills and gave %0d results", l1_bursts - fills,
                     recorded_results.size()));
      return;
    end
    alone = int'(recorded_results[0] - recorded_accepts[0]);

    tile = 0;
    for (int phase = 0; phase < 2; phase++) begin
      l1_latency = L1_LATENCY + phase;

      // the four pixels alone
      tile++;
      send_drain_case(tile, 0, 0, complete);
      if (!complete) begin
        continue;
      end
      released = int'(recorded_results[0] - recorded_accepts[DRAIN_PIXELS - 1]);
      if (released <= alone) begin
        fail($sformatf("queue drain, L1 latency %0d: the first result came %0d cycles after the fourth request, no later than the %0d of a resident pixel, so the pixels did not wait for their fills",
                       l1_latency, released, alone));
        continue;
      end

      // the fifth from before the release to after the drain
      seen.delete();
      spacings = "";
      allowances = "";
      first_gap = -1;
      last_gap = -1;
      for (int gap = released - alone - 1; gap <= released - alone + last_offset; gap++) begin
        tile++;
        send_drain_case(tile, 1, gap, complete);
        if (!complete) begin
          continue;
        end
        last_gap = int'(recorded_accepts[DRAIN_PIXELS] - recorded_accepts[DRAIN_PIXELS - 1]);
        if (first_gap < 0) begin
          first_gap = last_gap;
        end
        fourth = int'(recorded_results[DRAIN_PIXELS - 1]);
        offset = int'(recorded_accepts[DRAIN_PIXELS] + alone - recorded_results[0]);
        spacing = int'(recorded_results[DRAIN_PIXELS]) - fourth;
        allowed = int'(recorded_accepts[DRAIN_PIXELS]) + alone - fourth;
        if (allowed < LANE_ISSUE_CYCLES) begin
          allowed = LANE_ISSUE_CYCLES;
        end
        seen[offset] = 1;
        spacings = {spacings, $sformatf(" %0d", spacing)};
        allowances = {allowances, $sformatf(" %0d", allowed)};

        // With four lanes the fourth entry's word can arrive from the queue macros in the cycle in which the
        // fifth reaches the queue, which appends one entry a cycle, so the fifth goes through the macros and
        // comes a cycle late. That alignment, where the fifth's resident result falls on the third result, is
        // printed and not judged.
        if (LANES == 4 && recorded_accepts[DRAIN_PIXELS] + alone == recorded_results[2]) begin
          $display("latency queue drain, L1 latency %0d, fifth request %0d cycles after the fourth: the fifth result came %0d after the fourth with %0d allowed, which is not judged, because the fourth entry's word from the queue macros can take the queue's one append in the cycle in which the fifth arrives",
                   l1_latency, last_gap, spacing, allowed);
        end else if (spacing > allowed) begin
          fail($sformatf("queue drain, L1 latency %0d, fifth request %0d cycles after the fourth: the fifth result came %0d cycles after the fourth, more than the %0d that the later of its issue cycles and its own resident latency of %0d cycles allow",
                         l1_latency, last_gap, spacing, allowed, alone));
        end
      end
      for (int o = 0; o < last_offset; o++) begin
        if (!seen.exists(o)) begin
          fail($sformatf("queue drain, L1 latency %0d: no case put the fifth pixel's resident result %0d cycles after the first result",
                         l1_latency, o));
        end
      end
      $display("latency queue drain, L1 latency %0d: for the fifth request %0d to %0d cycles after the fourth, the fifth result came%s cycles after the fourth, where the plans and its resident latency of %0d cycles allow%s",
               l1_latency, first_gap, last_gap, spacings, alone, allowances);
    end
    l1_latency = L1_LATENCY;
  endtask

  task automatic test_formats();
    int sizes [16][2] = '{'{37, 21}, '{40, 24}, '{64, 32}, '{19, 11}, '{100, 30}, '{23, 9}, '{8, 8}, '{50, 17},
                          '{33, 34}, '{16, 5}, '{70, 40}, '{9, 3}, '{45, 45}, '{2, 2}, '{130, 20}, '{11, 13}};
    int index;
    load_profile(0, mixing_profile());
    load_profile(1, video_profile());
    load_profile(2, traffic.random_profile(0));
    load_profile(3, traffic.random_profile(1));
    index = 0;
    for (int format = 0; format < 2; format++) begin
      for (int siting = 0; siting < 4; siting++) begin
        for (int nearest = 0; nearest < 2; nearest++) begin
          load_descriptor(index, traffic.make_descriptor(index, sizes[index][0], sizes[index][1], format, siting % 2, siting / 2,
                                                 traffic.below(2), traffic.below(2), nearest, index % 4));
          index++;
        end
      end
    end
    set_stalls(10, 10, 0, 85);
    request_gap_percent = 10;
    traffic.send_mixed(16, 4000);
    wait_idle(10);
  endtask

  // counts of the seam cases among the queued requests, from the specification's bank and set rules
  function automatic void count_seam_cases(ref int nine_tiles, ref int four_in_set, ref int luma_one_bank, ref int chroma_one_bank);
    descriptor_t d;
    footprint_t f;
    int words [4];
    int set_tiles [4];
    int tiles [9];
    int tile_count;
    int tile;
    int word;
    bit seen;
    foreach (traffic.requests[i]) begin
      d = descriptor_from_registers(config_now, int'(traffic.requests[i][47:44]));
      f = footprint_of(d, traffic.requests[i]);
      tile_count = 0;
      set_tiles = '{0, 0, 0, 0};
      for (int c = 0; c < f.chroma_column_count; c++) begin
        for (int r = 0; r < f.chroma_row_count; r++) begin
          tile = (f.chroma_rows[r] / 8) * 4096 + f.chroma_columns[c] / 8;
          seen = 0;
          for (int k = 0; k < tile_count; k++) begin
            seen |= tiles[k] == tile;
          end
          if (!seen) begin
            tiles[tile_count] = tile;
            tile_count++;
            set_tiles[2 * ((f.chroma_rows[r] / 8) % 2) + (f.chroma_columns[c] / 8) % 2]++;
          end
        end
      end
      nine_tiles += tile_count == 9;
      four_in_set += set_tiles[0] == 4 || set_tiles[1] == 4 || set_tiles[2] == 4 || set_tiles[3] == 4;
      luma_one_bank += f.x[0] / 4 != f.x[1] / 4 && (f.x[0] / 4) % 2 == (f.x[1] / 4) % 2 && f.y[0] != f.y[1] && f.y[0] % 2 == f.y[1] % 2;
      words = '{0, 0, 0, 0};
      for (int c = 0; c < f.chroma_column_count; c++) begin
        for (int r = 0; r < f.chroma_row_count; r++) begin
          seen = 0;
          word = f.chroma_columns[c] / 2;
          for (int c2 = 0; c2 < c; c2++) begin
            seen |= f.chroma_columns[c2] / 2 == word;
          end
          if (!seen) begin
            words[2 * (f.chroma_rows[r] % 2) + word % 2]++;
          end
        end
      end
      chroma_one_bank += words[0] >= 4 || words[1] >= 4 || words[2] >= 4 || words[3] >= 4;
    end
  endfunction

  task automatic test_seams();
    int nine_tiles;
    int four_in_set;
    int luma_one_bank;
    int chroma_one_bank;
    int sizes [16][3] = '{'{100, 100, 0}, '{852, 480, 0}, '{1280, 720, 0}, '{1920, 1080, 0}, '{20, 20, 0}, '{12, 9, 1},
                          '{33, 33, 0}, '{34, 34, 0}, '{33, 34, 1}, '{17, 13, 0}, '{18, 11, 1}, '{19, 7, 0},
                          '{21, 5, 1}, '{22, 3, 0}, '{23, 15, 1}, '{1, 1, 0}};
    bit siting_x;
    bit siting_y;
    load_profile(0, mixing_profile());
    load_profile(1, video_profile());
    load_profile(2, traffic.random_profile(0));
    load_profile(3, mixing_profile());
    for (int phase = 0; phase < 2; phase++) begin
      for (int d = 0; d < 16; d++) begin
        siting_x = (phase == 0) ? (d != 4 && d != 5 && d != 9) : traffic.below(2);
        siting_y = (phase == 0) ? (d != 1) : traffic.below(2);
        load_descriptor(d, traffic.make_descriptor(d, sizes[d][0], sizes[d][1], sizes[d][2], siting_x, siting_y,
                                           phase == 0 ? 1 : (d % 3 == 0), phase == 0 ? 1 : (d % 3 == 1),
                                           phase == 1 && d % 4 == 3, d % 4));
      end
      set_stalls(0, 0, 0, 100);
      request_gap_percent = 0;
      for (int d = 0; d < 16; d++) begin
        traffic.send_seams(d);
      end
      nine_tiles = 0;
      four_in_set = 0;
      luma_one_bank = 0;
      chroma_one_bank = 0;
      count_seam_cases(nine_tiles, four_in_set, luma_one_bank, chroma_one_bank);
      $display("seams: %0d pixels on nine chroma tiles, %0d with four chroma tiles in one set, %0d with four luma words and %0d with four chroma words in one bank",
               nine_tiles, four_in_set, luma_one_bank, chroma_one_bank);
      if (phase == 0 && (nine_tiles == 0 || four_in_set == 0 || luma_one_bank == 0 || chroma_one_bank == 0)) begin
        fail("the wrapped seam pixels miss one of the specification's seam cases");
      end
      wait_idle(10);
      set_stalls(20, 20, 1, 70);
      for (int d = 0; d < 16; d++) begin
        traffic.send_seams(d);
      end
      wait_idle(10);
    end
  endtask

  task automatic test_axi();
    load_random_setup(8, 160);
    error_range_count = 3;
    error_ranges[0] = '{traffic.descriptors[1].luma_base, traffic.descriptors[1].luma_base + 40'h2000, RESPONSE_SLVERR, 1};
    error_ranges[1] = '{traffic.descriptors[2].chroma_base, traffic.descriptors[2].chroma_base + 40'h10_0000, RESPONSE_DECERR, 5};
    error_ranges[2] = '{traffic.descriptors[3].luma_base + 40'h800, traffic.descriptors[3].luma_base + 40'h10_0000, RESPONSE_SLVERR, 3};
    set_stalls(30, 40, 1, 60);
    request_gap_percent = 5;
    traffic.send_mixed(8, 2000);
    wait_idle(10);
    l1_latency = 2;
    set_stalls(0, 10, 1, 90);
    traffic.send_mixed(8, 1200);
    wait_idle(10);
    l1_latency = 90;
    set_stalls(50, 50, 1, 30);
    traffic.send_mixed(8, 1200);
    wait_idle(10);
    l1_latency = L1_LATENCY;
    $display("axi: %0d results with fill_error, %0d fills, at most %0d outstanding", fill_error_results, l1_bursts, l1_outstanding_peak);
    if (fill_error_results == 0) begin
      fail("no result carried fill_error");
    end
    if (l1_outstanding_peak < 4) begin
      fail($sformatf("at most %0d fills were outstanding", l1_outstanding_peak));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] changed;
    logic [63:0] batch [$];
    logic [11:0] addresses [$];
    int descriptor_list [4] = '{0, 1, 7, 15};
    int profile_list [2] = '{0, 3};
    int writes_done;
    longint ack_cycle;
    longint release_cycle;
    int held;

    // reset values
    for (int a = 0; a < 'h500; a += 4) begin
      read_register(12'(a), value);
      if (a == 4 && value != 0) begin
        fail($sformatf("STATUS reads %h on an idle block", value));
      end
    end
    read_register(12'h7FC, value);
    read_register(12'hFFC, value);
    read_register(12'h003, value);

    // write and read back, masks included
    addresses = '{12'h000, 12'h004, 12'h008, 12'h0FC, 12'h300, 12'h3FC, 12'h500, 12'h800, 12'hFFC, 12'h11B};
    foreach (descriptor_list[i]) begin
      for (int offset = 0; offset < 'h20; offset += 4) begin
        addresses.push_back(descriptor_address(descriptor_list[i], offset));
      end
    end
    foreach (profile_list[i]) begin
      for (int offset = 0; offset < 'h40; offset += 4) begin
        addresses.push_back(profile_address(profile_list[i], offset));
      end
    end
    foreach (addresses[i]) begin
      write_register(addresses[i], traffic.word());
    end
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
    end

    // each descriptor register rewritten alone between two passes over the same pixels
    load_profile(0, mixing_profile());
    for (int offset = 0; offset < 'h18; offset += 4) begin
      load_descriptor(0, traffic.make_descriptor(0, 40, 24, 0, 1, 1, 0, 0, 0, 0));
      traffic.send_mixed(1, 150);
      batch = traffic.requests;
      wait_idle(10);
      changed = descriptor_word(traffic.descriptors[0], offset);
      case (offset)
        'h00: changed = changed + 32'h1000;
        'h08: changed = changed + 32'h2000;
        'h10: changed = changed + 32'h8;
        'h14: changed = changed ^ 32'h1;
        default: changed = changed ^ 32'h1;
      endcase
      $display("registers: descriptor word %h rewritten from %h to %h between two passes", offset,
               descriptor_word(traffic.descriptors[0], offset), changed);
      write_register(descriptor_address(0, offset), changed);
      foreach (batch[i]) begin
        traffic.requests.push_back(batch[i]);
      end
      wait_idle(10);
    end

    // writes and reads in mid-traffic
    load_random_setup(4, 120);
    set_stalls(10, 10, 0, 70);
    request_gap_percent = 20;
    traffic.send_mixed(4, 6000);
    writes_done = 0;
    while (traffic.requests.size() > 0) begin
      case (traffic.below(6))
        0: write_register(descriptor_address(traffic.below(4), 'h14), 32'(traffic.word()) & 32'h33F);
        1: write_register(descriptor_address(traffic.below(4), 'h10),
                          {4'd0, 12'(traffic.range(0, 60)), 4'd0, 12'(traffic.range(0, 120))});
        2: write_register(descriptor_address(traffic.below(4), 4 * traffic.below(4)), traffic.word());
        3: write_register(profile_address(traffic.below(4), 4 * traffic.below(13)), traffic.word());
        4: read_register(descriptor_address(traffic.below(4), 4 * traffic.below(6)), value);
        default: read_register(12'h004, value);
      endcase
      writes_done++;
      wait_cycles(traffic.below(200));
    end
    wait_idle(20);
    $display("registers: %0d accesses in mid-traffic, %0d results under a write in progress", writes_done, ambiguous_results);
    read_register(12'h004, value);
    if (value != 0) begin
      fail($sformatf("STATUS reads %h on an idle block", value));
    end

    // a read does not wait for the pixel stream, a write does
    res_ready_low = 1;
    for (int i = 0; i < 40; i++) begin
      traffic.send_walk(0);
    end
    wait_cycles(400);
    wait_cycles(200);
    ack_cycle = cycle;
    read_register(descriptor_address(1, 'h10), value);
    if (cycle - ack_cycle > 200) begin
      fail($sformatf("a read took %0d cycles while results were held back", cycle - ack_cycle));
    end
    read_register(12'h004, value);
    if (value[0] != 1'b1) begin
      fail($sformatf("STATUS reads %h with pixels in flight", value));
    end
    held = pending.size();
    release_cycle = cycle + 2000;
    fork
      begin
        write_register(descriptor_address(1, 'h14), descriptor_word(traffic.descriptors[1], 'h14) ^ 32'h20);
        ack_cycle = cycle;
      end
      begin
        wait_cycles(2000);
        res_ready_low = 0;
      end
    join
    if (held > 16 && ack_cycle < release_cycle) begin
      fail($sformatf("a write completed while %0d accepted requests were waiting for 16 result buffer entries", held));
    end
    wait_idle(20);
    test_invalidation();
  endtask

  function automatic void count_distinct_tiles(logic [63:0] requests [$], output int luma, output int chroma);
    bit seen [tile_key_t];
    expectation_t expectation;
    luma = 0;
    chroma = 0;
    foreach (requests[i]) begin
      expectation = expect_from(config_now, requests[i]);
      for (int k = 0; k < expectation.tile_count; k++) begin
        if (!seen.exists(expectation.tiles[k])) begin
          seen[expectation.tiles[k]] = 1;
          if (expectation.tiles[k][40]) begin
            chroma++;
          end else begin
            luma++;
          end
        end
      end
    end
  endfunction

  // A base address is rewritten while the tiles of that descriptor and of another one fill every luma and chroma
  // slot, two ways of each set apiece, so that a slot invalidated wrongly or kept wrongly shows as a fill count.
  task automatic test_invalidation();
    logic [63:0] rewritten [$];
    logic [63:0] kept [$];
    descriptor_t moved;
    int fills;
    int luma;
    int chroma;
    int luma_tiles;
    int chroma_tiles;
    load_profile(0, mixing_profile());
    load_descriptor(5, traffic.make_descriptor(5, 32, 64, 0, 0, 0, 0, 0, 0, 0));
    load_descriptor(6, traffic.make_descriptor(6, 32, 64, 0, 0, 0, 0, 0, 1, 0));
    set_stalls(0, 0, 0, 100);
    request_gap_percent = 0;
    for (int tile = 0; tile < 32; tile++) begin
      traffic.send_texel(5, 8 * (tile % 4) + 2, 8 * (tile / 4) + 2, 37 * tile % 256, 91 * tile % 256);
      rewritten.push_back(traffic.requests[$]);
    end
    for (int tile = 0; tile < 32; tile++) begin
      traffic.send_texel(6, 8 * (tile % 4) + 2, 8 * (tile / 4) + 2, 53 * tile % 256, 29 * tile % 256);
      kept.push_back(traffic.requests[$]);
    end
    wait_idle(10);

    // both descriptors resident
    fills = l1_bursts;
    foreach (rewritten[i]) begin
      traffic.requests.push_back(rewritten[i]);
      traffic.requests.push_back(kept[i]);
    end
    wait_idle(10);
    if (l1_bursts != fills) begin
      fail($sformatf("%0d fills for pixels whose tiles were resident", l1_bursts - fills));
    end

    // new planes for descriptor 5
    moved = traffic.descriptors[5];
    moved.luma_base = moved.luma_base + 40'h4_0000;
    moved.chroma_base = moved.chroma_base + 40'h8_0000;
    traffic.descriptors[5] = moved;
    write_register(descriptor_address(5, 'h00), descriptor_word(moved, 'h00));
    write_register(descriptor_address(5, 'h08), descriptor_word(moved, 'h08));

    // descriptor 6 keeps its tiles
    fills = l1_bursts;
    foreach (kept[i]) begin
      traffic.requests.push_back(kept[i]);
    end
    wait_idle(10);
    if (l1_bursts != fills) begin
      fail($sformatf("a write to descriptor 5 made %0d tiles of descriptor 6 refetch", l1_bursts - fills));
    end

    // descriptor 5 refetches every tile from the new planes
    luma = l1_luma_bursts;
    chroma = l1_chroma_bursts;
    foreach (rewritten[i]) begin
      traffic.requests.push_back(rewritten[i]);
    end
    wait_idle(10);
    count_distinct_tiles(rewritten, luma_tiles, chroma_tiles);
    $display("invalidation: descriptor 5 refetched %0d luma and %0d chroma tiles after its base addresses were rewritten",
             l1_luma_bursts - luma, l1_chroma_bursts - chroma);
    if (l1_luma_bursts - luma != luma_tiles || l1_chroma_bursts - chroma != chroma_tiles) begin
      fail($sformatf("descriptor 5 refetched %0d luma and %0d chroma tiles after a rewrite, expected %0d and %0d",
                     l1_luma_bursts - luma, l1_chroma_bursts - chroma, luma_tiles, chroma_tiles));
    end
  endtask

  // IEEE 1149.1 loads start at the falling TCK edge in Update-DR, and TCK
  // may stop at 0 in any state. With TCK held low just after that edge, a
  // zero-only run must hold off requests, show in STATUS and end.
  task automatic check_start_with_tck_stopped();
    logic [3:0] captured;
    logic [31:0] data;
    logic [31:0] status;
    bit previous;
    int ready_cycles;
    bit ended;
    string outcome;
    write_bist_mode(1, previous);
    write_bist_start(0, previous);
    tap_instruction(INSTRUCTION_BIST_CTRL, captured);
    tap_stop_at_update = 1;
    ended = 0;
    fork
      tap_data(32'd1, 1, data);
      begin
        wait (tck_stopped);
        bist_start_cycle = tap_update_cycle;
        bist_zero_only = 1;
        cycle_limit += 2 * BIST_ZERO_CYCLES;
        ready_cycles = 0;
        while (req_ready && ready_cycles < 400) begin
          @(posedge clk);
          ready_cycles++;
        end
        if (req_ready) begin
          fail($sformatf("req_ready still high %0d cycles after the falling TCK edge in Update-DR that set start, with TCK stopped there",
                         ready_cycles));
        end else begin
          $display("bist start with TCK stopped after the falling edge in Update-DR: req_ready low %0d cycles after that edge", ready_cycles);
          if (ready_cycles > BIST_START_LIMIT) begin
            fail($sformatf("req_ready fell %0d cycles after the falling TCK edge in Update-DR that set start, more than %0d",
                           ready_cycles, BIST_START_LIMIT));
          end
        end
        read_register(12'h004, data);
        if (!data[1]) begin
          fail($sformatf("STATUS reads %h with TCK stopped after the falling edge in Update-DR that set start", data));
        end else begin

          // the run ends with TCK still stopped
          while (data[1] && cycle - bist_start_cycle <= 2 * BIST_ZERO_CYCLES) begin
            read_register(12'h004, data);
          end
          ended = !data[1];
          if (!ended) begin
            fail($sformatf("STATUS still shows the run %0d cycles after its start, with TCK stopped", cycle - bist_start_cycle));
          end
        end
        tck_stopped = 0;
      end
    join
    start_known = 1;
    start_value = 1;

    // a run that did not start with TCK stopped starts at its next rising edge
    read_bist_status(status);
    while (!status[0]) begin
      if (cycle - bist_start_cycle > 2 * BIST_ZERO_CYCLES + 1000) begin
        fail("BIST reported no done after the start with TCK stopped");
        finish_bench();
      end
      read_bist_status(status);
    end
    check_bist_result("a start with TCK stopped after the falling edge in Update-DR", status, 0, 0, 0);
    outcome = ended ? "ended before TCK resumed" : "waited for TCK";
    $display("bist start with TCK stopped: the run %s, BIST_STATUS %h (%0d cycles)", outcome, status, status[24:8]);
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    logic [31:0] data;
    logic [31:0] status;
    int cycles;
    int bist_cycles;
    bit previous;
    bit started;

    // TAP registers
    tap_logic_reset();
    check_idcode();
    tap_instruction(INSTRUCTION_BYPASS, captured);
    check_instruction_capture(captured);
    tap_data(32'h0000_00B5, 9, data);
    if (data[8:0] != 9'h16A) begin
      fail($sformatf("BYPASS returned %h for %h", data[8:0], 9'h0B5));
    end
    tap_instruction(4'b0101, captured);
    tap_data(32'h0000_0006, 3, data);
    if (data[2:0] != 3'b100) begin
      fail($sformatf("code 0101 is not BYPASS: %b", data[2:0]));
    end
    tap_instruction(INSTRUCTION_IDCODE, captured);
    check_idcode();
    tap_instruction(INSTRUCTION_BIST_CTRL, captured);
    tap_data(32'd0, 1, data);
    if (data[0] != 0) begin
      fail("BIST_CTRL start is set after reset");
    end
    read_bist_status(status);
    if (status[2:0] != 3'b000) begin
      fail($sformatf("BIST_STATUS %h before any run", status));
    end
    check_tap_pauses();

    // zero_only captures its last value and clears in Test-Logic-Reset and with tap_trst_n
    write_bist_mode(1, previous);
    write_bist_mode(0, previous);
    write_bist_mode(1, previous);
    tap_logic_reset();
    write_bist_mode(1, previous);
    pulse_tap_reset(1);
    tap_idle(1);
    write_bist_mode(1, previous);
    read_bist_status(status);
    if (status[2:0] != 3'b000) begin
      fail($sformatf("BIST_STATUS %h after writes of BIST_MODE", status));
    end

    // start loaded at the falling edge in Update-DR
    check_start_with_tck_stopped();

    // a run over every background on an idle block
    load_profile(0, mixing_profile());
    load_descriptor(0, traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0));
    load_descriptor(1, traffic.make_descriptor(1, 40, 30, 1, 0, 0, 0, 1, 1, 0));
    set_bist_mode(0);
    fork
      run_bist(bist_cycles);
      begin
        wait_cycles(1400);
        read_register(12'h004, data);
        if (data != 32'h2) begin
          fail($sformatf("STATUS reads %h during a BIST run on an idle block", data));
        end
      end
    join
    check_idle_cycles(bist_cycles);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    wait_cycles(50);

    // traffic after the run refetches every tile
    set_stalls(10, 10, 0, 80);
    traffic.send_mixed(2, 600);
    wait_idle(10);

    // the runs below take background 0 alone unless stated
    set_bist_mode(1);

    // a run started in mid-traffic while results are held back (R5)
    res_ready_low = 1;
    traffic.send_mixed(2, 400);
    wait_cycles(600);
    bist_accepts.delete();
    bist_results.delete();
    bist_watch = 1;
    fork
      run_bist(cycles);
      begin
        wait_cycles(900);
        res_ready_low = 0;
      end
    join
    bist_watch = 0;
    $display("bist in mid-traffic: %0d cycles, %0d results delivered during the run", cycles, bist_results.size());
    foreach (bist_accepts[i]) begin
      if (bist_accepts[i] > bist_start_cycle + 8 && bist_accepts[i] <= bist_start_cycle + cycles) begin
        fail($sformatf("request accepted at cycle %0d during the BIST run from %0d for %0d cycles", bist_accepts[i], bist_start_cycle, cycles));
        break;
      end
    end
    if (bist_results.size() == 0) begin
      fail("no result was delivered during the BIST run");
    end
    wait_idle(10);

    // TAP reset during a run: the run goes on with the choice taken at its start,
    // and is read a quarter of its count after it should have ended
    run_bist_start_only();
    wait_cycles(400);
    pulse_tap_reset(1);
    tap_idle(1);
    check_idcode();
    write_bist_mode(1, previous);
    wait_cycles(int'(bist_start_cycle + BIST_ZERO_CYCLES * 5 / 4 - cycle));
    read_bist_status(status);
    if (status[2:0] != 3'b001 || status[24:8] != 17'(BIST_ZERO_CYCLES)) begin
      fail($sformatf("BIST_STATUS %h after a TAP reset during the run, expected done, pass and %0d cycles", status, BIST_ZERO_CYCLES));
    end

    // TAP reset over each TCK cycle of the start
    for (int k = 0; k < 8; k++) begin
      tap_logic_reset();
      write_bist_mode(1, previous);
      write_bist_start(0, previous);
      tap_instruction(INSTRUCTION_BIST_CTRL, captured);
      start_known = 0;
      fork
        tap_data(32'd1, 1, data);
        begin
          repeat (k) @(posedge tap_tck);
          pulse_tap_reset(1);
        end
      join
      tap_logic_reset();
      read_bist_status(status);
      started = status[2];
      while (status[2]) begin
        read_bist_status(status);
      end
      if (started && (status[1:0] != 2'b01 || status[24:8] != 17'(BIST_ZERO_CYCLES))) begin
        fail($sformatf("BIST_STATUS %h after a run cut by the TAP reset at step %0d", status, k));
      end
      tap_instruction(INSTRUCTION_BIST_CTRL, captured);
      tap_data(32'd0, 1, data);
      if (data[0] != 0) begin
        fail($sformatf("start reads %0d after a TAP reset at step %0d", data[0], k));
      end
      traffic.send_mixed(2, 50);
      wait_idle(10);
    end

    // a core reset aborts the run, which needs a new start (R15)
    write_bist_start(0, previous);
    write_bist_start(1, previous);
    wait_cycles(1000);
    pulse_core_reset(4);
    wait_cycles(10);
    traffic.descriptors[0] = traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0);
    minimal_program();
    traffic.send_mixed(1, 100);
    wait_idle(10);
    read_bist_status(status);
    if (status[2] || status[0]) begin
      fail($sformatf("BIST_STATUS %h after a core reset aborted the run", status));
    end
    read_register(12'h004, data);
    if (data[1]) begin
      fail("STATUS shows BIST running after a core reset");
    end
    set_bist_mode(1);
    run_bist(cycles);
    traffic.send_mixed(1, 200);
    wait_idle(10);

    // faulty macros
    test_bist_faults(0);
  endtask

  // BIST with faults planted in the macro models

  function automatic int macro_depth(int macro);
    return macro < 4 ? 256 : macro < 8 ? 128 : 64;
  endfunction

  function automatic string fault_name(macro_fault::kind_t kind);
    case (kind)
      macro_fault::STUCK_AT_0: return "stuck-at-0";
      macro_fault::STUCK_AT_1: return "stuck-at-1";
      macro_fault::NO_RISE: return "transition 0 to 1";
      macro_fault::ADDRESS_ALIAS: return "address decoder";
      macro_fault::COUPLING: return "idempotent coupling";
      macro_fault::COUPLING_FALL: return "idempotent coupling";
      macro_fault::READ_DESTRUCTIVE: return "deceptive read-destructive";
      default: return "none";
    endcase
  endfunction

  // the cell of each class in each macro, spread over words and bits and both
  // ends of the address range
  task automatic plant_class(int macro, macro_fault::kind_t kind, output string name);
    int depth;
    int word;
    int bit_index;
    int other_word;
    int other_bit;
    bit value;
    depth = macro_depth(macro);
    word = (macro * 37 + int'(kind) * 53 + 11) % depth;
    bit_index = (macro * 11 + int'(kind) * 17 + 5) % 64;
    if (kind == macro_fault::STUCK_AT_0) begin
      word = macro % 2 == 0 ? 0 : depth - 1;
    end
    other_bit = (bit_index + 23) % 64;
    value = macro % 2 == 0;
    case (kind)
      macro_fault::ADDRESS_ALIAS: begin
        other_word = (word + depth / 2 + macro) % depth;
        name = $sformatf("%s, address %0d reaches word %0d of macro %0d", fault_name(kind), word, other_word, macro);
      end
      macro_fault::COUPLING, macro_fault::COUPLING_FALL: begin
        other_word = macro % 4 < 2 ? word + 1 : word - 1;
        if (other_word < 0 || other_word >= depth) begin
          other_word = macro % 4 < 2 ? word - 1 : word + 1;
        end
        name = $sformatf("%s, a %s of word %0d bit %0d sets word %0d bit %0d to %0d in macro %0d", fault_name(kind),
                         kind == macro_fault::COUPLING ? "rise" : "fall", other_word, other_bit, word, bit_index, value, macro);
      end
      default: begin
        other_word = 0;
        name = $sformatf("%s at word %0d bit %0d of macro %0d", fault_name(kind), word, bit_index, macro);
      end
    endcase
    if (!macro_fault::plant(kind, macro, word, bit_index, other_word, other_bit, value)) begin
      fail($sformatf("no room for the fault %s", name));
    end
  endtask

  // First background in which March C- reads a mismatch from a word whose
  // aggressor bit, on its rise or fall, forces the victim bit to value; -1
  // for none. The two cells start from each of their four values, and a
  // result that depends on the start gives -2.
  function automatic int coupling_background(int aggressor, int victim, bit value, bit falling);
    int found;
    found = -3;
    for (int start = 0; start < 4; start++) begin
      bit aggressor_cell;
      bit victim_cell;
      int first;
      aggressor_cell = start[0];
      victim_cell = start[1];
      first = -1;
      for (int background = 0; background < BACKGROUNDS && first < 0; background++) begin
        bit aggressor_zero;
        bit victim_zero;
        aggressor_zero = background > 0 && aggressor[background - 1];
        victim_zero = background > 0 && victim[background - 1];

        // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
        for (int element = 0; element < 6 && first < 0; element++) begin
          bit read_data;
          bit write_data;
          bit victim_next;
          read_data = element == 2 || element == 4;
          write_data = element == 1 || element == 3;
          if (element > 0 && (aggressor_cell != (aggressor_zero ^ read_data) || victim_cell != (victim_zero ^ read_data))) begin
            first = background;
          end
          if (element < 5) begin
            victim_next = victim_zero ^ write_data;
            if (falling ? aggressor_cell && !(aggressor_zero ^ write_data) : !aggressor_cell && (aggressor_zero ^ write_data)) begin
              victim_next = value;
            end
            aggressor_cell = aggressor_zero ^ write_data;
            victim_cell = victim_next;
          end
        end
      end
      found = found == -3 || found == first ? first : -2;
    end
    return found;
  endfunction

  // Every field of a finished run on an idle block. The run does not stop at a
  // mismatch, so a failing run takes as many cycles as a passing one.
  function automatic void check_bist_result(string name, logic [31:0] status, bit expect_fail, int expect_macro, int expect_background);
    int expected_cycles;
    string choice;
    expected_cycles = bist_cycles_of(bist_zero_only);
    choice = "over every background";
    if (bist_zero_only) begin
      choice = "over background 0";
    end
    if (status[1] != expect_fail) begin
      fail($sformatf("BIST_STATUS %h with %s: fail is %0d", status, name, status[1]));
    end
    if (status[6:3] != 4'(expect_fail ? expect_macro : 0)) begin
      fail($sformatf("BIST_STATUS %h with %s: first failing macro %0d, expected %0d", status, name, status[6:3], expect_fail ? expect_macro : 0));
    end
    if (status[27:25] != 3'(expect_fail ? expect_background : 0)) begin
      fail($sformatf("BIST_STATUS %h with %s: first failing background %0d, expected %0d", status, name, status[27:25],
                     expect_fail ? expect_background : 0));
    end
    if (status[24:8] != 17'(expected_cycles)) begin
      fail($sformatf("BIST_STATUS %h with %s: %0d cycles, the specification gives %0d for a run %s on an idle block",
                     status, name, status[24:8], expected_cycles, choice));
    end
    if (!status[0] || status[2] || status[7] || status[31:28] != 0) begin
      fail($sformatf("BIST_STATUS %h with %s: done, running or a zero bit is wrong", status, name));
    end
  endfunction

  // A core reset clears done, which the TAP sees only through its
  // synchronizer, so a capture two TCK cycles later still shows done. The
  // status is held until the next run ends, so that capture must show done
  // and the failing run, and a read after the reset must show all zero.
  task automatic read_bist_status_across_reset(string name, int expect_macro, int expect_background);
    logic [3:0] captured;
    logic [31:0] status;
    tap_instruction(INSTRUCTION_BIST_STATUS, captured);
    fork
      tap_data(32'd0, 32, status);
      begin
        @(negedge tap_tck);
        @(posedge tap_tck);
        #5.0;
        pulse_core_reset(4);
      end
    join
    $display("bist %s, read across a core reset: BIST_STATUS %h", name, status);
    if (!status[0]) begin
      fail($sformatf("BIST_STATUS %h with %s, read across a core reset: done is low, so the capture missed the TAP's lag", status, name));
    end else begin
      check_bist_result($sformatf("%s, read across a core reset", name), status, 1, expect_macro, expect_background);
    end
    wait_cycles(10);
    traffic.descriptors[0] = traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0);
    minimal_program();
    read_bist_status(status);
    if (status != 32'd0) begin
      fail($sformatf("BIST_STATUS %h after the core reset, expected zero", status));
    end
  endtask

  // A run with the planted faults, then one without them and a burst of
  // pixels. With switch_mode, zero_only is inverted during the faulty run,
  // which must keep the choice taken at its start; the passing run takes the
  // new one.
  task automatic run_bist_fault(string name, bit expect_fail, int expect_macro, int expect_background,
                                bit across_reset = 0, bit switch_mode = 0);
    logic [31:0] status;
    bit previous;
    bist_fault_runs++;
    run_bist_start_only();
    if (switch_mode) begin
      write_bist_mode(!mode_value, previous);
    end
    wait_bist_done(status);
    check_bist_result(name, status, expect_fail, expect_macro, expect_background);
    $display("bist %s: BIST_STATUS %h (fail %0d, macro %0d, background %0d, %0d cycles)", name, status, status[1], status[6:3],
             status[27:25], status[24:8]);
    if (across_reset) begin
      read_bist_status_across_reset(name, expect_macro, expect_background);
    end
    macro_fault::clear();
    run_bist_status(status);
    check_bist_result("no fault", status, 0, 0, 0);
    traffic.send_mixed(1, 16);
    wait_idle(10);
  endtask

  // the campaign's cases are dealt to its parts in turn
  function automatic bit case_selected();
    bist_case++;
    return bist_case % bist_parts == bist_part;
  endfunction

  // One fault in each macro with the classes in turn, two macros failing in
  // one cycle, and a run over every background with a fault that only the
  // last one separates. The whole campaign adds every class in every macro
  // and coupling between two bits of one word.
  task automatic test_bist_faults(bit whole);
    string name;
    int last_kind;
    int background;
    last_kind = whole ? int'(macro_fault::COUPLING_FALL) : int'(macro_fault::COUPLING);
    for (int macro = 0; macro < macro_fault::MACROS; macro++) begin
      for (int kind = int'(macro_fault::STUCK_AT_0); kind <= last_kind; kind++) begin
        if ((whole || kind - int'(macro_fault::STUCK_AT_0) == macro % 5) && case_selected()) begin
          plant_class(macro, macro_fault::kind_t'(kind), name);
          run_bist_fault(name, 1, macro, 0);
        end
      end
    end

    // the same word of two macros fails in one cycle: the lower number is reported
    if (case_selected()) begin
      void'(macro_fault::plant(macro_fault::STUCK_AT_1, 6, 9, 40));
      void'(macro_fault::plant(macro_fault::STUCK_AT_1, 2, 9, 5));
      run_bist_fault("stuck-at-1 at word 9 of macros 2 and 6, failing in one cycle", 1, 2, 0, 1);
    end

    // Each pair of bits differs in one bit of its indices, so the fault is
    // seen only in the background of that bit, and only in a full run.
    if (!whole) begin
      int macros [BACKGROUNDS - 1] = '{6, 0, 9, 4, 8, 3};
      int words [BACKGROUNDS - 1] = '{100, 255, 0, 127, 63, 200};
      int aggressors [BACKGROUNDS - 1] = '{41, 13, 50, 63, 21, 0};
      for (int background = 1; background < BACKGROUNDS; background++) begin
        int macro;
        int word;
        int aggressor;
        int victim;
        bit falling;
        macro = macros[background - 1];
        word = words[background - 1];
        aggressor = aggressors[background - 1];
        victim = aggressor ^ (1 << (background - 1));
        falling = background == 1 || background == 3;
        set_bist_mode(0);
        void'(macro_fault::plant(falling ? macro_fault::COUPLING_FALL : macro_fault::COUPLING, macro, word, victim,
                                 word, aggressor, !falling));
        name = $sformatf("idempotent coupling, a %s of word %0d bit %0d sets bit %0d of the same word to %0d in macro %0d",
                         falling ? "fall" : "rise", word, aggressor, victim, !falling, macro);
        run_bist_fault(name, 1, macro, background, 0, 1);
      end
      $display("bist %0d faulty runs", bist_fault_runs);
      return;
    end

    if (case_selected()) begin
      void'(macro_fault::plant(macro_fault::NO_RISE, 9, 63, 0));
      void'(macro_fault::plant(macro_fault::NO_RISE, 0, 63, 63));
      run_bist_fault("transition fault at word 63 of macros 0 and 9, failing in one cycle", 1, 0, 0);
    end

    // a higher number that fails first is reported
    if (case_selected()) begin
      void'(macro_fault::plant(macro_fault::STUCK_AT_1, 7, 0, 17));
      void'(macro_fault::plant(macro_fault::STUCK_AT_0, 1, 100, 17));
      run_bist_fault("stuck-at-1 at word 0 of macro 7, failing before stuck-at-0 at word 100 of macro 1", 1, 7, 0);
    end

    // coupling between two bits of one word, which release 1.1 missed
    if (case_selected()) begin
      void'(macro_fault::plant(macro_fault::COUPLING, 5, 33, 40, 33, 12, 1'b1));
      run_bist_fault("idempotent coupling, a rise of word 33 bit 12 sets bit 40 of the same word to 1 in macro 5", 1, 5,
                     coupling_background(12, 40, 1'b1, 1'b0));
    end

    // two bits of one word at each distance and at both ends, the aggressor
    // below and above the victim, both forced values and both transitions
    for (int macro = 0; macro < macro_fault::MACROS; macro++) begin
      for (int pair = 0; pair < 7; pair++) begin
        int distance;
        int low;
        int word;
        distance = pair < 6 ? 1 << pair : 63;
        low = (macro * 7 + pair * 5) % (64 - distance);
        word = (macro * 41 + pair * 19 + 3) % macro_depth(macro);
        for (int falling = 0; falling < 2; falling++) begin
          for (int upward = 0; upward < 2; upward++) begin
            for (int value = 0; value < 2; value++) begin
              int aggressor;
              int victim;
              aggressor = upward ? low : low + distance;
              victim = upward ? low + distance : low;
              background = coupling_background(aggressor, victim, value[0], falling[0]);
              if (case_selected()) begin
                void'(macro_fault::plant(falling ? macro_fault::COUPLING_FALL : macro_fault::COUPLING, macro, word, victim,
                                         word, aggressor, value[0]));
                name = $sformatf("idempotent coupling, a %s of word %0d bit %0d sets bit %0d of the same word to %0d in macro %0d",
                                 falling ? "fall" : "rise", word, aggressor, victim, value, macro);
                if (background < 0) begin
                  fail($sformatf("no background separates the fault %s", name));
                end
                run_bist_fault(name, 1, macro, background);
              end
            end
          end
        end
      end
    end

    // Limit of March C-: no word is read twice without a write in between, so
    // a read that inverts its cell after returning the right value is missed.
    for (int macro = 1; macro < macro_fault::MACROS; macro += 7) begin
      if (case_selected()) begin
        void'(macro_fault::plant(macro_fault::READ_DESTRUCTIVE, macro, macro_depth(macro) / 2, 27));
        name = $sformatf("limit of March C-, deceptive read-destructive at word %0d bit 27 of macro %0d", macro_depth(macro) / 2, macro);
        run_bist_fault(name, 0, 0, 0);
      end
    end
    $display("bist %0d faulty runs", bist_fault_runs);
  endtask

  task automatic test_bist_campaign();
    int cycles;
    tap_logic_reset();
    load_profile(0, mixing_profile());
    load_descriptor(0, traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0));
    run_bist(cycles);
    check_idle_cycles(cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    traffic.send_mixed(1, 16);
    wait_idle(10);
    test_bist_faults(1);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] written;
    longint fill_cycle;
    load_random_setup(2, 100);
    load_descriptor(0, traffic.make_descriptor(0, 90, 50, 0, 1, 1, 1, 0, 0, 0));

    // at random moments of random traffic
    for (int i = 0; i < 8; i++) begin
      set_stalls(traffic.below(40), traffic.below(40), traffic.below(2), traffic.range(30, 100));
      traffic.send_mixed(1, traffic.range(50, 400));
      wait_cycles(traffic.range(20, 800));
      pulse_core_reset(i % 2 == 0 ? 4 : traffic.range(4, 30));
      if (i == 0) begin
        for (int offset = 0; offset < 'h34; offset += 4) begin
          read_register(profile_address(1, offset), value);
        end
        for (int offset = 0; offset < 'h18; offset += 4) begin
          read_register(descriptor_address(1, offset), value);
        end
      end
      minimal_program();
      wait_idle(10);
    end

    // over every cfg_clk cycle of a register write
    set_stalls(0, 0, 0, 100);
    for (int k = 0; k < 14; k++) begin
      traffic.send_mixed(1, 100);
      written = descriptor_word(traffic.descriptors[0], 'h14) ^ 32'h6;
      fork
        write_register(descriptor_address(0, 'h14), written);
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge cfg_clk);
          pulse_core_reset(4);
        end
      join
      read_register(descriptor_address(0, 'h14), value);
      minimal_program();
      traffic.send_mixed(1, 50);
      wait_idle(10);
    end

    // over every cycle of a burst
    for (int k = 0; k < L1_LATENCY + 20; k++) begin
      set_stalls(k % 3 == 0 ? 30 : 0, k % 2 == 0 ? 20 : 0, k % 4 == 1, 100);
      fill_cycle = last_fill_cycle;
      traffic.send_mixed(1, 40);
      while (last_fill_cycle == fill_cycle) begin
        @(posedge clk);
      end
      wait_cycles(k);
      pulse_core_reset(4);
      minimal_program();
      traffic.send_mixed(1, 40);
      wait_idle(10);
    end

    // capture-like operation: test mode with scan_en low, on an idle block and in mid-traffic
    set_stalls(10, 10, 0, 80);
    wait_idle(10);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    pulse_core_reset(4);
    read_register(descriptor_address(0, 'h10), value);
    minimal_program();
    traffic.send_mixed(1, 200);
    wait_idle(10);
    for (int i = 0; i < 4; i++) begin
      traffic.send_mixed(1, 150);
      wait_cycles(traffic.range(20, 300));
      pulse_core_reset(i % 2 == 0 ? 4 : traffic.range(4, 30));
      minimal_program();
      traffic.send_mixed(1, 60);
      wait_idle(10);
    end
    pulse_cfg_reset(4);
    read_register(descriptor_address(0, 'h14), value);
    traffic.send_mixed(1, 60);
    wait_idle(10);

    // functional operation again after a normal reset
    @(negedge clk);
    test_mode = 1'b0;
    pulse_core_reset(4);
    minimal_program();
    traffic.send_mixed(1, 100);
    wait_idle(10);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    bit completed;
    load_random_setup(2, 100);
    set_stalls(10, 10, 0, 60);
    request_gap_percent = 30;

    // a write cut at each of its cfg_clk cycles, then an access in the first cycle after
    for (int k = 0; k < 14; k++) begin
      traffic.send_mixed(2, 200);
      wait_cycles(50);
      fork
        register_access(1, descriptor_address(1, 'h14), descriptor_word(traffic.descriptors[1], 'h14) ^ 32'h22, value, completed);
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge cfg_clk);
          pulse_cfg_reset(4);
        end
      join
      read_register(profile_address(traffic.descriptors[1].profile, 'h04), value);
      read_register(descriptor_address(1, 'h10), value);
      wait_idle(10);
    end

    // a read cut at each of its cycles; the next read must get its own value (R6)
    for (int k = 0; k < 12; k++) begin
      traffic.send_mixed(2, 100);
      fork
        register_access(0, descriptor_address(0, 'h10), 32'd0, value, completed);
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge cfg_clk);
          pulse_cfg_reset(4);
        end
      join
      read_register(descriptor_address(1, 'h08), value);
      wait_idle(10);
    end

    // a write cut while it waits for the drain
    for (int k = 0; k < 4; k++) begin
      res_ready_low = 1;
      traffic.send_mixed(2, 60);
      wait_cycles(300);
      fork
        register_access(1, descriptor_address(0, 'h14), descriptor_word(traffic.descriptors[0], 'h14) ^ 32'h8, value, completed);
        begin
          wait (cfg_req === 1'b1);
          repeat (3 + 7 * k) @(posedge cfg_clk);
          pulse_cfg_reset(4 + k);
          wait_cycles(100 * k);
          res_ready_low = 0;
        end
      join
      read_register(descriptor_address(0, 'h14), value);
      traffic.send_mixed(2, 100);
      wait_idle(10);
    end
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    logic [3:0] captured;
    bit completed;
    int point;
    load_random_setup(1, 100);
    load_descriptor(0, traffic.make_descriptor(0, 70, 40, 1, 1, 0, 1, 1, 0, 0));
    tap_logic_reset();

    // the TAP reset alone in mid-traffic, then IDCODE in the first TCK cycle after it
    for (int i = 0; i < 3; i++) begin
      set_stalls(20, 20, 1, 70);
      traffic.send_mixed(1, 300);
      wait_cycles(traffic.range(50, 300));
      tap_instruction(INSTRUCTION_BYPASS, captured);
      pulse_tap_reset(1 + i);
      tap_idle(1);
      check_idcode();
      wait_idle(10);
    end

    // all three resets together, each at its minimum length, over the cycles of a register write
    for (int k = 0; k < 12; k++) begin
      set_stalls(traffic.below(30), traffic.below(30), traffic.below(2), traffic.range(40, 100));
      traffic.send_mixed(1, 300);
      wait_cycles(traffic.range(10, 200));
      fork
        register_access(1, descriptor_address(0, 'h10), descriptor_word(traffic.descriptors[0], 'h10) ^ 32'h0001_0002, value, completed);
        begin
          wait (cfg_req === 1'b1);
          repeat (k) @(posedge cfg_clk);
          fork
            pulse_core_reset(4);
            pulse_cfg_reset(4);
            pulse_tap_reset(1);
          join
        end
      join
      read_register(descriptor_address(0, 'h10), value);
      tap_logic_reset();
      check_idcode();
      minimal_program();
      traffic.send_mixed(1, 100);
      wait_idle(10);
    end

    // all together during a BIST run, then a new run
    fork
      run_bist_start_only();
    join
    wait_cycles(800);
    fork
      pulse_core_reset(4);
      pulse_cfg_reset(4);
      pulse_tap_reset(1);
    join
    tap_logic_reset();
    check_idcode();
    minimal_program();
    traffic.send_mixed(1, 100);
    wait_idle(10);
    set_bist_mode(1);
    run_bist(point);
    traffic.send_mixed(1, 100);
    wait_idle(10);
  endtask

  task automatic test_random();
    logic [31:0] value;
    bit completed;
    int phases;
    int index;
    load_random_setup(16, 400);
    phases = 5;
    for (int phase = 0; phase < phases; phase++) begin
      set_stalls(traffic.below(50), traffic.below(50), traffic.below(2), traffic.range(20, 100));
      l1_latency = traffic.range(1, 60);
      request_gap_percent = traffic.below(40);
      traffic.send_mixed(16, traffic.range(600, 1400));
      for (int i = 0; i < 4; i++) begin
        wait_cycles(traffic.range(100, 1500));
        case (traffic.below(5))
          0: begin
            index = traffic.below(16);
            load_descriptor(index, traffic.make_descriptor(index, traffic.range(1, 400), traffic.range(1, 200), traffic.below(2),
                                                   traffic.below(2), traffic.below(2), traffic.below(2), traffic.below(2),
                                                   traffic.below(2), traffic.below(4)));
          end
          1: load_profile(traffic.below(4), traffic.random_profile(traffic.below(2)));
          2: read_register(12'(4 * traffic.below('h140)), value);
          default: write_register(descriptor_address(traffic.below(16), 'h14), traffic.word() & 32'h33F);
        endcase
      end
      if (phase == 2) begin
        pulse_core_reset(traffic.range(4, 12));
        load_random_setup(16, 400);
      end
      if (phase == 4) begin
        fork
          register_access(1, descriptor_address(3, 'h10), traffic.word(), value, completed);
          begin
            wait (cfg_req === 1'b1);
            repeat (traffic.below(8)) @(posedge cfg_clk);
            pulse_cfg_reset(4);
          end
        join
      end
      wait_idle(10);
    end
    l1_latency = L1_LATENCY;
  endtask

  // main

  initial begin
    error_count = 0;
    error_limit = MAX_ERRORS;
    void'($value$plusargs("max_errors=%d", error_limit));
    cycle = 0;
    cycle_limit = 600_000;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    traffic = new(seed);
    memory_salt = 64'h0123_4567_89AB_CDEF ^ (64'(seed) << 32);
    error_range_count = 0;
    drive_delay = 0.1;
    cfg_drive_delay = 0.7;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    res_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    l1_latency = L1_LATENCY;
    l1_slow_address = '0;
    l1_slow_latency = 0;
    l1_arready_stall = 0;
    l1_rvalid_stall = 0;
    l1_interleave = 0;
    l1_seed = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    core_checks = 0;
    planes_overlap = 1;
    cfg_checks = 0;
    core_sync_first = 1'b0;
    core_sync_second = 1'b0;
    cfg_sync_first = 1'b0;
    cfg_sync_second = 1'b0;
    result_waiting = 0;
    result_held = '0;
    cfg_ack_previous = 0;
    cfg_rdata_previous = '0;
    window_open = 0;
    window_serial = 0;
    window_address = '0;
    window_data = '0;
    register_reset(config_now);
    register_reset(config_old);
    register_reset(config_new);
    request_gap_percent = 0;
    res_ready_percent = 100;
    res_ready_low = 0;
    accepted_count = 0;
    result_count = 0;
    first_accept_cycle = -1;
    first_result_cycle = -1;
    last_result_cycle = 0;
    last_progress_cycle = 0;
    request_stall_cycles = 0;
    result_idle_cycles = 0;
    flush_count = 0;
    last_fill_cycle = 0;
    fill_error_results = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    ambiguous_results = 0;
    access_active = 0;
    access_write = 0;
    access_acknowledged = 0;
    access_cut = 0;
    access_crossed_core_reset = 0;
    core_reset_fall_time = 0;
    resolve_by_read = 0;
    start_known = 0;
    start_value = 0;
    mode_value = 0;
    tap_stop_at_update = 0;
    record_results = 0;
    bist_watch = 0;
    bist_start_cycle = 0;
    bist_zero_only = 0;
    bist_case = 0;
    bist_fault_runs = 0;
    bist_part = 0;
    bist_parts = 1;
    void'($value$plusargs("part=%d", bist_part));
    void'($value$plusargs("parts=%d", bist_parts));
    if (bist_parts < 1 || bist_part < 0 || bist_part >= bist_parts) begin
      $display("ERROR part %0d of %0d does not exist", bist_part, bist_parts);
      $display("BENCH FAIL");
      $finish;
    end
    last_clk_edge = 0;
    last_cfg_edge = 0;
    last_tck_fall = 0;

    // every domain in reset from a random start, then released
    #50;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait (core_checks && cfg_checks);
    tap_logic_reset();

    $display("test %s seed %0d clk %0.4f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "formats": test_formats();
      "seams": test_seams();
      "axi": test_axi();
      "registers": test_registers();
      "bist": test_bist();
      "bist_faults": test_bist_campaign();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20);
    if (needed_tiles.size() != 0) begin
      fail($sformatf("%0d tiles still counted with no request outstanding", needed_tiles.size()));
    end
    finish_bench();
  end

endmodule
