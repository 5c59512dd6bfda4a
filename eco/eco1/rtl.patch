--- a/rtl/ccp_regfile.sv
+++ b/rtl/ccp_regfile.sv
@@ -12,6 +12,7 @@
   output logic              response_error,
   input  logic [3:0]        channel_idle,
   input  logic              datapath_idle,
+  input  logic              rdo_full,
   output logic [1:0]        counter_kind,
   output logic [1:0]        counter_channel,
   input  logic [31:0]       counter_data,
@@ -26,7 +27,7 @@
   input  logic [15:0]       table_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4343_5001;
+  localparam logic [31:0] IDENTIFIER = 32'h4343_5002;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -237,7 +238,7 @@
     case (1'b1)
       access_local[0]: local_data = IDENTIFIER;
       access_local[1]: local_data = {31'd0, run};
-      access_local[2]: local_data = {20'd0, channel_idle_held, 6'd0, run, status_idle};
+      access_local[2]: local_data = {20'd0, channel_idle_held, 5'd0, rdo_full, run, status_idle};
       access_local[3]: local_data = {28'd0, t2d_shift};
       access_local[4]: local_data = {30'd0, template_channel};
       access_local[5]: local_data = counter_data;
--- a/rtl/ccp_top.sv
+++ b/rtl/ccp_top.sv
@@ -98,6 +98,7 @@
   logic [6:0]       published_gray;
   logic [6:0]       sent_gray;
   logic             datapath_idle;
+  logic             rdo_full;
   logic             axi_request_load;
   logic             axi_request_write;
   logic [11:2]      axi_request_address;
@@ -408,6 +409,7 @@
     .response_error     (response_error),
     .channel_idle       (channel_idle),
     .datapath_idle      (datapath_idle),
+    .rdo_full           (rdo_full),
     .counter_kind       (counter_kind),
     .counter_channel    (counter_channel),
     .counter_data       (counter_data),
@@ -574,6 +576,8 @@
     .rdo_ready      (rdo_ready)
   );
 
+  assign rdo_full = ~fifo_room;
+
   assign datapath_idle = ~merge_valid[0] & ~merge_valid[1] & ~granted_valid & ~drift_busy & fifo_empty;
 
 endmodule
