--- a/model/rfc_model_pkg.sv
+++ b/model/rfc_model_pkg.sv
@@ -13,9 +13,6 @@
     return table_bits[8*index +: 8];
   endfunction
 
-  // Fill below plane p-3 is the lower end of the truncated interval.
-  localparam int unsigned FILL = 0;
-
   localparam int unsigned BURST_BEATS = 16;
   localparam int unsigned FILL_BEATS = 8;
   localparam int unsigned DIRECTORY_ENTRIES = 64;
@@ -75,7 +72,13 @@
     return {3'(plane), top_plane, nearest_pattern(pattern_plane), residual};
   endfunction
 
-  function automatic logic [63:0] decode_word(logic [31:0] word);
+  // Fill below plane p-3: the lower end of the truncated interval, or its middle with LANE_CFG[31]
+  function automatic int unsigned fill(int unsigned plane, logic midpoint);
+    return (midpoint && plane > 0) ? (1 << (plane - 1)) : 0;
+  endfunction
+
+  // The encoder always judges its candidates by the lower end
+  function automatic logic [63:0] decode_word(logic [31:0] word, logic midpoint = 1'b0);
     logic [63:0] block;
     int unsigned plane;
     logic [7:0] pattern;
@@ -86,7 +89,7 @@
       rebuilt = (int'(word[21 + sample]) << (plane + 3))
               | (int'(pattern[sample]) << (plane + 2))
               | (int'(word[2*sample +: 2]) << plane)
-              | FILL;
+              | fill(plane, midpoint);
       block[8*sample +: 8] = 8'(rebuilt >> 3);
     end
     return block;
@@ -132,10 +135,10 @@
     return words;
   endfunction
 
-  function automatic logic [511:0] decode_group(logic [255:0] words);
+  function automatic logic [511:0] decode_group(logic [255:0] words, logic midpoint);
     logic [511:0] pixels;
     for (int lane = 0; lane < 8; lane++) begin
-      pixels[64*lane +: 64] = decode_word(words[32*lane +: 32]);
+      pixels[64*lane +: 64] = decode_word(words[32*lane +: 32], midpoint);
     end
     return pixels;
   endfunction
@@ -227,6 +230,39 @@
       $display("MODEL saturation at plane 7 gives %08h", encode_plane({8{8'd255}}, 7));
       failures++;
     end
+
+    // Reconstruction point table: a flat block coded at plane p, decoded with LANE_CFG[31] clear and set
+    for (int row = 0; row < 13; row++) begin
+      int unsigned plane;
+      int unsigned sample;
+      int unsigned lower;
+      int unsigned middle;
+      logic [63:0] decoded_lower;
+      logic [63:0] decoded_middle;
+      case (row)
+        0: {plane, sample, lower, middle} = {32'd3, 32'd5, 32'd5, 32'd5};
+        1: {plane, sample, lower, middle} = {32'd4, 32'd2, 32'd2, 32'd3};
+        2: {plane, sample, lower, middle} = {32'd4, 32'd3, 32'd4, 32'd5};
+        3: {plane, sample, lower, middle} = {32'd4, 32'd255, 32'd30, 32'd31};
+        4: {plane, sample, lower, middle} = {32'd5, 32'd4, 32'd4, 32'd6};
+        5: {plane, sample, lower, middle} = {32'd5, 32'd7, 32'd8, 32'd10};
+        6: {plane, sample, lower, middle} = {32'd5, 32'd255, 32'd60, 32'd62};
+        7: {plane, sample, lower, middle} = {32'd6, 32'd8, 32'd8, 32'd12};
+        8: {plane, sample, lower, middle} = {32'd6, 32'd15, 32'd16, 32'd20};
+        9: {plane, sample, lower, middle} = {32'd6, 32'd255, 32'd120, 32'd124};
+        10: {plane, sample, lower, middle} = {32'd7, 32'd16, 32'd16, 32'd24};
+        11: {plane, sample, lower, middle} = {32'd7, 32'd31, 32'd32, 32'd40};
+        default: {plane, sample, lower, middle} = {32'd7, 32'd255, 32'd240, 32'd248};
+      endcase
+      word = encode_plane({8{8'(sample)}}, plane);
+      decoded_lower = decode_word(word, 1'b0);
+      decoded_middle = decode_word(word, 1'b1);
+      if (decoded_lower !== {8{8'(lower)}} || decoded_middle !== {8{8'(middle)}}) begin
+        $display("MODEL sample %0d at plane %0d decodes to %0d and %0d, expected %0d and %0d", sample, plane,
+                 decoded_lower[7:0], decoded_middle[7:0], lower, middle);
+        failures++;
+      end
+    end
     return failures;
   endfunction
 
--- a/tb/rfc_mc_checker.sv
+++ b/tb/rfc_mc_checker.sv
@@ -6,7 +6,10 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         hresetn,
+  input  real          period_ns,
   input  logic [63:0]  cycle,
+  input  logic         lane_cfg_midpoint,
   output logic         mc_req_valid,
   input  logic         mc_req_ready,
   output logic [34:0]  mc_req_addr,
@@ -23,6 +26,9 @@
 );
 
   localparam int unsigned HIT_LATENCY = 9;
+  localparam int unsigned MIDPOINT_LAG = 5;        // cycles from the copy to mc_pix_valid
+  localparam real COPY_FIRST_NS = 2.0;             // register write to core copy, more than one hclk cycle
+  localparam real COPY_LAST_NS = 16 * 2.0;         // and at most sixteen
 
   typedef struct {
     logic [39:0] address;
@@ -55,6 +61,13 @@
   logic [25:0]   directory_tag [DIRECTORY_ENTRIES];
   logic [2047:0] directory_data [DIRECTORY_ENTRIES];
 
+  // LANE_CFG[31] HISTORY
+  // Each value with the hclk edge from which the register file holds it; a reset value counts from the release
+  real         midpoint_time [$];
+  logic        midpoint_value [$];
+  int unsigned midpoint_floor;
+  int unsigned midpoint_beats [2];
+
   // STATISTICS
   int unsigned hits;
   int unsigned misses;
@@ -91,9 +104,20 @@
     measure_first = '0;
     measure_last = '0;
     requests_accepted = 0;
+    midpoint_time.push_back(0.0);
+    midpoint_value.push_back(1'b0);
+    midpoint_floor = 0;
+    midpoint_beats = '{0, 0};
     clear_directory();
   end
 
+  always @(lane_cfg_midpoint or posedge hresetn) begin
+    if (hresetn && lane_cfg_midpoint !== midpoint_value[$]) begin
+      midpoint_time.push_back($realtime);
+      midpoint_value.push_back(lane_cfg_midpoint);
+    end
+  end
+
   task automatic clear_directory();
     for (int entry = 0; entry < DIRECTORY_ENTRIES; entry++) begin
       directory_valid[entry] = 1'b0;
@@ -211,6 +235,61 @@
     end
   end
 
+  // The beat is decoded in every lane under the copy's LANE_CFG[31] five cycles before it, the copy
+  // follows the register after COPY_FIRST_NS and within COPY_LAST_NS, and values come in written order
+  task automatic check_decode(input logic [255:0] words, input logic hit, input logic [39:0] address);
+    real copy_time;
+    int unsigned low;
+    int unsigned high;
+    int unsigned match_state;
+    int unsigned match_count;
+    logic [511:0] expected;
+    copy_time = $realtime - real'(MIDPOINT_LAG + 1) * period_ns;
+    high = midpoint_time.size() - 1;
+    while (high > 0 && midpoint_time[high] + COPY_FIRST_NS >= copy_time) begin
+      high--;
+    end
+    low = high;
+    while (low > 0 && midpoint_time[low] > copy_time - COPY_LAST_NS) begin
+      low--;
+    end
+    if (low < midpoint_floor) begin
+      low = midpoint_floor;
+    end
+    match_state = low;
+    match_count = 0;
+    for (int unsigned state = low; state <= high; state++) begin
+      if (mc_pix_data === decode_group(words, midpoint_value[state])) begin
+        match_state = state;
+        match_count++;
+      end
+    end
+    if (match_count == 1) begin
+      midpoint_floor = match_state;
+      midpoint_beats[midpoint_value[match_state]]++;
+    end
+    if (match_count == 0) begin
+      string kind;
+      string earlier;
+      kind = "miss";
+      if (hit) begin
+        kind = "hit";
+      end
+      earlier = "";
+      if (low < high) begin
+        earlier = " or an earlier value";
+      end
+      expected = decode_group(words, midpoint_value[high]);
+      for (int lane = 0; lane < 8; lane++) begin
+        if (mc_pix_data[64*lane +: 64] !== expected[64*lane +: 64]) begin
+          report($sformatf("%s at %010h lane %0d pixels %016h, expected %016h from word %08h with LANE_CFG[31] %b%s",
+                           kind, address, lane, mc_pix_data[64*lane +: 64], expected[64*lane +: 64],
+                           words[32*lane +: 32], midpoint_value[high], earlier));
+        end
+      end
+    end
+  endtask
+
   task automatic check_pixels();
     request_t request;
     logic [5:0] index;
@@ -269,16 +348,7 @@
       directory_data[index] = fill.data;
     end
 
-    expected = decode_group(words);
-    if (mc_pix_data !== expected) begin
-      for (int lane = 0; lane < 8; lane++) begin
-        if (mc_pix_data[64*lane +: 64] !== expected[64*lane +: 64]) begin
-          report($sformatf("%s at %010h lane %0d pixels %016h, expected %016h from word %08h",
-                           hit ? "hit" : "miss", request.address, lane, mc_pix_data[64*lane +: 64],
-                           expected[64*lane +: 64], words[32*lane +: 32]));
-        end
-      end
-    end
+    check_decode(words, hit, request.address);
 
     if (measuring) begin
       if (measured_beats == 0) begin
--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -30,6 +30,7 @@
   real         hclk_phase_ns;
   int unsigned seed;
   string       test;
+  logic        midpoint;                // LANE_CFG[31] of the run's configurations
   logic        clk;
   logic        hclk;
   logic        rst_n;
@@ -230,7 +231,10 @@
   rfc_mc_checker u_mc (
     .clk          (clk),
     .rst_n        (rst_n),
+    .hresetn      (hresetn),
+    .period_ns    (period_ns),
     .cycle        (cycle),
+    .lane_cfg_midpoint(shadow_lane_cfg[31]),
     .mc_req_valid (mc_req_valid),
     .mc_req_ready (mc_req_ready),
     .mc_req_addr  (mc_req_addr),
@@ -299,10 +303,14 @@
 
   // CLOCK GENERATION
   initial begin
+    int unsigned midpoint_arg;
     seed = 1;
     test = "workload";
     period_ns = 1.0;
+    midpoint_arg = 0;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("midpoint=%d", midpoint_arg));
+    midpoint = (midpoint_arg != 0);
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($urandom(seed));
@@ -458,9 +466,10 @@
     u_ahb.read(address, data);
   endtask
 
+  // With +midpoint=1 every set is written with LANE_CFG[31] inverted
   task automatic configure(input logic [31:0] ctrl, input logic [31:0] lane_cfg,
                            input logic [39:0] base, input logic [15:0] pitch);
-    u_ahb.write_set(ctrl, lane_cfg, base, pitch);
+    u_ahb.write_set(ctrl, lane_cfg ^ {midpoint, 31'h0}, base, pitch);
   endtask
 
   // Wait for a status field, reads lag the core by a status transfer
@@ -660,7 +669,8 @@
     end else begin
       $display("MODEL SELF TEST PASS: 200 -> FFE15555 -> 208, zero -> 00000000");
     end
-    $display("TEST %s seed %0d hclk phase %0.3f ns CANDIDATES %0d", test, seed, hclk_phase_ns, CANDIDATES);
+    $display("TEST %s seed %0d hclk phase %0.3f ns CANDIDATES %0d midpoint %0d", test, seed, hclk_phase_ns, CANDIDATES,
+             midpoint);
     initial_reset();
     case (test)
       "workload": test_workload();
@@ -691,6 +701,8 @@
       "inv_fabric": test_inv_fabric();
       "rst_fabric_cut": test_rst_fabric_cut();
       "c4": test_c4();
+      "midpoint_ends": test_midpoint_ends();
+      "midpoint_switch": test_midpoint_switch();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_test();
@@ -1859,6 +1871,129 @@
     end
   endtask
 
+  // RECONSTRUCTION POINT
+  // Both ends of every truncated interval of start plane p, in blocks whose samples share the
+  // pattern plane bit so that the pattern matches exactly. A sample of 255 is coded only at plane 7,
+  // since plane 7 wins it from every other.
+  task automatic queue_interval_beats(input int unsigned plane, input int unsigned beats);
+    int unsigned width;
+    int unsigned samples [2][40];
+    int unsigned sizes [2];
+    int unsigned groups;
+    logic [511:0] beat;
+    width = (plane > 3) ? plane - 3 : 0;
+    groups = (plane == 0) ? 1 : 2;
+    sizes = '{0, 0};
+    for (int unsigned low = 0; low < (1 << (plane + 1)); low += (1 << width)) begin
+      for (int unsigned value = low; value < low + (1 << width); value += (width > 0) ? (1 << width) - 1 : 1) begin
+        int unsigned group;
+        group = (plane == 0) ? 0 : (value >> (plane - 1)) & 1;
+        samples[group][sizes[group]] = value;
+        sizes[group]++;
+      end
+    end
+    if (plane == 7) begin
+      samples[1][sizes[1]] = 255;
+      sizes[1]++;
+    end
+
+    for (int unsigned block = 0; block < 8 * beats; block++) begin
+      int unsigned group;
+      logic [63:0] samples_block;
+      group = block % groups;
+      for (int sample = 0; sample < 8; sample++) begin
+        samples_block[8*sample +: 8] = 8'(samples[group][(8 * (block / groups) + sample) % sizes[group]]);
+      end
+      if (encode_block(samples_block, 8'(1 << plane))[31:29] != 3'(plane)) begin
+        sweep_misses++;
+      end
+      beat[64*(block % 8) +: 64] = samples_block;
+      if (block % 8 == 7) begin
+        u_dbk.queue_beat(beat);
+      end
+    end
+  endtask
+
+  task automatic test_midpoint_ends();
+    logic [39:0] base;
+    int unsigned beats [8];
+    base = 40'h00_6000_0000;
+    for (int plane = 0; plane < 8; plane++) begin
+      configure(32'h1, {24'h0, 8'(1 << plane)}, base + 40'(plane * 32'h1000), 16'd1);
+      wait_cycles(300);
+      beats[plane] = (plane < 4) ? 2 : 6;
+      queue_interval_beats(plane, beats[plane]);
+      u_dbk.queue_row(beats[plane], 1'b1);
+      wait_written(20000);
+      check_counters();
+    end
+    if (sweep_misses != 0) begin
+      fail($sformatf("%0d interval blocks not won by their start plane", sweep_misses));
+    end
+
+    // The same tiles fetched once, then decoded from the tile buffer under the other value and back
+    for (int round = 0; round < 3; round++) begin
+      u_ahb.write(LANE_CFG, {midpoint ^ (round == 1), 31'h0000_00FF});
+      wait_cycles(100);
+      for (int plane = 0; plane < 8; plane++) begin
+        for (int beat = 0; beat < beats[plane]; beat++) begin
+          u_mc.queue_request(base + 40'(plane * 32'h1000) + 40'(32 * beat));
+        end
+      end
+      wait_requests(20000);
+    end
+    $display("NOTE midpoint: %0d pixel beats decoded with LANE_CFG[31] clear and %0d set", u_mc.midpoint_beats[0],
+             u_mc.midpoint_beats[1]);
+    if (u_mc.midpoint_beats[0] == 0 || u_mc.midpoint_beats[1] == 0) begin
+      fail("no pixel beat told the two reconstruction points apart");
+    end
+  endtask
+
+  // Hits in every cycle while LANE_CFG[31] changes: single writes, two in quick succession, a whole
+  // set, a write of the same value, and a change while ENABLE is 0
+  task automatic test_midpoint_switch();
+    logic [39:0] base;
+    base = 40'h00_7800_0000;
+    configure(32'h1, 32'h0000_00FF, base, 16'd4);
+    wait_ready(2000);
+    u_dbk.queue_frame(4, 64);
+    wait_written(20000);
+    check_counters();
+    for (int tile = 0; tile < 32; tile++) begin
+      u_mc.queue_tile(base + 40'(256 * tile));
+    end
+    wait_requests(20000);
+
+    for (int request = 0; request < 4000; request++) begin
+      u_mc.queue_request(frame_group(base, 16'd4, 4, 64));
+    end
+    for (int change = 0; change < 20; change++) begin
+      wait_cycles($urandom_range(150, 10));
+      case (change % 5)
+        0: u_ahb.write(LANE_CFG, shadow_lane_cfg ^ 32'h8000_0000);
+        1: begin
+          u_ahb.write(LANE_CFG, shadow_lane_cfg ^ 32'h8000_0000);
+          wait_cycles($urandom_range(6));
+          u_ahb.write(LANE_CFG, shadow_lane_cfg ^ 32'h8000_0000);
+        end
+        2: u_ahb.write_set(32'h1, shadow_lane_cfg ^ 32'h8000_0000, base, 16'd4);
+        3: u_ahb.write(LANE_CFG, shadow_lane_cfg);
+        default: begin
+          u_ahb.write(CTRL, 32'h0);
+          u_ahb.write(LANE_CFG, shadow_lane_cfg ^ 32'h8000_0000);
+          wait_cycles($urandom_range(40));
+          u_ahb.write(CTRL, 32'h1);
+        end
+      endcase
+    end
+    wait_requests(20000);
+    $display("NOTE midpoint: %0d pixel beats decoded with LANE_CFG[31] clear and %0d set", u_mc.midpoint_beats[0],
+             u_mc.midpoint_beats[1]);
+    if (u_mc.midpoint_beats[0] < 100 || u_mc.midpoint_beats[1] < 100) begin
+      fail("fewer than 100 pixel beats told apart under one of the reconstruction points");
+    end
+  endtask
+
   // CANDIDATES 4
   task automatic test_c4();
     real rate;
