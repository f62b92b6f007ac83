// Checks each lane's gated clock edges and SRAM enables against the accesses the traffic needs.
`timescale 1ns/1ps

module rfc_activity_checker #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dbk_valid,
  input  logic        dbk_ready,
  input  logic        dbk_row_end,
  input  logic        mc_req_valid,
  input  logic        mc_req_ready,
  input  logic [34:0] mc_req_addr,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [39:0] axi_araddr,
  output int          error_count
);

  localparam int unsigned LANES = 8;
  localparam int unsigned STAGES = 5;

  // The lanes leave reset at the sixth clk edge after rst_n rises (two synchronizer and four reset tree
  // stages), and their clock gates are closed from the seventh, so counting starts between the two
  localparam int unsigned SETTLE_CYCLES = 6;

  // TRAFFIC SINCE THE COUNT STARTED
  logic        counting;
  int unsigned settle;
  int unsigned row_beats;
  int unsigned staged_rows;
  int unsigned reads [2];
  int unsigned fills [2];
  int unsigned matched [LANES];

  initial begin
    error_count = 0;
    counting = 1'b0;
    settle = 0;
    clear_traffic();
  end

  task automatic report(string message);
    $display("ERROR %0t activity: %s", $realtime, message);
    error_count++;
  endtask

  function automatic void clear_traffic();
    row_beats = 0;
    staged_rows = 0;
    reads = '{0, 0};
    fills = '{0, 0};
  endfunction

  // Counts restart after each core reset, once the lanes have left it
  always @(negedge rst_n) begin
    counting = 1'b0;
    settle = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      counting = 1'b0;
      settle = 0;
    end else if (!counting) begin
      if ((dbk_valid && dbk_ready) || (mc_req_valid && mc_req_ready) || (axi_arvalid && axi_arready)) begin
        report($sformatf("transfer at clk edge %0d after the core reset's release, with the lanes still in reset",
                         settle + 1));
      end
      settle++;
    end else begin
      // A row of n beats gives each lane ceil(n/2) staging rows, the last one completed by the pad slot
      if (dbk_valid && dbk_ready) begin
        row_beats++;
        if (dbk_row_end) begin
          staged_rows += (row_beats + 1) / 2;
          row_beats = 0;
        end
      end

      // Address bit 13 is the tile index's top bit, which picks the tile buffer bank
      if (mc_req_valid && mc_req_ready) begin
        reads[mc_req_addr[8]]++;
      end
      if (axi_arvalid && axi_arready) begin
        fills[axi_araddr[13]]++;
      end
    end
  end

  // Between edges, so that no monitor counts in the same instant
  always @(negedge clk) begin
    if (rst_n && !counting && settle >= SETTLE_CYCLES) begin
      clear_traffic();
      rfc_activity_pkg::clear();
      counting = 1'b1;
    end
  end

  // CHECK
  task automatic expect_gate(input int unsigned lane, input string name, input int unsigned edges);
    int found;
    found = 0;
    foreach (rfc_activity_pkg::gate_edges[entry]) begin
      if (rfc_activity_pkg::gate_lane[entry] == int'(lane) && rfc_activity_pkg::gate_name[entry] == name) begin
        found++;
        if (rfc_activity_pkg::gate_edges[entry] != edges) begin
          report($sformatf("lane %0d clock gate %s gave %0d edges, expected %0d", lane, name,
                           rfc_activity_pkg::gate_edges[entry], edges));
        end
      end
    end
    if (found != 1) begin
      report($sformatf("lane %0d has %0d clock gates %s, expected one", lane, found, name));
    end
    matched[lane]++;
  endtask

  function automatic int unsigned sram_count(input int unsigned lane, input string name);
    foreach (rfc_activity_pkg::sram_enables[entry]) begin
      if (rfc_activity_pkg::sram_lane[entry] == int'(lane) && rfc_activity_pkg::sram_name[entry] == name) begin
        return rfc_activity_pkg::sram_enables[entry];
      end
    end
    return 32'hFFFF_FFFF;
  endfunction

  // Called with the traffic drained
  task automatic check();
    int unsigned passes;
    int unsigned blocks;
    int unsigned tile_reads;
    int unsigned tile_fills;
    int unsigned staging;
    int unsigned lane_gates;
    if (!counting) begin
      report("no count: the core is in reset or has just left it");
      return;
    end
    if (row_beats != 0) begin
      report($sformatf("a row of %0d beats is still open", row_beats));
    end

    passes = (CANDIDATES == 4) ? 2 : 1;
    blocks = 2 * staged_rows;
    tile_reads = reads[0] + reads[1];
    tile_fills = fills[0] + fills[1];
    matched = '{default: 0};
    for (int unsigned lane = 0; lane < LANES; lane++) begin
      // Compressor, one load a block in each stage and pass
      expect_gate(lane, "u_block_gate", blocks);
      for (int stage = 1; stage <= STAGES; stage++) begin
        expect_gate(lane, $sformatf("u_compressor.g_gate[%0d].u_gate", stage), blocks * passes);
      end
      expect_gate(lane, "u_compressor.u_select.u_quartet_gate", blocks * passes);
      if (CANDIDATES == 4) begin
        expect_gate(lane, "u_compressor.u_select.g_two_passes.u_first_gate", blocks);
      end
      expect_gate(lane, "u_compressor.u_select.u_word_gate", blocks);

      // Staging, one first word, one row and one drain read a row
      expect_gate(lane, "u_staging.u_first_gate", staged_rows);
      expect_gate(lane, "u_staging.u_row_gate", staged_rows);
      expect_gate(lane, "u_staging.u_data_gate", staged_rows);

      // Tile buffer, four holds and four writes a fill
      expect_gate(lane, "u_tile_gate", 8 * tile_fills);
      expect_gate(lane, "u_tile_buffer.u_fill_gate", 4 * tile_fills);

      // Decompressor, one load a read in each stage
      expect_gate(lane, "u_decompressor.u_decode_gate", tile_reads);
      expect_gate(lane, "u_decompressor.u_rebuild_gate", tile_reads);
      expect_gate(lane, "u_decompressor.u_pixel_gate", tile_reads);

      // A staging row is written once and read once, on whichever SRAM holds it
      staging = sram_count(lane, "u_stage_0") + sram_count(lane, "u_stage_1");
      if (staging != 2 * staged_rows) begin
        report($sformatf("lane %0d staging SRAMs enabled in %0d cycles (%0d and %0d), expected %0d", lane, staging,
                         sram_count(lane, "u_stage_0"), sram_count(lane, "u_stage_1"), 2 * staged_rows));
      end
      for (int bank = 0; bank < 2; bank++) begin
        string name;
        name = $sformatf("u_tile_%0d", bank);
        if (sram_count(lane, name) != reads[bank] + 4 * fills[bank]) begin
          report($sformatf("lane %0d tile buffer SRAM %0d enabled in %0d cycles, expected %0d reads and %0d writes",
                           lane, bank, sram_count(lane, name), reads[bank], 4 * fills[bank]));
        end
      end

      // No gate in the lane is left out of the rules above
      lane_gates = 0;
      foreach (rfc_activity_pkg::gate_lane[entry]) begin
        if (rfc_activity_pkg::gate_lane[entry] == int'(lane)) begin
          lane_gates++;
        end
      end
      if (lane_gates != matched[lane]) begin
        report($sformatf("lane %0d has %0d clock gates, %0d of them checked", lane, lane_gates, matched[lane]));
      end
    end
    $display("NOTE activity: %0d staging rows, %0d tile reads and %0d fills a lane, %0d clock gates and %0d SRAMs checked",
             staged_rows, tile_reads, tile_fills, rfc_activity_pkg::gate_edges.size(), rfc_activity_pkg::sram_enables.size());
  endtask

endmodule
