--- a/rtl/bseg_csr.sv
+++ b/rtl/bseg_csr.sv
@@ -39,6 +39,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4253_4547;
+  localparam logic [7:0] REVISION = 8'd1;
   localparam logic [31:0] THRESHOLD_RESET = 32'd1000;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -158,7 +159,7 @@
       10'h000: read_value = ID_VALUE;
       10'h001: read_value = {30'd0, hist_en, seg_en};
       10'h002: read_value = {31'd0, core_ready};
-      10'h003: read_value = 32'(QUEUE_DEPTH);
+      10'h003: read_value = {16'd0, REVISION, 8'(QUEUE_DEPTH)};
       default: begin
         if (read_address[11:5] == 7'h02) begin
           read_value = threshold[read_address[4:2]];
--- a/rtl/bseg_hist.sv
+++ b/rtl/bseg_hist.sv
@@ -99,7 +99,7 @@
       end else begin
         record_valid[s] <= hist_enable & (close_valid[2*s] | close_valid[2*s + 1]);
       end
-      record_address[s][0] <= {slot_class[s], log_bin({2'd0, slot_bytes[s]}, 6)};
+      record_address[s][0] <= {slot_class[s], log_bin({2'd0, slot_bytes[s]}, 10)};
       record_address[s][1] <= {slot_class[s], log_bin({12'd0, slot_packets[s]}, 0)};
       record_address[s][2] <= {slot_class[s], log_bin(slot_duration[s], 8)};
     end
