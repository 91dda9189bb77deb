release 1.2 change of the testbench: ID 0x5046_0012, unaligned transfers, host transfers from the case files, and the case folder from +cases
unified diff against the frozen design's tree, applied from the project's root by flow/eco_patch.py (patch -p1 --fuzz=0)

--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] LATE = 12'h018;
   localparam logic [11:0] OUTPUT = 12'h01C;
   localparam logic [11:0] ID = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h5046_0011;
+  localparam logic [31:0] ID_VALUE = 32'h5046_0012;
 
   localparam int OKAY = 1;
   localparam int ERROR = 2;
@@ -53,6 +53,7 @@
   // run selection
   string test_name = "workload";
   string start_order = "";
+  string case_root = "tests/cases";
   int seed = 1;
   real period_ns = 0.909;
   real hclk_phase_ns = 0.0;
@@ -125,9 +126,11 @@
   logic [79:0] points_mem [0:8191];
   logic [167:0] beats_mem [0:32767];
   logic [255:0] weights_mem [0:383];
+  logic [511:0] host_mem [0:255];
   int segment_total = 0;
   int point_total = 0;
   int beat_total = 0;
+  int host_total = 0;
 
   function automatic int field(input int segment, input int index);
     return int'(segments_mem[segment + 1][32 * index +: 32]);
@@ -137,6 +140,10 @@
     return weights_mem[64 * set + word];
   endfunction
 
+  function automatic int host_field(input int index, input int position);
+    return int'(host_mem[index + 1][32 * position +: 32]);
+  endfunction
+
   // reporting
   task automatic fail(input string message);
     errors++;
@@ -156,6 +163,7 @@
   int transfer_repeats = 4;
   int transfer_kinds = 3;
   int sweep_steps = 24;
+  int unaligned_targets = 11;
 
   // clocks
   real hclk_stretch = 0.0;
@@ -171,6 +179,8 @@
     end
     if ($value$plusargs("start=%s", start_order)) begin
     end
+    if ($value$plusargs("cases=%s", case_root)) begin
+    end
     void'($urandom(seed));
     hclk_phase_ns = 0.311 + 2.17 * ((seed * 0.6180339887) - $floor(seed * 0.6180339887));
   end
@@ -425,6 +435,28 @@
     if (status != ERROR) fail($sformatf("%s: read %03x size %0d gave %s, expected ERROR", what, addr, size, status_name(status)));
   endtask
 
