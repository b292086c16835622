diff --git a/design.json b/design.json
index 53c0c2a..24f6129 100644
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "glenboro_tex",
   "files": [
     "rtl/glenboro_pkg.sv",
+    "rtl/bist_compare.sv",
     "rtl/chroma_banks.sv",
     "rtl/chroma_filter.sv",
     "rtl/clock_gate.sv",
diff --git a/rtl/bist_compare.sv b/rtl/bist_compare.sv
new file mode 100644
index 0000000..60e2d02
--- /dev/null
+++ b/rtl/bist_compare.sv
@@ -0,0 +1,20 @@
+module bist_compare (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        check,
+  input  logic [63:0] read_data,
+  input  logic [63:0] held_data,
+  output logic        mismatch
+);
+
+  // A good read is the complement of the held word, which is the data of
+  // the write after the read or of the reload before the last element.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      mismatch <= 1'b0;
+    end else begin
+      mismatch <= check && !(&(read_data ^ held_data));
+    end
+  end
+
+endmodule
diff --git a/rtl/chroma_banks.sv b/rtl/chroma_banks.sv
index 701c937..a90e543 100644
--- a/rtl/chroma_banks.sv
+++ b/rtl/chroma_banks.sv
@@ -13,7 +13,8 @@ module chroma_banks (
   input  logic             bist_write,
   input  logic [7:0]       bist_address,
   input  logic [63:0]      bist_data,
-  output logic [3:0][63:0] bist_read_data
+  input  logic [3:0]       bist_check,
+  output logic [3:0]       bist_mismatch
 );
 
   logic [3:0]       bank_write;
@@ -22,6 +23,7 @@ module chroma_banks (
   logic [3:0][6:0]  address;
   logic [3:0][63:0] write_word;
   logic [3:0][63:0] macro_data;
+  logic [3:0][63:0] held_data;
 
   // bank b is 2 * column parity + row parity, and a fill beat writes both
   // columns of one row parity
@@ -62,7 +64,8 @@ module chroma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[0])
+    .read_data    (macro_data[0]),
+    .held_data    (held_data[0])
   );
 
   sram_chroma u_chroma_bank_1 (
@@ -77,7 +80,8 @@ module chroma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[1])
+    .read_data    (macro_data[1]),
+    .held_data    (held_data[1])
   );
 
   sram_chroma u_chroma_bank_2 (
@@ -92,7 +96,8 @@ module chroma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[2])
+    .read_data    (macro_data[2]),
+    .held_data    (held_data[2])
   );
 
   sram_chroma u_chroma_bank_3 (
@@ -107,7 +112,8 @@ module chroma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[3])
+    .read_data    (macro_data[3]),
+    .held_data    (held_data[3])
   );
 
   // read registers
@@ -115,6 +121,41 @@ module chroma_banks (
     read_data <= macro_data;
   end
 
-  assign bist_read_data = read_data;
+  // bist compare at each read register
+  bist_compare u_compare_0 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[0]),
+    .read_data (read_data[0]),
+    .held_data (held_data[0]),
+    .mismatch  (bist_mismatch[0])
+  );
+
+  bist_compare u_compare_1 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[1]),
+    .read_data (read_data[1]),
+    .held_data (held_data[1]),
+    .mismatch  (bist_mismatch[1])
+  );
+
+  bist_compare u_compare_2 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[2]),
+    .read_data (read_data[2]),
+    .held_data (held_data[2]),
+    .mismatch  (bist_mismatch[2])
+  );
+
+  bist_compare u_compare_3 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[3]),
+    .read_data (read_data[3]),
+    .held_data (held_data[3]),
+    .mismatch  (bist_mismatch[3])
+  );
 
 endmodule
diff --git a/rtl/glenboro_tex.sv b/rtl/glenboro_tex.sv
index 8f61112..a240fad 100644
--- a/rtl/glenboro_tex.sv
+++ b/rtl/glenboro_tex.sv
@@ -145,22 +145,25 @@ module glenboro_tex
 
   // memory test
   logic                    bist_start;
+  logic                    bist_zero_only;
   logic                    bist_hold;
   logic                    bist_active;
   logic [MACROS-1:0]       bist_enable;
   logic                    bist_write;
   logic [7:0]              bist_address;
   logic [63:0]             bist_data;
