--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -57,6 +57,7 @@
   localparam logic [3:0] INDEX_STRIPS = 4'd8;
   localparam logic [3:0] INDEX_DEPTH = 4'd9;
   localparam logic [3:0] INDEX_PROGRESS = 4'd10;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [7:0] WIDTH_MIN = 8'(2 * DEPTH + 1);
   localparam logic [7:0] WIDTH_MAX = 8'(MAX_WIDTH);
 
@@ -150,10 +151,9 @@
   assign address_index = ahb_addr[5:2];
   assign address_mapped = (ahb_addr[7:6] == 2'b00) && (ahb_addr[1:0] == 2'b00)
                           && (address_index <= INDEX_PROGRESS);
-  assign address_refused = (ahb_size != 3'd2) || !address_mapped
-                           || (ahb_write && (address_index == INDEX_STATUS
-                                             || address_index == INDEX_DEPTH
-                                             || address_index == INDEX_PROGRESS));
+  // A word write to a read-only register is taken and ignored, since bus
+  // masters treat ERROR as a fault and drivers write register blocks back whole
+  assign address_refused = (ahb_size != 3'd2) || !address_mapped;
 
   // Hold the address phase of a sampled transfer
   always_ff @(posedge clock) begin
@@ -348,7 +348,7 @@
       INDEX_WIDTH: read_value[7:0] = config_width;
       INDEX_ROWS: read_value[15:0] = config_rows;
       INDEX_STRIPS: read_value[15:0] = config_strips;
-      INDEX_DEPTH: read_value[3:0] = 4'(DEPTH);
+      INDEX_DEPTH: read_value[7:0] = {REVISION, 4'(DEPTH)};
       INDEX_PROGRESS: read_value[15:0] = progress_shown ? progress_strips : 16'd0;
       default: begin
       end