+  // the word that an unaligned transfer points into reads the same before and after it
+  task automatic expect_unaligned(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                                  input int expected, input string what, input logic [2:0] size = 3'b010);
+    int status;
+    int first_status;
+    logic [31:0] first_data;
+    logic [31:0] second_data;
+    logic [31:0] unused;
+    logic [11:0] word_addr;
+    word_addr = {addr[11:2], 2'b00};
+    ahb_read(word_addr, first_data, first_status);
+    ahb_wait(ahb_push(write, addr, data, size), status, unused);
+    if (status != expected && write)
+      fail($sformatf("%s: write %03x gave %s, expected %s", what, addr, status_name(status), status_name(expected)));
+    if (status != expected && !write)
+      fail($sformatf("%s: read %03x gave %s, expected %s", what, addr, status_name(status), status_name(expected)));
+    ahb_read(word_addr, second_data, status);
+    if (status != first_status || second_data !== first_data)
+      fail($sformatf("%s: %03x read %s %08x ahead of the transfer to %03x and %s %08x after it", what, word_addr,
+                     status_name(first_status), first_data, addr, status_name(status), second_data));
+  endtask
+
   function automatic string status_name(input int status);
     case (status)
       OKAY: return "OKAY";
@@ -438,6 +470,22 @@
     return 12'h800 | 12'(word << 5) | 12'(part << 2);
   endfunction
 
+  function automatic logic [11:0] unaligned_target(input int index);
+    case (index)
+      0: return CTRL;
+      1: return SHIFT;
+      2: return MASK;
+      3: return STATUS;
+      4: return ACCEPTED;
+      5: return LATE;
+      6: return ID;
+      7: return 12'h024;
+      8: return 12'h7FC;
+      9: return weight_address(5, 2);
+      default: return weight_address(5, 7);
+    endcase
+  endfunction
+
   // point source
   int send_next = 0;
   int send_end = 0;
@@ -797,6 +845,16 @@
     end
   endtask
 
+  task automatic read_word(input int word, output logic [255:0] value, input string what);
+    int status;
+    logic [31:0] data;
+    for (int part = 0; part < parts_per_word; part++) begin
+      ahb_read(weight_address(word, part), data, status);
+      if (status != OKAY) fail($sformatf("%s: read of word %0d part %0d gave %s", what, word, part, status_name(status)));
+      value[32*part +: 32] = data;
+    end
+  endtask
+
   // configuration for a segment
   task automatic disable_engine(input string what);
     if (enabled) expect_write(CTRL, 32'd0, OKAY, what);
@@ -1065,6 +1123,8 @@
   task automatic csr_checks();
     int status;
     logic [31:0] data;
+    logic [255:0] old_word;
+    logic [255:0] new_word;
     int id;
     string what;
     what = "csr";
@@ -1132,6 +1192,28 @@
     void'(ahb_push(1'b1, CTRL, 32'd1, 3'b010, 1'b0));
     expect_read(CTRL, 32'd0, 32'h1, "CTRL after a transfer without hsel");
 
+    // unaligned transfers of every class, each of 01, 10 and 11 in reads and in writes
+    for (int index = 0; index < unaligned_targets; index++) begin
+      ahb_read(unaligned_target(index), data, status);
+      expect_unaligned(1'b0, unaligned_target(index) | 12'(1 + index % 3), 32'd0, ERROR, "unaligned read");
+      expect_unaligned(1'b1, unaligned_target(index) | 12'(1 + (index + 1) % 3), ~data, ERROR, "unaligned write");
+    end
+    expect_read(CTRL, 32'd0, 32'h1, "CTRL after unaligned writes");
+    expect_read(SHIFT, 32'h0005_0301, 32'h001F_0F0F, "SHIFT after unaligned writes");
+    expect_read(MASK, 32'h6, 32'hF, "MASK after unaligned writes");
+
+    // unaligned parts leave the staging register alone, and an unaligned part 7 commits nothing
+    read_word(5, old_word, what);
+    new_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
+    for (int part = 0; part < parts_per_word - 1; part++)
+      expect_write(weight_address(5, part), new_word[32*part +: 32], OKAY, what);
+    for (int part = 0; part < parts_per_word - 1; part++)
+      expect_write(weight_address(5, part) | 12'(1 + part % 3), ~new_word[32*part +: 32], ERROR, "unaligned weight part");
+    expect_write(weight_address(5, 7) | 12'h1, new_word[255:224], ERROR, "unaligned part-7 write");
+    read_back_word(old_word, 5, "word after an unaligned part-7 write");
+    expect_write(weight_address(5, 7), new_word[255:224], OKAY, what);
+    read_back_word(new_word, 5, "word after the aligned part-7 write");
+
     // enabled: shifts, mask and weights are locked
     expect_write(SHIFT, 32'h0001_0203, OKAY, what);
     expect_write(MASK, 32'hF, OKAY, what);
@@ -1146,6 +1228,7 @@
       if (data[1]) break;
     end
     if (data[2:0] != 3'b010) fail($sformatf("STATUS while running reads %08x", data));
+    expect_unaligned(1'b1, CTRL | 12'h2, 32'd0, ERROR, "unaligned disable");
     expect_write(SHIFT, 32'h0000_0F0F, ERROR, "SHIFT write while enabled");
     expect_write(MASK, 32'h1, ERROR, "MASK write while enabled");
     expect_read(SHIFT, 32'h0001_0203, 32'h001F_0F0F, "SHIFT after a refused write");
@@ -1166,6 +1249,22 @@
     read_back_word(weight_word(loaded_set, 9), 9, "weight word after refused writes");
   endtask
 
+  // unaligned transfers that the case file puts ahead of a segment
+  task automatic host_step(input int segment);
+    bit first;
+    first = 1'b1;
+    for (int index = 0; index < host_total; index++) begin
+      if (host_field(index, 0) != segment) continue;
+
+      // a counter or weight read must not meet the end of the initial clear
+      if (first && !enabled) wait_idle("host transfers");
+      first = 1'b0;
+      expect_unaligned(1'(host_field(index, 2)), 12'(host_field(index, 1)), 32'(host_field(index, 3)),
+                       host_field(index, 5) != 0 ? ERROR : OKAY, $sformatf("%s host transfer %0d", test_name, index),
+                       3'(host_field(index, 4)));
+    end
+  endtask
+
   // weights run, one step before each segment
   task automatic weights_step(input int segment);
     string what;
@@ -1238,6 +1337,23 @@
   endtask
 
   // fabric reset run
+  task automatic first_cycle_unaligned(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                                       input logic [31:0] expected, input logic [31:0] mask, input string what);
+    int id;
+    int status;
+    logic [31:0] unused;
+    @(posedge hclk);
+    #0.4;
+    fabric_reset_low();
+    id = ahb_push(write, addr, data);
+    #(RESET_MIN_NS);
+    fabric_reset_high();
+    after_fabric_reset();
+    ahb_wait(id, status, unused);
+    if (status != ERROR) fail($sformatf("%s gave %s", what, status_name(status)));
+    expect_read({addr[11:2], 2'b00}, expected, mask, what);
+  endtask
+
   task automatic reset_fabric_checks();
     int status;
     logic [31:0] data;
@@ -1264,6 +1380,12 @@
     if (status != ABORTED) fail($sformatf("write held into a second fabric reset ended with %s", status_name(status)));
     expect_read(MASK, 32'hF, 32'hF, "MASK after a reset that cut a held write");
 
+    // Unaligned transfers in the first hclk cycle after the reset are held and then refused. Only
+    // CTRL is written there, because SHIFT and MASK writes are refused until the status settles.
+    first_cycle_unaligned(1'b1, CTRL | 12'h2, 32'd1, 32'd0, 32'h1, "unaligned CTRL write in the first cycle after fabric reset");
+    first_cycle_unaligned(1'b1, CTRL | 12'h1, 32'd1, 32'd0, 32'h1, "unaligned CTRL write in the first cycle after fabric reset");
+    first_cycle_unaligned(1'b0, ID | 12'h3, 32'd0, ID_VALUE, 32'hFFFF_FFFF, "unaligned ID read in the first cycle after fabric reset");
+
     // enable written in the first hclk cycle after the reset ends
     @(posedge hclk);
     #0.4;
@@ -1471,13 +1593,14 @@
     string folder;
     logic [511:0] header;
     #0.002;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {case_root, "/", test_name, "/"};
     $readmemh({folder, "segments.hex"}, segments_mem);
     $readmemh({folder, "points.hex"}, points_mem);
     $readmemh({folder, "beats.hex"}, beats_mem);
-    $readmemh("tests/cases/weights.hex", weights_mem);
+    $readmemh({case_root, "/weights.hex"}, weights_mem);
+    $readmemh({folder, "host.hex"}, host_mem);
     header = segments_mem[0];
-    if (header[127:96] !== 32'h5046_4531) begin
+    if (header[127:96] !== 32'h5046_4531 || host_mem[0][127:96] !== 32'h5046_4531) begin
       $display("ERROR: no case files for run %s under %s", test_name, folder);
       $display("BENCH FAIL");
       $finish;
@@ -1485,6 +1608,7 @@
     segment_total = int'(header[31:0]);
     point_total = int'(header[63:32]);
     beat_total = int'(header[95:64]);
+    host_total = int'(host_mem[0][31:0]);
     $display("run %s seed %0d: clk %0.3f ns, hclk 2.5 ns at +%0.3f ns, %0d segments, %0d points, %0d beats",
              test_name, seed, period_ns, hclk_phase_ns, segment_total, point_total, beat_total);
 
@@ -1520,6 +1644,7 @@
         reset_fabric_checks();
       end
       if (test_name == "reset_both" && segment == 3) reset_transfer_series(1, 3, sweep_steps, 0.0, 1.37);
+      host_step(segment);
       background = test_name == "random";
       run_segment(segment);
       background = 1'b0;