-  logic [3:0][63:0]        luma_bist_data;
-  logic [3:0][63:0]        chroma_bist_data;
-  logic [1:0][63:0]        queue_bist_data;
-  logic [MACROS-1:0][63:0] bist_read_data;
+  logic [MACROS-1:0]       bist_check;
+  logic [3:0]              luma_bist_mismatch;
+  logic [3:0]              chroma_bist_mismatch;
+  logic [1:0]              queue_bist_mismatch;
+  logic [MACROS-1:0]       bist_mismatch;
   logic                    cache_clear;
   logic                    status_done;
   logic                    status_running;
   logic                    status_fail;
   logic [3:0]              status_macro;
   logic [16:0]             status_cycles;
+  logic [2:0]              status_background;
 
   // resets
   reset_synchronizer u_reset_sync (
@@ -327,7 +330,8 @@ module glenboro_tex
     .bist_write      (bist_write),
     .bist_address    (bist_address),
     .bist_data       (bist_data),
-    .bist_read_data  (queue_bist_data)
+    .bist_check      (bist_check[9:8]),
+    .bist_mismatch   (queue_bist_mismatch)
   );
 
   footprint_sequencer #(
@@ -375,7 +379,8 @@ module glenboro_tex
     .bist_write     (bist_write),
     .bist_address   (bist_address),
     .bist_data      (bist_data),
-    .bist_read_data (luma_bist_data)
+    .bist_check     (bist_check[3:0]),
+    .bist_mismatch  (luma_bist_mismatch)
   );
 
   chroma_banks u_chroma_banks (
@@ -393,7 +398,8 @@ module glenboro_tex
     .bist_write     (bist_write),
     .bist_address   (bist_address),
     .bist_data      (bist_data),
-    .bist_read_data (chroma_bist_data)
+    .bist_check     (bist_check[7:4]),
+    .bist_mismatch  (chroma_bist_mismatch)
   );
 
   // datapath
@@ -487,41 +493,46 @@ module glenboro_tex
   );
 
   // memory test and test access port
-  assign bist_read_data = {queue_bist_data, chroma_bist_data, luma_bist_data};
+  assign bist_mismatch = {queue_bist_mismatch, chroma_bist_mismatch, luma_bist_mismatch};
 
   memory_bist u_memory_bist (
-    .clk            (clk),
-    .reset          (reset),
-    .start          (bist_start),
-    .pixels_idle    (pixels_idle),
-    .fills_idle     (fills_idle),
-    .bist_hold      (bist_hold),
-    .bist_active    (bist_active),
-    .bist_enable    (bist_enable),
-    .bist_write     (bist_write),
-    .bist_address   (bist_address),
-    .bist_data      (bist_data),
-    .bist_read_data (bist_read_data),
-    .cache_clear    (cache_clear),
-    .status_done    (status_done),
-    .status_running (status_running),
-    .status_fail    (status_fail),
-    .status_macro   (status_macro),
-    .status_cycles  (status_cycles)
+    .clk               (clk),
+    .reset             (reset),
+    .start             (bist_start),
+    .zero_only         (bist_zero_only),
+    .pixels_idle       (pixels_idle),
+    .fills_idle        (fills_idle),
+    .bist_hold         (bist_hold),
+    .bist_active       (bist_active),
+    .bist_enable       (bist_enable),
+    .bist_write        (bist_write),
+    .bist_address      (bist_address),
+    .bist_data         (bist_data),
+    .bist_check        (bist_check),
+    .bist_mismatch     (bist_mismatch),
+    .cache_clear       (cache_clear),
+    .status_done       (status_done),
+    .status_running    (status_running),
+    .status_fail       (status_fail),
+    .status_macro      (status_macro),
+    .status_cycles     (status_cycles),
+    .status_background (status_background)
   );
 
   jtag_tap u_jtag_tap (
-    .tap_tck        (tap_tck),
-    .tap_trst_n     (tap_trst_n),
-    .tap_tms        (tap_tms),
-    .tap_tdi        (tap_tdi),
-    .tap_tdo        (tap_tdo),
-    .bist_start     (bist_start),
-    .status_done    (status_done),
-    .status_running (status_running),
-    .status_fail    (status_fail),
-    .status_macro   (status_macro),
-    .status_cycles  (status_cycles)
+    .tap_tck           (tap_tck),
+    .tap_trst_n        (tap_trst_n),
+    .tap_tms           (tap_tms),
+    .tap_tdi           (tap_tdi),
+    .tap_tdo           (tap_tdo),
+    .bist_start        (bist_start),
+    .zero_only         (bist_zero_only),
+    .status_done       (status_done),
+    .status_running    (status_running),
+    .status_fail       (status_fail),
+    .status_macro      (status_macro),
+    .status_cycles     (status_cycles),
+    .status_background (status_background)
   );
 
   // the chains are stitched after placement
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 8d96ea8..381068f 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -5,11 +5,13 @@ module jtag_tap (
   input  logic        tap_tdi,
   output logic        tap_tdo,
   output logic        bist_start,
+  output logic        zero_only,
   input  logic        status_done,
   input  logic        status_running,
   input  logic        status_fail,
   input  logic [3:0]  status_macro,
-  input  logic [16:0] status_cycles
+  input  logic [16:0] status_cycles,
+  input  logic [2:0]  status_background
 );
 
   localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_0A5B;
