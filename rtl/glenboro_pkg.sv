package glenboro_pkg;

  // sizes
  localparam int DESCRIPTORS = 16;
  localparam int PROFILES = 4;
  localparam int RESULT_DEPTH = 16;
  localparam int QUEUE_DEPTH = 64;
  localparam int LUMA_SETS = 16;
  localparam int CHROMA_SETS = 4;
  localparam int WAYS = 4;
  localparam int FILL_IDS = 16;
  localparam int MACROS = 10;

  // edges from a bank command to its data at the read register output
  localparam int BANK_READ_LATENCY = 3;

  typedef struct packed {
    logic [39:7]  luma_base;
    logic [39:8]  chroma_base;
    logic [11:0]  width_m1;
    logic [11:0]  height_m1;
    logic         format_422;
    logic         siting_x_mid;
    logic         siting_y_mid;
    logic         wrap_u;
    logic         wrap_v;
    logic         chroma_nearest;
    logic [1:0]   profile;
  } descriptor_t;

  // coefficient order: ry rcb rcr gy gcb gcr by bcb bcr, offsets r g b
  typedef struct packed {
    logic [9:0]         y_offset;
    logic [8:0][13:0]   coefficient;
    logic [2:0][10:0]   offset;
  } profile_t;

  typedef struct packed {
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] weight;
  } chroma_select_t;

  // a bank supplies one word a cycle, so two words of one bank are read in
  // different phases; chroma column entry 0 and row entry 0 are phase 0, and
  // a third row entry is phase 1
  typedef struct packed {
    logic       luma_columns_apart;
    logic       luma_rows_apart;
    logic [2:1] chroma_column_phase;
    logic       chroma_row_phase;
  } read_plan_t;

  // footprint unit to tag lookup
  typedef struct packed {
    logic [15:0]             tag;
    logic [3:0]              descriptor;
    logic [1:0]              profile;
    logic                    chroma_nearest;
    logic [1:0][11:0]        luma_x;
    logic [1:0][11:0]        luma_y;
    logic [7:0]              weight_x;
    logic [7:0]              weight_y;
    logic [2:0][11:0]        chroma_x;
    logic [1:0]              chroma_x_count;
    logic [2:0][11:0]        chroma_y;
    logic [1:0]              chroma_y_count;
    chroma_select_t [1:0]    select_x;
    chroma_select_t [1:0]    select_y;
    read_plan_t              plan;
    logic                    three_row;
  } footprint_t;

  // crossbar to chroma filter; texel t = 2 * row + column
  typedef struct packed {
    logic [15:0]             tag;
    logic [1:0]              profile;
    logic                    chroma_nearest;
    logic                    fill_error;
    logic [7:0]              weight_x;
    logic [7:0]              weight_y;
    logic [3:0][9:0]         luma;
    logic [3:0][3:0][9:0]    cb;
    logic [3:0][3:0][9:0]    cr;
    logic [3:0][1:0]         chroma_weight_x;
    logic [3:0][1:0]         chroma_weight_y;
  } texel_set_t;

  // tag lookup to pixel queue and sequencer; chroma cell k = 3 * row + column,
  // the low select of column 0 and of row 0 is always list entry 0, and
  // their high select list entry 0 or 1
  typedef struct packed {
    logic [15:0]             tag;
    logic [1:0]              profile;
    logic                    chroma_nearest;
    read_plan_t              plan;
    logic [7:0]              weight_x;
    logic [7:0]              weight_y;
    logic [1:0][4:0]         luma_x;
    logic [1:0][4:0]         luma_y;
    logic [3:0][1:0]         luma_way;
    logic [2:0][3:0]         chroma_x;
    logic [2:0][3:0]         chroma_y;
    logic [8:0][1:0]         chroma_way;
    logic                    select_x0_high;
    logic [1:0]              select_x0_weight;
    chroma_select_t          select_x1;
    logic                    select_y0_high;
    logic [1:0]              select_y0_weight;
    chroma_select_t          select_y1;
  } queue_entry_t;

  localparam int QUEUE_ENTRY_BITS = 128;

  // tag lookup to fill engine; slot is set * 4 + way
  typedef struct packed {
    logic                    chroma;
    logic [3:0]              descriptor;
    logic [8:0]              tile_x;
    logic [8:0]              tile_y;
    logic [5:0]              slot;
  } fill_request_t;

  // sequencer to crossbar, one for each read cycle of a plan
  typedef struct packed {
    logic                    last;
    logic [3:0]              luma_read;
    logic [8:0]              chroma_read;
    logic [1:0][2:0]         luma_x;
    logic [1:0]              luma_y;
    logic [2:0][1:0]         chroma_x;
    logic [2:0]              chroma_y;
    chroma_select_t [1:0]    select_x;
    chroma_select_t [1:0]    select_y;
    logic [15:0]             tag;
    logic [1:0]              profile;
    logic                    chroma_nearest;
    logic                    fill_error;
    logic [7:0]              weight_x;
    logic [7:0]              weight_y;
  } read_step_t;

endpackage
