--- a/rtl/lane/rfc_decompressor.sv
+++ b/rtl/lane/rfc_decompressor.sv
@@ -6,6 +6,7 @@
   input  logic        read,            // read command in the input register
   input  logic        read_bank,
   input  logic        read_word,
+  input  logic        midpoint,        // fill at the middle of the truncated interval
   input  logic [1:0][63:0] sram_read_data,
   output logic [63:0] px_data
 );
@@ -65,9 +66,10 @@
   end
 
   // RECONSTRUCTION
-  // Truncated planes are filled at the lower end of their interval
+  // The fill of the planes below p-3 is 0, or 2**(p-1) with midpoint set
   logic rebuild_valid;
   logic rebuild_clock;
+  logic [10:0] fill;
   logic [63:0] rebuilt;
 
   always_ff @(posedge clk) begin
@@ -86,9 +88,11 @@
     .gated_clk(rebuild_clock)
   );
 
+  assign fill = (11'(midpoint) << plane) >> 1;
+
   for (genvar k = 0; k < 8; k++) begin : g_sample
     always_ff @(posedge rebuild_clock) begin
-      rebuilt[8 * k +: 8] <= 8'((11'({top[k], pattern[k], residual[2 * k +: 2]}) << plane) >> 3);
+      rebuilt[8 * k +: 8] <= 8'(((11'({top[k], pattern[k], residual[2 * k +: 2]}) << plane) | fill) >> 3);
     end
   end
 
--- a/rtl/lane/rfc_lane.sv
+++ b/rtl/lane/rfc_lane.sv
@@ -9,7 +9,7 @@
   // verilator lint_on UNUSEDSIGNAL
   output logic [3:0]  scan_out,
   // verilator lint_off UNUSEDSIGNAL
-  input  logic [31:0] cfg_word,     // bits 31:7 are not used
+  input  logic [31:0] cfg_word,     // bits 30:7 are not used
   // verilator lint_on UNUSEDSIGNAL
   input  logic        cmp_valid,
   input  logic [63:0] cmp_block,
@@ -31,10 +31,12 @@
   // RESET AND CONFIGURATION REGISTERS
   logic reset_n;
   logic [6:0] plane_enable;
+  logic midpoint;
 
   always_ff @(posedge clk) begin
     reset_n <= rst_n;
     plane_enable <= cfg_word[6:0];
+    midpoint <= cfg_word[31];
   end
 
   // COMPRESSOR INPUT REGISTERS
@@ -228,6 +230,7 @@
     .read          (tile_op == rfc_pkg::TB_READ),
     .read_bank     (tile_bank),
     .read_word     (tile_word),
+    .midpoint      (midpoint),
     .sram_read_data(tile_read_data),
     .px_data       (px_data)
   );