@@ -17,6 +19,7 @@ module jtag_tap (
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
   localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
+  localparam logic [3:0] INSTRUCTION_BIST_MODE = 4'b1010;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
@@ -46,6 +49,7 @@ module jtag_tap (
   logic        control_shift;
   logic        select_word;
   logic        select_control;
+  logic        select_mode;
   logic        done_sync;
   logic        running_sync;
   logic [31:0] status_word;
@@ -201,6 +205,7 @@ module jtag_tap (
 
   assign select_word = instruction == INSTRUCTION_IDCODE || instruction == INSTRUCTION_BIST_STATUS;
   assign select_control = instruction == INSTRUCTION_BIST_CTRL;
+  assign select_mode = instruction == INSTRUCTION_BIST_MODE;
 
   // bist status from the core domain; the held fields are taken only while
   // the synchronised done is high
@@ -224,6 +229,7 @@ module jtag_tap (
       status_word[1] = status_fail;
       status_word[6:3] = status_macro;
       status_word[24:8] = status_cycles;
+      status_word[27:25] = status_background;
     end
   end
 
@@ -236,7 +242,7 @@ module jtag_tap (
     end else if (state == CAPTURE_DR) begin
       data_shift <= instruction == INSTRUCTION_IDCODE ? IDCODE_VALUE : status_word;
       bypass_shift <= 1'b0;
-      control_shift <= bist_start;
+      control_shift <= select_mode ? zero_only : bist_start;
     end else if (state == SHIFT_DR) begin
       data_shift <= {tap_tdi, data_shift[31:1]};
       bypass_shift <= tap_tdi;
@@ -254,6 +260,17 @@ module jtag_tap (
     end
   end
 
+  // run choice, read by the engine when start rises
+  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
+    if (!tap_trst_n) begin
+      zero_only <= 1'b0;
+    end else if (state == TEST_LOGIC_RESET) begin
+      zero_only <= 1'b0;
+    end else if (state == UPDATE_DR && select_mode) begin
+      zero_only <= control_shift;
+    end
+  end
+
   // test data out, on the falling edge
   always_ff @(negedge tap_tck or negedge tap_trst_n) begin
     if (!tap_trst_n) begin
@@ -261,7 +278,7 @@ module jtag_tap (
     end else if (state == SHIFT_IR) begin
       tap_tdo <= instruction_shift[0];
     end else if (state == SHIFT_DR) begin
-      tap_tdo <= select_word ? data_shift[0] : select_control ? control_shift : bypass_shift;
+      tap_tdo <= select_word ? data_shift[0] : select_control || select_mode ? control_shift : bypass_shift;
     end else begin
       tap_tdo <= 1'b0;
     end
diff --git a/rtl/luma_banks.sv b/rtl/luma_banks.sv
index a2061f4..bfac22e 100644
--- a/rtl/luma_banks.sv
+++ b/rtl/luma_banks.sv
@@ -13,7 +13,8 @@ module luma_banks (
   input  logic             bist_write,
   input  logic [7:0]       bist_address,
   input  logic [63:0]      bist_data,
-  output logic [3:0][63:0] bist_read_data
+  input  logic [3:0]       bist_check,
+  output logic [3:0]       bist_mismatch
 );
 
   logic [3:0]       bank_write;
@@ -22,6 +23,7 @@ module luma_banks (
   logic [3:0][7:0]  address;
   logic [3:0][63:0] write_word;
   logic [3:0][63:0] macro_data;
+  logic [3:0][63:0] held_data;
 
   // bank b is 2 * column parity + row parity, and a fill beat writes both
   // columns of one row parity
@@ -62,7 +64,8 @@ module luma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[0])
+    .read_data    (macro_data[0]),
+    .held_data    (held_data[0])
   );
 
   sram_luma u_luma_bank_1 (
@@ -77,7 +80,8 @@ module luma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[1])
+    .read_data    (macro_data[1]),
+    .held_data    (held_data[1])
   );
 
   sram_luma u_luma_bank_2 (
@@ -92,7 +96,8 @@ module luma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[2])
+    .read_data    (macro_data[2]),
+    .held_data    (held_data[2])
   );
 
   sram_luma u_luma_bank_3 (
@@ -107,7 +112,8 @@ module luma_banks (
     .bist_write   (bist_write),
     .bist_address (bist_address),
     .bist_data    (bist_data),
-    .read_data    (macro_data[3])
+    .read_data    (macro_data[3]),
+    .held_data    (held_data[3])
   );
 
   // read registers
@@ -115,6 +121,41 @@ module luma_banks (
     read_data <= macro_data;
   end
 
-  assign bist_read_data = read_data;
+  // bist compare at each read register
+  bist_compare u_compare_0 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[0]),
+    .read_data (read_data[0]),
+    .held_data (held_data[0]),
+    .mismatch  (bist_mismatch[0])
+  );
+
+  bist_compare u_compare_1 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[1]),
+    .read_data (read_data[1]),
+    .held_data (held_data[1]),
+    .mismatch  (bist_mismatch[1])
+  );
+
+  bist_compare u_compare_2 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[2]),
+    .read_data (read_data[2]),
+    .held_data (held_data[2]),
+    .mismatch  (bist_mismatch[2])
+  );
+
+  bist_compare u_compare_3 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[3]),
+    .read_data (read_data[3]),
+    .held_data (held_data[3]),
+    .mismatch  (bist_mismatch[3])
+  );
 
 endmodule
