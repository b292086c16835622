module glenboro_tex
  import glenboro_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic reset;
  logic cfg_reset;

  // register port to configuration registers
  logic        cfg_request;
  logic        cfg_request_write;
  logic [9:0]  cfg_request_address;
  logic [31:0] cfg_request_data;
  logic        cfg_acknowledge;
  logic        cfg_busy;
  logic [31:0] cfg_read_data;

  // configuration
  descriptor_t descriptors [DESCRIPTORS];
  profile_t    profiles [PROFILES];
  logic        config_hold;
  logic        invalidate_valid;
  logic [3:0]  invalidate_descriptor;

  // request to queue
  logic         request_valid;
  logic         request_ready;
  logic [63:0]  request_data;
  logic         request_accepted;
  logic         footprint_valid;
  logic         footprint_ready;
  footprint_t   footprint_record;
  logic         entry_valid;
  logic         entry_ready;
  queue_entry_t entry;

  // fills
  logic          fill_request_valid;
  logic          fill_request_room;
  fill_request_t fill_request;
  logic          fill_done_valid;
  logic          fill_done_chroma;
  logic [5:0]    fill_done_slot;
  logic          fill_done_error;
  logic          fill_full;
  logic          fills_idle;
  logic          luma_write_enable;
  logic          chroma_write_enable;
  logic          fill_write_row;
  logic [7:0]    fill_write_address;
  logic [127:0]  fill_write_data;

  // residency
  logic [63:0] luma_ready;
  logic [63:0] luma_error;
  logic [15:0] chroma_ready;
  logic [15:0] chroma_error;
  logic [63:0] release_luma;
  logic [15:0] release_chroma;

  // queue head and sequencer
  logic         head_valid;
  queue_entry_t head_entry;
  logic         next_valid;
  queue_entry_t next_entry;
  logic         head_arriving;
  queue_entry_t arriving_entry;
  logic         head_pop;
  logic [3:0]       luma_read_enable;
  logic [3:0][7:0]  luma_read_address;
  logic [3:0]       chroma_read_enable;
  logic [3:0][6:0]  chroma_read_address;
  logic [3:0][63:0] luma_read_data;
  logic [3:0][63:0] chroma_read_data;
  logic             step_valid;
  read_step_t       step;

  // datapath
  logic            texel_valid;
  texel_set_t      texel_set;
  logic            ycbcr_valid;
  logic [15:0]     ycbcr_tag;
  logic [1:0]      ycbcr_profile;
  logic            ycbcr_fill_error;
  logic [7:0]      ycbcr_weight_x;
  logic [7:0]      ycbcr_weight_y;
  logic [3:0][9:0] ycbcr_luma;
  logic [3:0][9:0] ycbcr_cb;
  logic [3:0][9:0] ycbcr_cr;
  logic            rgb_valid;
  logic [15:0]     rgb_tag;
  logic            rgb_fill_error;
  logic [7:0]      rgb_weight_x;
  logic [7:0]      rgb_weight_y;
  logic [3:0][9:0] rgb_red;
  logic [3:0][9:0] rgb_green;
  logic [3:0][9:0] rgb_blue;
  logic            result_valid;
  logic [15:0]     result_tag;
  logic            result_fill_error;
  logic [14:0]     result_red;
  logic [14:0]     result_green;
  logic [14:0]     result_blue;
  logic            result_credit;
  logic            pixels_idle;

  // memory test
  logic                    bist_start;
  logic                    bist_zero_only;
  logic                    bist_hold;
  logic                    bist_active;
  logic [MACROS-1:0]       bist_enable;
  logic                    bist_write;
  logic [7:0]              bist_address;
  logic [63:0]             bist_data;
  logic [MACROS-1:0]       bist_check;
  logic [3:0]              luma_bist_mismatch;
  logic [3:0]              chroma_bist_mismatch;
  logic [1:0]              queue_bist_mismatch;
  logic [MACROS-1:0]       bist_mismatch;
  logic                    cache_clear;
  logic                    status_started;
  logic                    status_done;
  logic                    status_running;
  logic                    status_fail;
  logic [3:0]              status_macro;
  logic [16:0]             status_cycles;
  logic [2:0]              status_background;

  // resets
  reset_synchronizer u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (cfg_reset)
  );

  // register port
  register_port u_register_port (
    .cfg_clk         (cfg_clk),
    .reset           (cfg_reset),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (cfg_request),
    .request_write   (cfg_request_write),
    .request_address (cfg_request_address),
    .request_data    (cfg_request_data),
    .acknowledge     (cfg_acknowledge),
    .busy            (cfg_busy),
    .read_data       (cfg_read_data)
  );

  config_registers u_config_registers (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .request               (cfg_request),
    .request_write         (cfg_request_write),
    .request_address       (cfg_request_address),
    .request_data          (cfg_request_data),
    .acknowledge           (cfg_acknowledge),
    .busy                  (cfg_busy),
    .read_data             (cfg_read_data),
    .pixels_idle           (pixels_idle),
    .fills_idle            (fills_idle),
    .bist_running          (status_running),
    .config_hold           (config_hold),
    .invalidate_valid      (invalidate_valid),
    .invalidate_descriptor (invalidate_descriptor),
    .descriptors           (descriptors),
    .profiles              (profiles)
  );

  // request, footprint and tag lookup
  request_port u_request_port (
    .clk              (clk),
    .reset            (reset),
    .config_hold      (config_hold),
    .bist_hold        (bist_hold),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_data     (request_data),
    .request_accepted (request_accepted)
  );

  footprint u_footprint (
    .clk             (clk),
    .reset           (reset),
    .descriptors     (descriptors),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data),
    .footprint_valid (footprint_valid),
    .footprint_ready (footprint_ready),
    .footprint       (footprint_record)
  );

  tile_tags u_tile_tags (
    .clk                   (clk),
    .reset                 (reset),
    .footprint_valid       (footprint_valid),
    .footprint_ready       (footprint_ready),
    .footprint             (footprint_record),
    .entry_valid           (entry_valid),
    .entry_ready           (entry_ready),
    .entry                 (entry),
    .fill_request_valid    (fill_request_valid),
    .fill_request_room     (fill_request_room),
    .fill_request          (fill_request),
    .fill_done_valid       (fill_done_valid),
    .fill_done_chroma      (fill_done_chroma),
    .fill_done_slot        (fill_done_slot),
    .fill_done_error       (fill_done_error),
    .release_luma          (release_luma),
    .release_chroma        (release_chroma),
    .luma_ready            (luma_ready),
    .luma_error            (luma_error),
    .chroma_ready          (chroma_ready),
    .chroma_error          (chroma_error),
    .invalidate_valid      (invalidate_valid),
    .invalidate_descriptor (invalidate_descriptor),
    .cache_clear           (cache_clear)
  );

  // fills
  fill_engine u_fill_engine (
    .clk                 (clk),
    .reset               (reset),
    .rst_n_pin           (rst_n),
    .descriptors         (descriptors),
    .fill_request_valid  (fill_request_valid),
    .fill_request        (fill_request),
    .fill_request_room   (fill_request_room),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arid            (axi_arid),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rid             (axi_rid),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .luma_read_enable    (luma_read_enable),
    .chroma_read_enable  (chroma_read_enable),
    .luma_write_enable   (luma_write_enable),
    .chroma_write_enable (chroma_write_enable),
    .write_row           (fill_write_row),
    .write_address       (fill_write_address),
    .write_data          (fill_write_data),
    .fill_full           (fill_full),
    .fill_done_valid     (fill_done_valid),
    .fill_done_chroma    (fill_done_chroma),
    .fill_done_slot      (fill_done_slot),
    .fill_done_error     (fill_done_error),
    .fills_idle          (fills_idle)
  );

  // pixel queue and sequencer
  pixel_queue u_pixel_queue (
    .clk             (clk),
    .reset           (reset),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry           (entry),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .next_valid      (next_valid),
    .next_entry      (next_entry),
    .head_arriving   (head_arriving),
    .arriving_entry  (arriving_entry),
    .head_pop        (head_pop),
    .cache_clear     (cache_clear),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable[9:8]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_check      (bist_check[9:8]),
    .bist_mismatch   (queue_bist_mismatch)
  );

  footprint_sequencer #(
    .LANES (LANES)
  ) u_footprint_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .next_valid          (next_valid),
    .next_entry          (next_entry),
    .head_arriving       (head_arriving),
    .arriving_entry      (arriving_entry),
    .head_pop            (head_pop),
    .luma_ready          (luma_ready),
    .luma_error          (luma_error),
    .chroma_ready        (chroma_ready),
    .chroma_error        (chroma_error),
    .release_luma        (release_luma),
    .release_chroma      (release_chroma),
    .result_credit       (result_credit),
    .fill_full           (fill_full),
    .cache_clear         (cache_clear),
    .luma_read_enable    (luma_read_enable),
    .luma_read_address   (luma_read_address),
    .chroma_read_enable  (chroma_read_enable),
    .chroma_read_address (chroma_read_address),
    .step_valid          (step_valid),
    .step                (step)
  );

  // banks
  luma_banks u_luma_banks (
    .clk            (clk),
    .reset          (reset),
    .read_enable    (luma_read_enable),
    .read_address   (luma_read_address),
    .write_enable   (luma_write_enable),
    .write_row      (fill_write_row),
    .write_address  (fill_write_address),
    .write_data     (fill_write_data),
    .read_data      (luma_read_data),
    .bist_active    (bist_active),
    .bist_enable    (bist_enable[3:0]),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check[3:0]),
    .bist_mismatch  (luma_bist_mismatch)
  );

  chroma_banks u_chroma_banks (
    .clk            (clk),
    .reset          (reset),
    .read_enable    (chroma_read_enable),
    .read_address   (chroma_read_address),
    .write_enable   (chroma_write_enable),
    .write_row      (fill_write_row),
    .write_address  (fill_write_address[6:0]),
    .write_data     (fill_write_data),
    .read_data      (chroma_read_data),
    .bist_active    (bist_active),
    .bist_enable    (bist_enable[7:4]),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_check     (bist_check[7:4]),
    .bist_mismatch  (chroma_bist_mismatch)
  );

  // datapath
  texel_crossbar u_texel_crossbar (
    .clk         (clk),
    .reset       (reset),
    .step_valid  (step_valid),
    .step        (step),
    .luma_data   (luma_read_data),
    .chroma_data (chroma_read_data),
    .texel_valid (texel_valid),
    .texel_set   (texel_set)
  );

  chroma_filter #(
    .LANES (LANES)
  ) u_chroma_filter (
    .clk              (clk),
    .reset            (reset),
    .texel_valid      (texel_valid),
    .texel_set        (texel_set),
    .ycbcr_valid      (ycbcr_valid),
    .ycbcr_tag        (ycbcr_tag),
    .ycbcr_profile    (ycbcr_profile),
    .ycbcr_fill_error (ycbcr_fill_error),
    .ycbcr_weight_x   (ycbcr_weight_x),
    .ycbcr_weight_y   (ycbcr_weight_y),
    .ycbcr_luma       (ycbcr_luma),
    .ycbcr_cb         (ycbcr_cb),
    .ycbcr_cr         (ycbcr_cr)
  );

  conversion_lanes #(
    .LANES (LANES)
  ) u_conversion_lanes (
    .clk              (clk),
    .reset            (reset),
    .profiles         (profiles),
    .ycbcr_valid      (ycbcr_valid),
    .ycbcr_tag        (ycbcr_tag),
    .ycbcr_profile    (ycbcr_profile),
    .ycbcr_fill_error (ycbcr_fill_error),
    .ycbcr_weight_x   (ycbcr_weight_x),
    .ycbcr_weight_y   (ycbcr_weight_y),
    .ycbcr_luma       (ycbcr_luma),
    .ycbcr_cb         (ycbcr_cb),
    .ycbcr_cr         (ycbcr_cr),
    .rgb_valid        (rgb_valid),
    .rgb_tag          (rgb_tag),
    .rgb_fill_error   (rgb_fill_error),
    .rgb_weight_x     (rgb_weight_x),
    .rgb_weight_y     (rgb_weight_y),
    .rgb_red          (rgb_red),
    .rgb_green        (rgb_green),
    .rgb_blue         (rgb_blue)
  );

  rgb_filter u_rgb_filter (
    .clk               (clk),
    .reset             (reset),
    .rgb_valid         (rgb_valid),
    .rgb_tag           (rgb_tag),
    .rgb_fill_error    (rgb_fill_error),
    .rgb_weight_x      (rgb_weight_x),
    .rgb_weight_y      (rgb_weight_y),
    .rgb_red           (rgb_red),
    .rgb_green         (rgb_green),
    .rgb_blue          (rgb_blue),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_fill_error (result_fill_error),
    .result_red        (result_red),
    .result_green      (result_green),
    .result_blue       (result_blue)
  );

  result_port u_result_port (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .request_accepted  (request_accepted),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_fill_error (result_fill_error),
    .result_red        (result_red),
    .result_green      (result_green),
    .result_blue       (result_blue),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .result_credit     (result_credit),
    .pixels_idle       (pixels_idle)
  );

  // memory test and test access port
  assign bist_mismatch = {queue_bist_mismatch, chroma_bist_mismatch, luma_bist_mismatch};

  memory_bist u_memory_bist (
    .clk               (clk),
    .reset             (reset),
    .start             (bist_start),
    .zero_only         (bist_zero_only),
    .pixels_idle       (pixels_idle),
    .fills_idle        (fills_idle),
    .bist_hold         (bist_hold),
    .bist_active       (bist_active),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_mismatch     (bist_mismatch),
    .cache_clear       (cache_clear),
    .status_started    (status_started),
    .status_done       (status_done),
    .status_running    (status_running),
    .status_fail       (status_fail),
    .status_macro      (status_macro),
    .status_cycles     (status_cycles),
    .status_background (status_background)
  );

  jtag_tap u_jtag_tap (
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .bist_start        (bist_start),
    .zero_only         (bist_zero_only),
    .status_started    (status_started),
    .status_done       (status_done),
    .status_fail       (status_fail),
    .status_macro      (status_macro),
    .status_cycles     (status_cycles),
    .status_background (status_background)
  );

  // the chains are stitched after placement
  assign scan_out = '0;

endmodule
