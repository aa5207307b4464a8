--- a/tb/bseg_model.sv
+++ b/tb/bseg_model.sv
@@ -8,6 +8,7 @@
   localparam int COUNTERS = HISTOGRAMS * CLASSES * BINS;
   localparam int RING_DEPTH = 4;
   localparam bit [31:0] ID_VALUE = 32'h4253_4547;
+  localparam bit [7:0] REVISION = 8'd1;
   localparam bit [31:0] CTRL_RESET = 32'h0000_0003;
   localparam bit [31:0] THRESHOLD_RESET = 32'd1000;
 
@@ -19,6 +20,11 @@
   localparam bit [11:0] ADDR_THRESH = 12'h040;
   localparam bit [11:0] ADDR_HIST = 12'h800;
 
+  // The queue depth is a build parameter, so the bench takes it from its first CONFIG read.
+  function automatic bit [31:0] config_value(bit [7:0] queue_depth);
+    return {16'b0, REVISION, queue_depth};
+  endfunction
+
   // Load of one word into every histogram macro model at the next core clock edge. The bench
   // uses it to start a counter near 2^32, which no run of practical length reaches by counting.
   bit        hist_word_load = 1'b0;
@@ -92,7 +98,7 @@
     int offset;
     int bin;
     case (histogram)
-      0: offset = 6;
+      0: offset = 10;
       1: offset = 0;
       default: offset = 8;
     endcase
--- a/tb/bseg_tb.sv
+++ b/tb/bseg_tb.sv
@@ -521,10 +521,11 @@
       if (expect_busy && axil_rdata !== 32'h0)
         fail($sformatf("STATUS reads %h with the core in reset", axil_rdata));
     end else if (item.address == ADDR_CONFIG) begin
-      if (queue_depth != 0 && axil_rdata !== 32'(queue_depth))
-        fail($sformatf("CONFIG reads %h, expected %0d", axil_rdata, queue_depth));
-      if (axil_rdata < 8 || axil_rdata > 16)
-        fail($sformatf("CONFIG reads %h, outside 8 to 16", axil_rdata));
+      if (axil_rdata !== config_value(queue_depth != 0 ? 8'(queue_depth) : axil_rdata[7:0]))
+        fail($sformatf("CONFIG reads %h, expected REVISION %0d and QUEUE_DEPTH %0d", axil_rdata, REVISION,
+                       queue_depth));
+      if (axil_rdata[7:0] < 8 || axil_rdata[7:0] > 16)
+        fail($sformatf("CONFIG reads %h, QUEUE_DEPTH outside 8 to 16", axil_rdata));
     end else if (axil_rdata !== model.read_register(item.address)) begin
       fail($sformatf("read of %h gives %h, expected %h", item.address, axil_rdata,
                      model.read_register(item.address)));
@@ -1122,7 +1123,8 @@
     timestamp = 32'h4000_0000;
     edge_classes = '{1, 2, 4, 6};
     for (int shift = 0; shift < 4; shift++) begin
-      edges = '{127, 128, 255, 256, 511, 512, 1023, 1024, 2047, 2048, 4095, 4096, 8191, 8192, 262143, 0};
+      edges = '{2047, 2048, 4095, 4096, 8191, 8192, 16383, 16384, 32767, 32768, 65535, 65536, 131071, 131072,
+                262143, 0};
       foreach (edges[i])
         edge_burst(10'(16 + shift), timestamp, 3'(edge_classes[i % 4]), (edges[i] + 16382) / 16383 + 1, edges[i], 0);
       edges = '{1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255};
@@ -1430,7 +1432,7 @@
     fork
       begin
         for (int c = 0; c < CLASSES; c++)
-          send_carry_pairs(timestamp, 3'(c), (c + 2) % BINS, (c + 6) % BINS);
+          send_carry_pairs(timestamp, 3'(c), (c + 2) % 5, (c + 6) % BINS);
         wait_md_idle();
         stop = 1'b1;
       end
@@ -1459,7 +1461,7 @@
   endtask
 
   // Flow 512 + 8k + c closes sixteen bursts in bin k of class c in all three histograms: 2^k packets
-  // of 96 bytes spread over 3 x 2^(k+7) ns. Bin 7 of the packet histogram needs 128-packet bursts,
+  // of 1,536 bytes spread over 3 x 2^(k+7) ns. Bin 7 of the packet histogram needs 128-packet bursts,
   // so this takes about 33,000 packets. The flows send in turn, which keeps every bank busy.
   function automatic void send_every_bin(ref bit [31:0] timestamp);
     bit [31:0] times[BINS * CLASSES][$];
@@ -1485,7 +1487,7 @@
       sent = 1'b0;
       for (int i = 0; i < BINS * CLASSES; i++)
         if (times[i].size() > 0) begin
-          send(10'(512 + i), times[i].pop_front(), 14'd96, 3'(i % CLASSES));
+          send(10'(512 + i), times[i].pop_front(), 14'd1536, 3'(i % CLASSES));
           sent = 1'b1;
         end
     end
@@ -1496,11 +1498,12 @@
   // so the chosen bins and bin 0 of class 0 carry together once their low counts line up. Bank 2
   // closes one burst more per round, which moves its count against the other by one, so sixteen
   // rounds line them up from any start. Idle cycles between rounds keep the two lanes in step.
+  // Two packets reach bin 4 of the size histogram at most.
   function automatic void send_carry_pairs(ref bit [31:0] timestamp, input bit [2:0] traffic_class,
                                            input int bytes_bin, input int duration_bin);
     int length;
     int duration;
-    length = bytes_bin == 0 ? 32 : 3 << (bytes_bin + 4);
+    length = bytes_bin == 0 ? 32 : 3 << (bytes_bin + 8);
     duration = duration_bin == 0 ? 100 : 3 << (duration_bin + 7);
     for (int round = 0; round < 18; round++) begin
       timestamp += 32'h0020_0000;
@@ -1876,6 +1879,88 @@
     end
   endtask
 
+  // CONFIG against the revision and the queue depth read at start
+  task automatic read_config();
+    bit [31:0] data;
+    bit [1:0] response;
+    bit [31:0] expected;
+    expected = config_value(8'(queue_depth));
+    csr_read(ADDR_CONFIG, data, response);
+    if (response !== OKAY || data !== expected)
+      fail($sformatf("CONFIG reads %h (%b), expected %h", data, response, expected));
+  endtask
+
+  // size counters of one class against a hand-worked count
+  task automatic check_size_bins(bit [2:0] traffic_class, longint unsigned expected[BINS], string after);
+    bit [31:0] data;
+    bit [1:0] response;
+    int index;
+    for (int b = 0; b < BINS; b++) begin
+      index = counter_index(0, traffic_class, b);
+      if (model.count[index] != expected[b])
+        fail($sformatf("model counts %0d in size bin %0d of class %0d after %s, worked case says %0d",
+                       model.count[index], b, traffic_class, after, expected[b]));
+      csr_read(hist_address(index, 1'b0), data, response);
+      if (response !== OKAY || longint'(data) != expected[b])
+        fail($sformatf("size bin %0d of class %0d reads %0d (%b) after %s, expected %0d", b, traffic_class, data,
+                       response, after, expected[b]));
+    end
+  endtask
+
+  // size bins at their edges on every bank, and CONFIG after each reset
+  // Each case sends its burst on a flow not used before and closes it with one packet 2^20 ns
+  // later. The closing packet's burst stays open, which leaves one size counter moved per case.
+  task automatic test_size_bins();
+    bit [31:0] timestamp;
+    bit [2:0] traffic_class;
+    bit [9:0] flow;
+    int sizes[$];
+    int expected_bins[$];
+    longint unsigned expected[BINS];
+
+    read_config();
+    sizes = '{2047, 2048, 131071, 131072, 9000};
+    expected_bins = '{0, 1, 6, 7, 3};
+    timestamp = 32'h0800_0000;
+    for (int bank = 0; bank < 4; bank++) begin
+      traffic_class = 3'(7 - bank);
+      for (int b = 0; b < BINS; b++)
+        expected[b] = 0;
+      foreach (sizes[i]) begin
+        flow = 10'(4 * i + bank);
+        edge_burst(flow, timestamp, traffic_class, (sizes[i] + 16382) / 16383 + 1, sizes[i], 0);
+        send(flow, timestamp + 32'h10_0000, 14'd64, traffic_class);
+        drain();
+        expected[expected_bins[i]]++;
+        check_size_bins(traffic_class, expected, $sformatf("a burst of %0d bytes on bank %0d", sizes[i], bank));
+      end
+    end
+
+    // CONFIG in the first cycle after each reset
+    @(negedge core_clk);
+    axi_reset(4);
+    read_config();
+    @(negedge core_clk);
+    core_reset(4);
+    read_config();
+    @(negedge core_clk);
+    both_reset(4);
+    read_config();
+
+    // class 4 counted on bank 3 before the core resets
+    wait_core_ready();
+    for (int b = 0; b < BINS; b++)
+      expected[b] = 0;
+    check_size_bins(3'd4, expected, "the core reset");
+    timestamp += 32'h10_0000;
+    edge_burst(10'd40, timestamp, 3'd4, 2, 9000, 0);
+    send(10'd40, timestamp + 32'h10_0000, 14'd64, 3'd4);
+    drain();
+    expected[3] = 1;
+    check_size_bins(3'd4, expected, "a burst of 9000 bytes after the core reset");
+    check_histograms();
+  endtask
+
   // watchdog
   initial begin
     realtime limit;
@@ -1907,6 +1992,7 @@
       "resets": test_resets();
       "reset_transfer": test_reset_transfer();
       "high_word": test_high_word();
+      "size_bins": test_size_bins();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