diff --git a/rtl/memory_bist.sv b/rtl/memory_bist.sv
index d404848..0d992dc 100644
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -4,6 +4,7 @@ module memory_bist
   input  logic                    clk,
   input  logic                    reset,
   input  logic                    start,
+  input  logic                    zero_only,
   input  logic                    pixels_idle,
   input  logic                    fills_idle,
   output logic                    bist_hold,
@@ -12,17 +13,31 @@ module memory_bist
   output logic                    bist_write,
   output logic [7:0]              bist_address,
   output logic [63:0]             bist_data,
-  input  logic [MACROS-1:0][63:0] bist_read_data,
+  output logic [MACROS-1:0]       bist_check,
+  input  logic [MACROS-1:0]       bist_mismatch,
   output logic                    cache_clear,
   output logic                    status_done,
   output logic                    status_running,
   output logic                    status_fail,
   output logic [3:0]              status_macro,
-  output logic [16:0]             status_cycles
+  output logic [16:0]             status_cycles,
+  output logic [2:0]              status_background
 );
 
   localparam logic [16:0] CYCLES_MAX = '1;
   localparam int LAST_ELEMENT = 5;
+  localparam int LAST_BACKGROUND = 6;
+
+  // background k + 1 sets bit i of the word where bit k of i is set
+  localparam logic [LAST_BACKGROUND:0][63:0] BACKGROUNDS = {
+    64'hFFFF_FFFF_0000_0000,
+    64'hFFFF_0000_FFFF_0000,
+    64'hFF00_FF00_FF00_FF00,
+    64'hF0F0_F0F0_F0F0_F0F0,
+    64'hCCCC_CCCC_CCCC_CCCC,
+    64'hAAAA_AAAA_AAAA_AAAA,
+    64'h0000_0000_0000_0000
+  };
 
   typedef enum logic [2:0] {
     STATE_IDLE,
@@ -41,6 +56,7 @@ module memory_bist
   logic        start_previous;
   logic        start_rise;
   logic [3:0]  wait_count;
+  logic        run_zero_only;
 
   logic [2:0]  element;
   logic        write_phase;
@@ -49,7 +65,6 @@ module memory_bist
   logic        element_reads;
   logic        element_writes;
   logic        element_data;
-  logic        element_expect;
   logic        address_last;
   logic        address_done;
   logic        march_last;
@@ -57,13 +72,20 @@ module memory_bist
   logic        next_element_down;
   logic        next_element_reads;
   logic [MACROS-1:0] address_in_depth;
+  logic [1:0]  gap;
+  logic        march_access;
+
+  logic [2:0]  background;
+  logic [63:0] background_word;
+  logic        background_last;
+  logic        polarity;
+  logic        word_polarity;
 
   logic [BANK_READ_LATENCY:0][MACROS-1:0] check_valid;
-  logic [BANK_READ_LATENCY:0]             check_expect;
-  logic [MACROS-1:0] mismatch;
   logic [3:0]  mismatch_macro;
   logic        run_fail;
   logic [3:0]  run_macro;
+  logic [2:0]  run_background;
   logic [16:0] cycle_count;
 
   // start from the test access port
@@ -85,6 +107,13 @@ module memory_bist
 
   assign start_rise = start_sync && !start_previous;
 
+  // run choice, stable in the tap domain before start rises
+  always_ff @(posedge clk) begin
+    if (start_rise && state == STATE_IDLE) begin
+      run_zero_only <= zero_only;
+    end
+  end
+
   // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
   function automatic logic is_down(input logic [2:0] index);
     return index == 3'd3 || index == 3'd4;
@@ -98,7 +127,6 @@ module memory_bist
   assign element_reads = has_read(element);
   assign element_writes = element != 3'(LAST_ELEMENT);
   assign element_data = element == 3'd1 || element == 3'd3;
-  assign element_expect = element == 3'd2 || element == 3'd4;
   assign next_element = element + 3'd1;
   assign next_element_down = is_down(next_element);
   assign next_element_reads = has_read(next_element);
@@ -106,6 +134,7 @@ module memory_bist
   assign address_last = element_down ? address == 8'h00 : address == 8'hFF;
   assign address_done = write_phase || !element_writes;
   assign march_last = element == 3'(LAST_ELEMENT) && address_last && address_done;
+  assign background_last = run_zero_only || background == 3'(LAST_BACKGROUND);
 
   // run sequence
   always_comb begin
@@ -133,7 +162,11 @@ module memory_bist
       end
       STATE_FLUSH: begin
         if (wait_count == 4'(BANK_READ_LATENCY + 3)) begin
-          next_state = STATE_LEAVE;
+          if (background_last) begin
+            next_state = STATE_LEAVE;
+          end else begin
+            next_state = STATE_MARCH;
+          end
         end
       end
       STATE_LEAVE: begin
@@ -197,12 +230,25 @@ module memory_bist
       element <= next_element;
       write_phase <= !next_element_reads;
       address <= next_element_down ? 8'hFF : 8'h00;
-    end else begin
+    end else if (gap == '0) begin
       write_phase <= !element_reads;
       address <= element_down ? address - 8'd1 : address + 8'd1;
     end
   end
 
+  // Two cycles without access come before the last element. The reload
+  // waits for the second, because the last read before the gap is still
+  // compared against the held word of its own write.
+  always_ff @(posedge clk) begin
+    if (state != STATE_MARCH) begin
+      gap <= '0;
+    end else begin
+      gap <= {gap[0], element == 3'(LAST_ELEMENT - 1) && address_last && address_done};
+    end
+  end
+
+  assign march_access = state == STATE_MARCH && gap == '0;
+
   // 256 words of luma, 128 of chroma and 64 of queue; a smaller macro sits
   // out the upper part of the sweep
   always_comb begin
@@ -223,49 +269,64 @@ module memory_bist
       bist_enable <= '0;
       bist_write <= 1'b0;
     end else begin
-      bist_enable <= state == STATE_MARCH ? address_in_depth : '0;
-      bist_write <= state == STATE_MARCH && write_phase;
+      bist_enable <= march_access ? address_in_depth : '0;
+      bist_write <= march_access && write_phase;
     end
   end
 
-  always_ff @(posedge clk) begin
-    bist_address <= address;
-    bist_data <= {64{element_data}};
-  end
+  // The data word changes only with a write or the reload. Its value two
+  // cycles after a read is the complement of the good read data, and each
+  // macro's compare finds it in the held word of its wrapper.
+  assign word_polarity = march_access && write_phase ? element_data : polarity || gap[1];
 
-  // compare pipeline, aligned with the read registers of the macros
+  // The background moves on only after the flush, so that the last reads
+  // of the one before are compared and attributed with it.
   always_ff @(posedge clk) begin
-    if (reset) begin
-      check_valid <= '0;
+    if (state != STATE_MARCH && state != STATE_FLUSH) begin
+      background <= '0;
+      polarity <= 1'b0;
     end else begin
-      check_valid[0] <= state == STATE_MARCH && !write_phase ? address_in_depth : '0;
-      for (int stage = 1; stage <= BANK_READ_LATENCY; stage++) begin
-        check_valid[stage] <= check_valid[stage - 1];
+      if (state == STATE_FLUSH && next_state == STATE_MARCH) begin
+        background <= background + 3'd1;
       end
+      polarity <= word_polarity;
     end
   end
 
-  always_ff @(posedge clk) begin
-    check_expect[0] <= element_expect;
-    for (int stage = 1; stage <= BANK_READ_LATENCY; stage++) begin
-      check_expect[stage] <= check_expect[stage - 1];
+  // data word
+  always_comb begin
+    background_word = '0;
+    for (int k = 0; k <= LAST_BACKGROUND; k++) begin
+      if (background == 3'(k)) begin
+        background_word = BACKGROUNDS[k];
+      end
     end
   end
 
+  always_ff @(posedge clk) begin
+    bist_address <= address;
+    bist_data <= background_word ^ {64{word_polarity}};
+  end
+
+  // compare pipeline, aligned with the read registers of the macros
   always_ff @(posedge clk) begin
     if (reset) begin
-      mismatch <= '0;
+      check_valid <= '0;
     end else begin
-      for (int k = 0; k < MACROS; k++) begin
-        mismatch[k] <= check_valid[BANK_READ_LATENCY][k] && (check_expect[BANK_READ_LATENCY] ? !(&bist_read_data[k]) : |bist_read_data[k]);
+      check_valid[0] <= march_access && !write_phase ? address_in_depth : '0;
+      for (int stage = 1; stage <= BANK_READ_LATENCY; stage++) begin
+        check_valid[stage] <= check_valid[stage - 1];
       end
     end
   end
 
+  // each macro compares at its read register
+  assign bist_check = check_valid[BANK_READ_LATENCY];
+
   always_comb begin
     mismatch_macro = '0;
     for (int k = MACROS - 1; k >= 0; k--) begin
-      if (mismatch[k]) begin
+      if (bist_mismatch[k]) begin
         mismatch_macro = 4'(k);
       end
     end
@@ -276,12 +337,15 @@ module memory_bist
     if (reset) begin
       run_fail <= 1'b0;
       run_macro <= '0;
+      run_background <= '0;
     end else if (start_rise && state == STATE_IDLE) begin
       run_fail <= 1'b0;
       run_macro <= '0;
-    end else if (|mismatch && !run_fail) begin
+      run_background <= '0;
+    end else if (|bist_mismatch && !run_fail) begin
       run_fail <= 1'b1;
       run_macro <= mismatch_macro;
+      run_background <= background;
     end
   end
 
@@ -302,6 +366,7 @@ module memory_bist
       status_fail <= run_fail;
       status_macro <= run_macro;
       status_cycles <= cycle_count;
+      status_background <= run_background;
     end
   end
 
diff --git a/rtl/pixel_queue.sv b/rtl/pixel_queue.sv
index 01ebb1a..821be83 100644
--- a/rtl/pixel_queue.sv
+++ b/rtl/pixel_queue.sv
@@ -18,7 +18,8 @@ module pixel_queue
   input  logic              bist_write,
   input  logic [7:0]        bist_address,
   input  logic [63:0]       bist_data,
-  output logic [1:0][63:0]  bist_read_data
+  input  logic [1:0]        bist_check,
+  output logic [1:0]        bist_mismatch
 );
 
   localparam int HEADS = 3;
@@ -43,6 +44,7 @@ module pixel_queue
   logic [QUEUE_ENTRY_BITS-1:0]            append_data;
   logic [QUEUE_ENTRY_BITS-1:0]            entry_bits;
   logic [QUEUE_ENTRY_BITS-1:0]            macro_data;
+  logic [1:0][63:0]                       held_data;
 
   logic                                   write_enable;
   logic [5:0]                             write_address;
@@ -146,7 +148,8 @@ module pixel_queue
     .bist_write    (bist_write),
     .bist_address  (bist_address),
     .bist_data     (bist_data),
-    .read_data     (macro_data[63:0])
+    .read_data     (macro_data[63:0]),
+    .held_data     (held_data[0])
   );
 
   sram_queue u_queue_ram_1 (
@@ -162,10 +165,27 @@ module pixel_queue
     .bist_write    (bist_write),
     .bist_address  (bist_address),
     .bist_data     (bist_data),
-    .read_data     (macro_data[127:64])
+    .read_data     (macro_data[127:64]),
+    .held_data     (held_data[1])
   );
 
   // during a bist run the head register is the read register of both macros
-  assign bist_read_data = {held[0][127:64], held[0][63:0]};
+  bist_compare u_compare_0 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[0]),
+    .read_data (held[0][63:0]),
+    .held_data (held_data[0]),
+    .mismatch  (bist_mismatch[0])
+  );
+
+  bist_compare u_compare_1 (
+    .clk       (clk),
+    .reset     (reset),
+    .check     (bist_check[1]),
+    .read_data (held[0][127:64]),
+    .held_data (held_data[1]),
+    .mismatch  (bist_mismatch[1])
+  );
 
 endmodule
diff --git a/rtl/sram_chroma.sv b/rtl/sram_chroma.sv
index 1e82c04..d481d51 100644
--- a/rtl/sram_chroma.sv
+++ b/rtl/sram_chroma.sv
@@ -10,14 +10,14 @@ module sram_chroma (
   input  logic        bist_write,
   input  logic [7:0]  bist_address,
   input  logic [63:0] bist_data,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  output logic [63:0] held_data
 );
 
   logic        bist_select;
   logic        held_enable;
   logic        held_write;
   logic [6:0]  held_address;
-  logic [63:0] held_data;
   logic        macro_enable;
   logic        macro_write;
   logic [6:0]  macro_address;
diff --git a/rtl/sram_luma.sv b/rtl/sram_luma.sv
index b6e518e..3dacad2 100644
--- a/rtl/sram_luma.sv
+++ b/rtl/sram_luma.sv
@@ -10,14 +10,14 @@ module sram_luma (
   input  logic        bist_write,
   input  logic [7:0]  bist_address,
   input  logic [63:0] bist_data,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  output logic [63:0] held_data
 );
 
   logic        bist_select;
   logic        held_enable;
   logic        held_write;
   logic [7:0]  held_address;
-  logic [63:0] held_data;
   logic        macro_enable;
   logic        macro_write;
   logic [7:0]  macro_address;
diff --git a/rtl/sram_queue.sv b/rtl/sram_queue.sv
index 1fcb809..31c819e 100644
--- a/rtl/sram_queue.sv
+++ b/rtl/sram_queue.sv
@@ -11,14 +11,14 @@ module sram_queue (
   input  logic        bist_write,
   input  logic [7:0]  bist_address,
   input  logic [63:0] bist_data,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  output logic [63:0] held_data
 );
 
   logic        bist_select;
   logic        held_write_enable;
   logic        held_read_enable;
   logic [5:0]  held_address;
-  logic [63:0] held_data;
   logic        macro_write_enable;
   logic [5:0]  macro_write_address;
   logic [63:0] macro_write_data;
