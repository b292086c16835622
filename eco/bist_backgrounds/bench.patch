diff --git a/models/fakeram7_128x64.sv b/models/fakeram7_128x64.sv
index d7cb507..6676245 100644
--- a/models/fakeram7_128x64.sv
+++ b/models/fakeram7_128x64.sv
@@ -52,6 +52,7 @@ module fakeram7_128x64 (
       end
       if (ce_in && !we_in) begin
         rd_out <= macro_fault::read(number, word, memory[word]);
+        memory[word] <= macro_fault::after_read(number, word, memory[word]);
       end
     end
   end
diff --git a/models/fakeram_256x64.sv b/models/fakeram_256x64.sv
index fbb9665..565ebbc 100644
--- a/models/fakeram_256x64.sv
+++ b/models/fakeram_256x64.sv
@@ -52,6 +52,7 @@ module fakeram_256x64 (
       end
       if (ce_in && !we_in) begin
         rd_out <= macro_fault::read(number, word, memory[word]);
+        memory[word] <= macro_fault::after_read(number, word, memory[word]);
       end
     end
   end
diff --git a/models/fakeregfile_64x64.sv b/models/fakeregfile_64x64.sv
index df35b9f..7b91ea7 100644
--- a/models/fakeregfile_64x64.sv
+++ b/models/fakeregfile_64x64.sv
@@ -45,9 +45,17 @@ module fakeregfile_64x64 (
     end else begin : write_with_faults
       int word;
       int slot;
+      int read_word;
       logic [63:0] data;
       word = macro_fault::reached(number, int'(waddr_in));
       data = (wdata_in & wmask_in) | (memory[word] & ~wmask_in);
+      read_word = macro_fault::reached(number, int'(raddr_in));
+
+      // A read-destructive cell is inverted here after its read, so that one
+      // process writes the memory. The queue drives rclk and wclk from one clock.
+      if (ren_in && !(wen_in && read_word == word)) begin
+        memory[read_word] <= macro_fault::after_read(number, read_word, memory[read_word]);
+      end
       if (wen_in) begin
         memory[word] <= macro_fault::written(number, word, memory[word], data);
         slot = macro_fault::coupling(number, word, memory[word], data);
diff --git a/models/macro_fault.sv b/models/macro_fault.sv
index ddcf472..144ab04 100644
--- a/models/macro_fault.sv
+++ b/models/macro_fault.sv
@@ -15,12 +15,16 @@ package macro_fault;
     STUCK_AT_1,
     NO_RISE,
     ADDRESS_ALIAS,
-    COUPLING
+    COUPLING,
+    COUPLING_FALL,
+    READ_DESTRUCTIVE
   } kind_t;
 
   // Each slot holds one fault: word and bit_index name the faulty cell, or
   // for ADDRESS_ALIAS the address that reaches other_word instead of its own.
-  // A COUPLING fault's aggressor is other_word, other_bit. Parallel arrays
+  // A COUPLING fault's aggressor is other_word, other_bit, and acts when it
+  // rises, a COUPLING_FALL fault's when it falls. A READ_DESTRUCTIVE cell
+  // reads correctly and is then inverted. Parallel arrays
   // and a slot count keep the package readable by Icarus, and slots past the
   // count are never read, so random start values do no harm.
   int              used = 0;
@@ -115,6 +119,17 @@ package macro_fault;
     return result;
   endfunction
 
+  // the aggressor transition of a coupling fault in this write
+  function automatic bit triggered(int slot, logic [63:0] old, logic [63:0] data);
+    if (kind[slot] == COUPLING) begin
+      return !old[other_bit[slot]] && data[other_bit[slot]];
+    end
+    if (kind[slot] == COUPLING_FALL) begin
+      return old[other_bit[slot]] && !data[other_bit[slot]];
+    end
+    return 1'b0;
+  endfunction
+
   // contents of a word after a write, with a coupling victim in the same word
   function automatic logic [63:0] written(int fault_macro, int written_word, logic [63:0] old, logic [63:0] data);
     logic [63:0] result;
@@ -124,8 +139,7 @@ package macro_fault;
         if (kind[slot] == NO_RISE && !old[bit_index[slot]]) begin
           result[bit_index[slot]] = 1'b0;
         end
-        if (kind[slot] == COUPLING && other_word[slot] == written_word
-            && !old[other_bit[slot]] && data[other_bit[slot]]) begin
+        if (other_word[slot] == written_word && triggered(slot, old, data)) begin
           result[bit_index[slot]] = value[slot];
         end
       end
@@ -134,17 +148,29 @@ package macro_fault;
   endfunction
 
   // slot of a coupling fault whose victim lies in another word than the one
-  // written and whose aggressor this write takes from 0 to 1, else -1
+  // written and whose aggressor this write takes through its transition, else -1
   function automatic int coupling(int fault_macro, int written_word, logic [63:0] old, logic [63:0] data);
     for (int slot = 0; slot < used; slot++) begin
-      if (kind[slot] == COUPLING && macro[slot] == fault_macro && other_word[slot] == written_word
-          && word[slot] != written_word && !old[other_bit[slot]] && data[other_bit[slot]]) begin
+      if (macro[slot] == fault_macro && other_word[slot] == written_word && word[slot] != written_word
+          && triggered(slot, old, data)) begin
         return slot;
       end
     end
     return -1;
   endfunction
 
+  // contents of a word after a read
+  function automatic logic [63:0] after_read(int fault_macro, int read_word, logic [63:0] stored);
+    logic [63:0] result;
+    result = stored;
+    for (int slot = 0; slot < used; slot++) begin
+      if (kind[slot] == READ_DESTRUCTIVE && macro[slot] == fault_macro && word[slot] == read_word) begin
+        result[bit_index[slot]] = !result[bit_index[slot]];
+      end
+    end
+    return result;
+  endfunction
+
 endpackage
 
 `endif
diff --git a/tb/glenboro_tex_tb.sv b/tb/glenboro_tex_tb.sv
index ca560fd..00d644d 100644
--- a/tb/glenboro_tex_tb.sv
+++ b/tb/glenboro_tex_tb.sv
@@ -15,8 +15,13 @@ module glenboro_tex_tb;
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b1000;
   localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
+  localparam logic [3:0] INSTRUCTION_BIST_MODE = 4'b1010;
   localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
-  localparam int MARCH_CYCLES = 2560;
+  localparam int BACKGROUNDS = 7;
+
+  // cycles of a BIST run on an idle block, over every background and over background 0 alone
+  localparam int BIST_FULL_CYCLES = 17_998;
+  localparam int BIST_ZERO_CYCLES = 2_584;
 
   typedef struct {
     logic [63:0] request;
@@ -234,7 +239,11 @@ module glenboro_tex_tb;
   // BIST observation
   bit          bist_watch;
   longint      bist_start_cycle;
-  int          bist_idle_cycles;
+  bit          bist_zero_only;
+  int          bist_case;
+  int          bist_fault_runs;
+  int          bist_part;
+  int          bist_parts;
   longint      bist_accepts [$];
   longint      bist_results [$];
 
@@ -918,6 +927,9 @@ module glenboro_tex_tb;
   bit          start_known;
   bit          start_value;
 
+  // zero_only as last written; both TAP resets clear it
+  bit          mode_value;
+
   // TAP operations run in one process: 1 logic reset, 2 idle, 3 instruction, 4 data, 5 sequence
   int          tap_operation;
   logic [31:0] tap_operand;
@@ -938,6 +950,7 @@ module glenboro_tex_tb;
       case (tap_operation)
         1: begin
           start_known = 0;
+          mode_value = 0;
           for (int i = 0; i < 5; i++) begin
             tap_step(1, 0, ignored);
           end
@@ -1058,8 +1071,11 @@ module glenboro_tex_tb;
     tap_instruction(INSTRUCTION_BIST_STATUS, captured);
     check_instruction_capture(captured);
     tap_data(32'd0, 32, status);
-    if (status[31:25] != 0) begin
-      fail($sformatf("BIST_STATUS %h has bits above 24 set", status));
+    if (status[31:28] != 0 || status[7]) begin
+      fail($sformatf("BIST_STATUS %h has a bit of 31:28 or bit 7 set", status));
+    end
+    if (!status[0] && (status[1] || status[27:3] != 0)) begin
+      fail($sformatf("BIST_STATUS %h shows fail, macro, cycles or background while done is low", status));
     end
   endtask
 
@@ -1077,6 +1093,26 @@ module glenboro_tex_tb;
     start_value = value;
   endtask
 
+  task automatic write_bist_mode(bit value, output bit previous);
+    logic [3:0] captured;
+    logic [31:0] data;
+    tap_instruction(INSTRUCTION_BIST_MODE, captured);
+    check_instruction_capture(captured);
+    tap_data({31'd0, value}, 1, data);
+    previous = data[0];
+    if (previous != mode_value) begin
+      fail($sformatf("BIST_MODE captured %0d, expected %0d", previous, mode_value));
+    end
+    mode_value = value;
+  endtask
+
+  task automatic set_bist_mode(bit value);
+    bit previous;
+    if (value != mode_value) begin
+      write_bist_mode(value, previous);
+    end
+  endtask
+
   // IEEE 1149.1 paths through the pause and exit states: an instruction and a data scan each paused in the middle,
   // and a data scan updated straight after its capture, which writes back the value it captured
   task automatic check_tap_pauses();
@@ -1126,17 +1162,30 @@ module glenboro_tex_tb;
     end
   endtask
 
-  // starts a run and waits for done; checks every field that does not depend on the result
-  task automatic run_bist_status(output logic [31:0] status);
+  function automatic int bist_cycles_of(bit zero_only);
+    return zero_only ? BIST_ZERO_CYCLES : BIST_FULL_CYCLES;
+  endfunction
+
+  // Starts a run with the choice last written to BIST_MODE. Each run extends
+  // the watchdog by twice its count on an idle block.
+  task automatic run_bist_start_only();
     bit previous;
-    int polls;
-    int cycles;
-    longint start_cycle;
     write_bist_start(0, previous);
     write_bist_start(1, previous);
-    start_cycle = tap_update_cycle;
     bist_start_cycle = tap_update_cycle;
-    polls = 0;
+    bist_zero_only = mode_value;
+    cycle_limit += 2 * bist_cycles_of(mode_value);
+  endtask
+
+  // Waits for done and checks every field that does not depend on the result.
+  // Done must come within twice the run's count on an idle block, which also
+  // covers the drain of a start in mid-traffic.
+  task automatic wait_bist_done(output logic [31:0] status);
+    int cycles;
+    int expected;
+    int limit;
+    expected = bist_cycles_of(bist_zero_only);
+    limit = 2 * expected;
     read_bist_status(status);
     if (status[0]) begin
       fail("BIST_STATUS done still set just after a start");
@@ -1144,13 +1193,9 @@ module glenboro_tex_tb;
     if (!status[0] && !status[2]) begin
       fail($sformatf("BIST_STATUS %h just after a start, running is not set", status));
     end
-    if (!status[0] && (status[1] || status[6:3] != 0 || status[24:8] != 0)) begin
-      fail($sformatf("BIST_STATUS %h just after a start, fail, macro or cycles is not zero", status));
-    end
     while (!status[0]) begin
-      polls++;
-      if (polls > 20) begin
-        fail("BIST never reported done");
+      if (cycle - bist_start_cycle > limit) begin
+        fail($sformatf("BIST reported no done within %0d cycles of its start", limit));
         finish_bench();
       end
       read_bist_status(status);
@@ -1159,17 +1204,19 @@ module glenboro_tex_tb;
     if (status[2]) begin
       fail("BIST_STATUS running still set with done");
     end
-    if (status[7]) begin
-      fail($sformatf("BIST_STATUS %h has bit 7 set", status));
-    end
-    if (cycles < MARCH_CYCLES) begin
-      fail($sformatf("BIST took %0d cycles, fewer than March C- needs over 256 addresses", cycles));
+    if (cycles < expected) begin
+      fail($sformatf("BIST took %0d cycles, fewer than the %0d of its run choice on an idle block", cycles, expected));
     end
-    if (longint'(cycles) > cycle - start_cycle + 4) begin
-      fail($sformatf("BIST reports %0d cycles, but only %0d passed since its start", cycles, cycle - start_cycle));
+    if (longint'(cycles) > cycle - bist_start_cycle + 4) begin
+      fail($sformatf("BIST reports %0d cycles, but only %0d passed since its start", cycles, cycle - bist_start_cycle));
     end
   endtask
 
+  task automatic run_bist_status(output logic [31:0] status);
+    run_bist_start_only();
+    wait_bist_done(status);
+  endtask
+
   // starts a run, waits for done and returns the cycle count
   task automatic run_bist(output int cycles);
     logic [31:0] status;
@@ -1177,11 +1224,17 @@ module glenboro_tex_tb;
     cycles = int'(status[24:8]);
     if (status[1]) begin
       fail($sformatf("BIST reports a failure, first failing memory %0d", status[6:3]));
-    end else if (status[6:3] != 4'd0) begin
-      fail($sformatf("BIST_STATUS %h passes but names macro %0d", status, status[6:3]));
+    end else if (status[6:3] != 4'd0 || status[27:25] != 3'd0) begin
+      fail($sformatf("BIST_STATUS %h passes but names macro %0d and background %0d", status, status[6:3], status[27:25]));
     end
   endtask
 
+  function automatic void check_idle_cycles(int cycles);
+    if (cycles != bist_cycles_of(bist_zero_only)) begin
+      fail($sformatf("BIST took %0d cycles on an idle block, the specification gives %0d", cycles, bist_cycles_of(bist_zero_only)));
+    end
+  endfunction
+
   // resets
 
   task automatic pulse_core_reset(int cycles);
@@ -1215,6 +1268,7 @@ module glenboro_tex_tb;
     tap_trst_n = 1'b0;
     start_known = 1;
     start_value = 0;
+    mode_value = 0;
     repeat (cycles) @(negedge tap_tck);
     tap_trst_n = 1'b1;
   endtask
@@ -1854,10 +1908,25 @@ module glenboro_tex_tb;
     end
     check_tap_pauses();
 
-    // a run on an idle block
+    // zero_only captures its last value and clears in Test-Logic-Reset and with tap_trst_n
+    write_bist_mode(1, previous);
+    write_bist_mode(0, previous);
+    write_bist_mode(1, previous);
+    tap_logic_reset();
+    write_bist_mode(1, previous);
+    pulse_tap_reset(1);
+    tap_idle(1);
+    write_bist_mode(1, previous);
+    read_bist_status(status);
+    if (status[2:0] != 3'b000) begin
+      fail($sformatf("BIST_STATUS %h after writes of BIST_MODE", status));
+    end
+
+    // a run over every background on an idle block
     load_profile(0, mixing_profile());
     load_descriptor(0, traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0));
     load_descriptor(1, traffic.make_descriptor(1, 40, 30, 1, 0, 0, 0, 1, 1, 0));
+    set_bist_mode(0);
     fork
       run_bist(bist_cycles);
       begin
@@ -1868,8 +1937,8 @@ module glenboro_tex_tb;
         end
       end
     join
+    check_idle_cycles(bist_cycles);
     $display("FIGURE bist_cycles %0d", bist_cycles);
-    bist_idle_cycles = bist_cycles;
     wait_cycles(50);
 
     // traffic after the run refetches every tile
@@ -1877,6 +1946,9 @@ module glenboro_tex_tb;
     traffic.send_mixed(2, 600);
     wait_idle(10);
 
+    // the runs below take background 0 alone unless stated
+    set_bist_mode(1);
+
     // a run started in mid-traffic while results are held back (R5)
     res_ready_low = 1;
     traffic.send_mixed(2, 400);
@@ -1904,21 +1976,24 @@ module glenboro_tex_tb;
     end
     wait_idle(10);
 
-    // TAP reset during a run: the run goes on
+    // TAP reset during a run: the run goes on with the choice taken at its start,
+    // and is read a quarter of its count after it should have ended
     run_bist_start_only();
     wait_cycles(400);
     pulse_tap_reset(1);
     tap_idle(1);
     check_idcode();
-    wait_cycles(3500);
+    write_bist_mode(1, previous);
+    wait_cycles(int'(bist_start_cycle + BIST_ZERO_CYCLES * 5 / 4 - cycle));
     read_bist_status(status);
-    if (status[2:0] != 3'b001) begin
-      fail($sformatf("BIST_STATUS %h after a TAP reset during the run, expected done and pass", status));
+    if (status[2:0] != 3'b001 || status[24:8] != 17'(BIST_ZERO_CYCLES)) begin
+      fail($sformatf("BIST_STATUS %h after a TAP reset during the run, expected done, pass and %0d cycles", status, BIST_ZERO_CYCLES));
     end
 
     // TAP reset over each TCK cycle of the start
     for (int k = 0; k < 8; k++) begin
       tap_logic_reset();
+      write_bist_mode(1, previous);
       write_bist_start(0, previous);
       tap_instruction(INSTRUCTION_BIST_CTRL, captured);
       start_known = 0;
@@ -1935,7 +2010,7 @@ module glenboro_tex_tb;
       while (status[2]) begin
         read_bist_status(status);
       end
-      if (started && status[1:0] != 2'b01) begin
+      if (started && (status[1:0] != 2'b01 || status[24:8] != 17'(BIST_ZERO_CYCLES))) begin
         fail($sformatf("BIST_STATUS %h after a run cut by the TAP reset at step %0d", status, k));
       end
       tap_instruction(INSTRUCTION_BIST_CTRL, captured);
@@ -1965,6 +2040,7 @@ module glenboro_tex_tb;
     if (data[1]) begin
       fail("STATUS shows BIST running after a core reset");
     end
+    set_bist_mode(1);
     run_bist(cycles);
     traffic.send_mixed(1, 200);
     wait_idle(10);
@@ -1986,6 +2062,8 @@ module glenboro_tex_tb;
       macro_fault::NO_RISE: return "transition 0 to 1";
       macro_fault::ADDRESS_ALIAS: return "address decoder";
       macro_fault::COUPLING: return "idempotent coupling";
+      macro_fault::COUPLING_FALL: return "idempotent coupling";
+      macro_fault::READ_DESTRUCTIVE: return "deceptive read-destructive";
       default: return "none";
     endcase
   endfunction
@@ -2012,13 +2090,13 @@ module glenboro_tex_tb;
         other_word = (word + depth / 2 + macro) % depth;
         name = $sformatf("%s, address %0d reaches word %0d of macro %0d", fault_name(kind), word, other_word, macro);
       end
-      macro_fault::COUPLING: begin
+      macro_fault::COUPLING, macro_fault::COUPLING_FALL: begin
         other_word = macro % 4 < 2 ? word + 1 : word - 1;
         if (other_word < 0 || other_word >= depth) begin
           other_word = macro % 4 < 2 ? word - 1 : word + 1;
         end
-        name = $sformatf("%s, a rise of word %0d bit %0d sets word %0d bit %0d to %0d in macro %0d",
-                         fault_name(kind), other_word, other_bit, word, bit_index, value, macro);
+        name = $sformatf("%s, a %s of word %0d bit %0d sets word %0d bit %0d to %0d in macro %0d", fault_name(kind),
+                         kind == macro_fault::COUPLING ? "rise" : "fall", other_word, other_bit, word, bit_index, value, macro);
       end
       default: begin
         other_word = 0;
@@ -2030,29 +2108,85 @@ module glenboro_tex_tb;
     end
   endtask
 
+  // First background in which March C- reads a mismatch from a word whose
+  // aggressor bit, on its rise or fall, forces the victim bit to value; -1
+  // for none. The two cells start from each of their four values, and a
+  // result that depends on the start gives -2.
+  function automatic int coupling_background(int aggressor, int victim, bit value, bit falling);
+    int found;
+    found = -3;
+    for (int start = 0; start < 4; start++) begin
+      bit aggressor_cell;
+      bit victim_cell;
+      int first;
+      aggressor_cell = start[0];
+      victim_cell = start[1];
+      first = -1;
+      for (int background = 0; background < BACKGROUNDS && first < 0; background++) begin
+        bit aggressor_zero;
+        bit victim_zero;
+        aggressor_zero = background > 0 && aggressor[background - 1];
+        victim_zero = background > 0 && victim[background - 1];
+
+        // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
+        for (int element = 0; element < 6 && first < 0; element++) begin
+          bit read_data;
+          bit write_data;
+          bit victim_next;
+          read_data = element == 2 || element == 4;
+          write_data = element == 1 || element == 3;
+          if (element > 0 && (aggressor_cell != (aggressor_zero ^ read_data) || victim_cell != (victim_zero ^ read_data))) begin
+            first = background;
+          end
+          if (element < 5) begin
+            victim_next = victim_zero ^ write_data;
+            if (falling ? aggressor_cell && !(aggressor_zero ^ write_data) : !aggressor_cell && (aggressor_zero ^ write_data)) begin
+              victim_next = value;
+            end
+            aggressor_cell = aggressor_zero ^ write_data;
+            victim_cell = victim_next;
+          end
+        end
+      end
+      found = found == -3 || found == first ? first : -2;
+    end
+    return found;
+  endfunction
+
   // Every field of a finished run on an idle block. The run does not stop at a
   // mismatch, so a failing run takes as many cycles as a passing one.
-  function automatic void check_bist_result(string name, logic [31:0] status, bit expect_fail, int expect_macro);
+  function automatic void check_bist_result(string name, logic [31:0] status, bit expect_fail, int expect_macro, int expect_background);
+    int expected_cycles;
+    string choice;
+    expected_cycles = bist_cycles_of(bist_zero_only);
+    choice = "over every background";
+    if (bist_zero_only) begin
+      choice = "over background 0";
+    end
     if (status[1] != expect_fail) begin
       fail($sformatf("BIST_STATUS %h with %s: fail is %0d", status, name, status[1]));
     end
-    if (expect_fail && status[6:3] != 4'(expect_macro)) begin
-      fail($sformatf("BIST_STATUS %h with %s: first failing macro %0d, expected %0d", status, name, status[6:3], expect_macro));
+    if (status[6:3] != 4'(expect_fail ? expect_macro : 0)) begin
+      fail($sformatf("BIST_STATUS %h with %s: first failing macro %0d, expected %0d", status, name, status[6:3], expect_fail ? expect_macro : 0));
+    end
+    if (status[27:25] != 3'(expect_fail ? expect_background : 0)) begin
+      fail($sformatf("BIST_STATUS %h with %s: first failing background %0d, expected %0d", status, name, status[27:25],
+                     expect_fail ? expect_background : 0));
     end
-    if (status[24:8] != 17'(bist_idle_cycles)) begin
-      fail($sformatf("BIST_STATUS %h with %s: %0d cycles, the fault-free run on an idle block took %0d",
-                     status, name, status[24:8], bist_idle_cycles));
+    if (status[24:8] != 17'(expected_cycles)) begin
+      fail($sformatf("BIST_STATUS %h with %s: %0d cycles, the specification gives %0d for a run %s on an idle block",
+                     status, name, status[24:8], expected_cycles, choice));
     end
-    if (!status[0] || status[2] || status[7] || status[31:25] != 0) begin
+    if (!status[0] || status[2] || status[7] || status[31:28] != 0) begin
       fail($sformatf("BIST_STATUS %h with %s: done, running or a zero bit is wrong", status, name));
     end
   endfunction
 
   // A core reset clears done, which the TAP sees only through its
   // synchronizer, so a capture two TCK cycles later still shows done. The
-  // status is held until the next run ends, so that capture must still show
-  // the failing run.
-  task automatic read_bist_status_across_reset(string name, int expect_macro);
+  // status is held until the next run ends, so that capture must show done
+  // and the failing run, and a read after the reset must show all zero.
+  task automatic read_bist_status_across_reset(string name, int expect_macro, int expect_background);
     logic [3:0] captured;
     logic [31:0] status;
     tap_instruction(INSTRUCTION_BIST_STATUS, captured);
@@ -2066,84 +2200,185 @@ module glenboro_tex_tb;
       end
     join
     $display("bist %s, read across a core reset: BIST_STATUS %h", name, status);
-    if (status[0]) begin
-      check_bist_result($sformatf("%s, read across a core reset", name), status, 1, expect_macro);
+    if (!status[0]) begin
+      fail($sformatf("BIST_STATUS %h with %s, read across a core reset: done is low, so the capture missed the TAP's lag", status, name));
+    end else begin
+      check_bist_result($sformatf("%s, read across a core reset", name), status, 1, expect_macro, expect_background);
     end
     wait_cycles(10);
     traffic.descriptors[0] = traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0);
     minimal_program();
+    read_bist_status(status);
+    if (status != 32'd0) begin
+      fail($sformatf("BIST_STATUS %h after the core reset, expected zero", status));
+    end
   endtask
 
-  // a run with the planted faults, then one without them and a burst of pixels
-  task automatic run_bist_fault(string name, bit expect_fail, int expect_macro, bit across_reset = 0);
+  // A run with the planted faults, then one without them and a burst of
+  // pixels. With switch_mode, zero_only is inverted during the faulty run,
+  // which must keep the choice taken at its start; the passing run takes the
+  // new one.
+  task automatic run_bist_fault(string name, bit expect_fail, int expect_macro, int expect_background,
+                                bit across_reset = 0, bit switch_mode = 0);
     logic [31:0] status;
-    run_bist_status(status);
-    check_bist_result(name, status, expect_fail, expect_macro);
-    $display("bist %s: BIST_STATUS %h (fail %0d, macro %0d, %0d cycles)", name, status, status[1], status[6:3], status[24:8]);
+    bit previous;
+    bist_fault_runs++;
+    run_bist_start_only();
+    if (switch_mode) begin
+      write_bist_mode(!mode_value, previous);
+    end
+    wait_bist_done(status);
+    check_bist_result(name, status, expect_fail, expect_macro, expect_background);
+    $display("bist %s: BIST_STATUS %h (fail %0d, macro %0d, background %0d, %0d cycles)", name, status, status[1], status[6:3],
+             status[27:25], status[24:8]);
     if (across_reset) begin
-      read_bist_status_across_reset(name, expect_macro);
+      read_bist_status_across_reset(name, expect_macro, expect_background);
     end
     macro_fault::clear();
     run_bist_status(status);
-    check_bist_result("no fault", status, 0, 0);
+    check_bist_result("no fault", status, 0, 0, 0);
     traffic.send_mixed(1, 16);
     wait_idle(10);
   endtask
 
-  // one fault in each macro with the classes in turn, and two macros failing
-  // in one cycle; the whole campaign adds every class in every macro
+  // the campaign's cases are dealt to its parts in turn
+  function automatic bit case_selected();
+    bist_case++;
+    return bist_case % bist_parts == bist_part;
+  endfunction
+
+  // One fault in each macro with the classes in turn, two macros failing in
+  // one cycle, and a run over every background with a fault that only the
+  // last one separates. The whole campaign adds every class in every macro
+  // and coupling between two bits of one word.
   task automatic test_bist_faults(bit whole);
     string name;
+    int last_kind;
+    int background;
+    last_kind = whole ? int'(macro_fault::COUPLING_FALL) : int'(macro_fault::COUPLING);
     for (int macro = 0; macro < macro_fault::MACROS; macro++) begin
-      for (int kind = int'(macro_fault::STUCK_AT_0); kind <= int'(macro_fault::COUPLING); kind++) begin
-        if (whole || kind - int'(macro_fault::STUCK_AT_0) == macro % 5) begin
+      for (int kind = int'(macro_fault::STUCK_AT_0); kind <= last_kind; kind++) begin
+        if ((whole || kind - int'(macro_fault::STUCK_AT_0) == macro % 5) && case_selected()) begin
           plant_class(macro, macro_fault::kind_t'(kind), name);
-          run_bist_fault(name, 1, macro);
+          run_bist_fault(name, 1, macro, 0);
         end
       end
     end
 
     // the same word of two macros fails in one cycle: the lower number is reported
-    void'(macro_fault::plant(macro_fault::STUCK_AT_1, 6, 9, 40));
-    void'(macro_fault::plant(macro_fault::STUCK_AT_1, 2, 9, 5));
-    run_bist_fault("stuck-at-1 at word 9 of macros 2 and 6, failing in one cycle", 1, 2, 1);
+    if (case_selected()) begin
+      void'(macro_fault::plant(macro_fault::STUCK_AT_1, 6, 9, 40));
+      void'(macro_fault::plant(macro_fault::STUCK_AT_1, 2, 9, 5));
+      run_bist_fault("stuck-at-1 at word 9 of macros 2 and 6, failing in one cycle", 1, 2, 0, 1);
+    end
+
+    // Each pair of bits differs in one bit of its indices, so the fault is
+    // seen only in the background of that bit, and only in a full run.
     if (!whole) begin
+      int macros [BACKGROUNDS - 1] = '{6, 0, 9, 4, 8, 3};
+      int words [BACKGROUNDS - 1] = '{100, 255, 0, 127, 63, 200};
+      int aggressors [BACKGROUNDS - 1] = '{41, 13, 50, 63, 21, 0};
+      for (int background = 1; background < BACKGROUNDS; background++) begin
+        int macro;
+        int word;
+        int aggressor;
+        int victim;
+        bit falling;
+        macro = macros[background - 1];
+        word = words[background - 1];
+        aggressor = aggressors[background - 1];
+        victim = aggressor ^ (1 << (background - 1));
+        falling = background == 1 || background == 3;
+        set_bist_mode(0);
+        void'(macro_fault::plant(falling ? macro_fault::COUPLING_FALL : macro_fault::COUPLING, macro, word, victim,
+                                 word, aggressor, !falling));
+        name = $sformatf("idempotent coupling, a %s of word %0d bit %0d sets bit %0d of the same word to %0d in macro %0d",
+                         falling ? "fall" : "rise", word, aggressor, victim, !falling, macro);
+        run_bist_fault(name, 1, macro, background, 0, 1);
+      end
+      $display("bist %0d faulty runs", bist_fault_runs);
       return;
     end
-    void'(macro_fault::plant(macro_fault::NO_RISE, 9, 63, 0));
-    void'(macro_fault::plant(macro_fault::NO_RISE, 0, 63, 63));
-    run_bist_fault("transition fault at word 63 of macros 0 and 9, failing in one cycle", 1, 0);
+
+    if (case_selected()) begin
+      void'(macro_fault::plant(macro_fault::NO_RISE, 9, 63, 0));
+      void'(macro_fault::plant(macro_fault::NO_RISE, 0, 63, 63));
+      run_bist_fault("transition fault at word 63 of macros 0 and 9, failing in one cycle", 1, 0, 0);
+    end
 
     // a higher number that fails first is reported
-    void'(macro_fault::plant(macro_fault::STUCK_AT_1, 7, 0, 17));
-    void'(macro_fault::plant(macro_fault::STUCK_AT_0, 1, 100, 17));
-    run_bist_fault("stuck-at-1 at word 0 of macro 7, failing before stuck-at-0 at word 100 of macro 1", 1, 7);
-
-    // Limit of March C- with all-zero and all-one words: both bits of one word
-    // are always written alike, so a rise of one that sets the other to 1
-    // leaves nothing to read back.
-    void'(macro_fault::plant(macro_fault::COUPLING, 5, 33, 40, 33, 12, 1'b1));
-    name = "limit of March C- with all-zero and all-one words, a rise of word 33 bit 12 sets bit 40 of the same word to 1 in macro 5";
-    run_bist_fault(name, 0, 0);
+    if (case_selected()) begin
+      void'(macro_fault::plant(macro_fault::STUCK_AT_1, 7, 0, 17));
+      void'(macro_fault::plant(macro_fault::STUCK_AT_0, 1, 100, 17));
+      run_bist_fault("stuck-at-1 at word 0 of macro 7, failing before stuck-at-0 at word 100 of macro 1", 1, 7, 0);
+    end
+
+    // coupling between two bits of one word, which release 1.1 missed
+    if (case_selected()) begin
+      void'(macro_fault::plant(macro_fault::COUPLING, 5, 33, 40, 33, 12, 1'b1));
+      run_bist_fault("idempotent coupling, a rise of word 33 bit 12 sets bit 40 of the same word to 1 in macro 5", 1, 5,
+                     coupling_background(12, 40, 1'b1, 1'b0));
+    end
+
+    // two bits of one word at each distance and at both ends, the aggressor
+    // below and above the victim, both forced values and both transitions
+    for (int macro = 0; macro < macro_fault::MACROS; macro++) begin
+      for (int pair = 0; pair < 7; pair++) begin
+        int distance;
+        int low;
+        int word;
+        distance = pair < 6 ? 1 << pair : 63;
+        low = (macro * 7 + pair * 5) % (64 - distance);
+        word = (macro * 41 + pair * 19 + 3) % macro_depth(macro);
+        for (int falling = 0; falling < 2; falling++) begin
+          for (int upward = 0; upward < 2; upward++) begin
+            for (int value = 0; value < 2; value++) begin
+              int aggressor;
+              int victim;
+              aggressor = upward ? low : low + distance;
+              victim = upward ? low + distance : low;
+              background = coupling_background(aggressor, victim, value[0], falling[0]);
+              if (case_selected()) begin
+                void'(macro_fault::plant(falling ? macro_fault::COUPLING_FALL : macro_fault::COUPLING, macro, word, victim,
+                                         word, aggressor, value[0]));
+                name = $sformatf("idempotent coupling, a %s of word %0d bit %0d sets bit %0d of the same word to %0d in macro %0d",
+                                 falling ? "fall" : "rise", word, aggressor, victim, value, macro);
+                if (background < 0) begin
+                  fail($sformatf("no background separates the fault %s", name));
+                end
+                run_bist_fault(name, 1, macro, background);
+              end
+            end
+          end
+        end
+      end
+    end
+
+    // Limit of March C-: no word is read twice without a write in between, so
+    // a read that inverts its cell after returning the right value is missed.
+    for (int macro = 1; macro < macro_fault::MACROS; macro += 7) begin
+      if (case_selected()) begin
+        void'(macro_fault::plant(macro_fault::READ_DESTRUCTIVE, macro, macro_depth(macro) / 2, 27));
+        name = $sformatf("limit of March C-, deceptive read-destructive at word %0d bit 27 of macro %0d", macro_depth(macro) / 2, macro);
+        run_bist_fault(name, 0, 0, 0);
+      end
+    end
+    $display("bist %0d faulty runs", bist_fault_runs);
   endtask
 
   task automatic test_bist_campaign();
+    int cycles;
     tap_logic_reset();
     load_profile(0, mixing_profile());
     load_descriptor(0, traffic.make_descriptor(0, 64, 48, 0, 1, 1, 1, 0, 0, 0));
-    run_bist(bist_idle_cycles);
-    $display("FIGURE bist_cycles %0d", bist_idle_cycles);
+    run_bist(cycles);
+    check_idle_cycles(cycles);
+    $display("FIGURE bist_cycles %0d", cycles);
     traffic.send_mixed(1, 16);
     wait_idle(10);
     test_bist_faults(1);
   endtask
 
-  task automatic run_bist_start_only();
-    bit previous;
-    write_bist_start(0, previous);
-    write_bist_start(1, previous);
-  endtask
-
   task automatic test_reset_core();
     logic [31:0] value;
     logic [31:0] written;
@@ -2357,6 +2592,7 @@ module glenboro_tex_tb;
     minimal_program();
     traffic.send_mixed(1, 100);
     wait_idle(10);
+    set_bist_mode(1);
     run_bist(point);
     traffic.send_mixed(1, 100);
     wait_idle(10);
@@ -2493,8 +2729,21 @@ module glenboro_tex_tb;
     resolve_by_read = 0;
     start_known = 0;
     start_value = 0;
+    mode_value = 0;
     bist_watch = 0;
     bist_start_cycle = 0;
+    bist_zero_only = 0;
+    bist_case = 0;
+    bist_fault_runs = 0;
+    bist_part = 0;
+    bist_parts = 1;
+    void'($value$plusargs("part=%d", bist_part));
+    void'($value$plusargs("parts=%d", bist_parts));
+    if (bist_parts < 1 || bist_part < 0 || bist_part >= bist_parts) begin
+      $display("ERROR part %0d of %0d does not exist", bist_part, bist_parts);
+      $display("BENCH FAIL");
+      $finish;
+    end
     last_clk_edge = 0;
     last_cfg_edge = 0;
     last_tck_fall = 0;
