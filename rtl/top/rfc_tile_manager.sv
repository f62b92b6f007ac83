// Tile manager: request register, tile directory, fills from AXI and the tile command pipe.
module rfc_tile_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_ready,
  input  logic         cfg_valid,
  input  logic         inv_toggle,
  input  logic         inv_change,
  input  logic         inv_restart,
  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic [34:0]  mc_req_addr,
  output logic         pix_valid,
  output logic         pix_load,
  output logic [1:0]   tb_op,
  output logic         tb_bank,
  output logic [rfc_pkg::TB_ROW_BITS-1:0] tb_row,
  output logic         tb_word,
  output logic [255:0] fill_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   axi_rresp,      // bit 1 alone marks SLVERR and DECERR
  // verilator lint_on UNUSEDSIGNAL
  output logic         fill_busy,
  output logic         inv_done,
  output logic [15:0]  read_errors,
  output logic         read_error
);

  // Edge 2 is the command register; the slice, the lane input, the lane's read
  // and the output register under the lane follow
  localparam int HIT_STAGES = 3 + rfc_pkg::TB_READ_LATENCY;

  // REQUEST REGISTER (EDGE 1)
  logic accept;
  logic request_valid;
  logic [34:0] request_address;
  logic [7:0] index_low;
  logic [7:0] index_high;
  logic lookup;

  assign accept = mc_req_valid & mc_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept | (request_valid & ~lookup);
    end
  end

  logic request_clock;

  rfc_clock_gate u_request_gate (
    .clk      (clk),
    .reset_n  (rst_n),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(request_clock)
  );

  // The directory index is also kept as two one-hot halves that select its entries
  always_ff @(posedge request_clock) begin
    request_address <= mc_req_addr;
    index_low <= 8'b1 << mc_req_addr[5:3];
    index_high <= 8'b1 << mc_req_addr[8:6];
  end

  // DIRECTORY
  // Address bits 39:5 arrive as 34:0, so the tag is 34:9, the index 8:3 and the group 2:0
  logic [rfc_pkg::TILE_ENTRIES-1:0] entry_valid;
  logic [rfc_pkg::TILE_ENTRIES-1:0][25:0] entry_tag;
  logic [5:0] request_index;
  logic [2:0] request_group;
  logic hit;
  logic hit_issue;
  logic miss;

  assign request_index = request_address[8:3];
  assign request_group = request_address[2:0];

  // Entry select in two one-hot levels, eight entries and then eight groups
  logic [7:0][26:0] group_entry;
  logic [26:0] selected_entry;

  always_comb begin
    group_entry = '0;
    for (int h = 0; h < 8; h++) begin
      for (int l = 0; l < 8; l++) begin
        group_entry[h] = group_entry[h] | ({entry_valid[8*h+l], entry_tag[8*h+l]} & {27{index_low[l]}});
      end
    end
  end

  always_comb begin
    selected_entry = '0;
    for (int h = 0; h < 8; h++) begin
      selected_entry = selected_entry | (group_entry[h] & {27{index_high[h]}});
    end
  end

  assign hit = selected_entry[26] & (selected_entry[25:0] == request_address[34:9]);
  assign lookup = request_valid & ~fill_busy;
  assign hit_issue = lookup & hit;
  assign miss = lookup & ~hit;

  // FILL
  logic [34:0] miss_address;
  logic [5:0] miss_index;
  logic [2:0] miss_group;
  logic [2:0] fill_count;
  logic fill_error;
  logic reissue;
  logic fill_start;
  logic beat_valid;
  logic beat_error;
  logic fill_beat;
  logic invalidate;

  assign miss_index = miss_address[8:3];
  assign miss_group = miss_address[2:0];
  assign fill_beat = fill_busy & ~reissue & beat_valid;
  // A toggle change that arrives during a fill stays pending until the fill ends,
  // even if a later copy brings the toggle back to the value last invalidated.
  // After the fabric side's reset its toggle restarts from 0, which counts as done.
  logic inv_pending;
  logic inv_last;
  logic inv_base;

  assign inv_base = inv_restart ? 1'b0 : inv_last;
  assign invalidate = cfg_valid & (inv_pending | inv_change | (inv_toggle != inv_base)) & ~fill_busy;
  assign inv_done = (inv_pending | inv_change) ? ~inv_toggle : inv_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_count <= '0;
      fill_error <= 1'b0;
      reissue <= 1'b0;
      fill_start <= 1'b0;
      inv_last <= 1'b0;
      inv_pending <= 1'b0;
      mc_req_ready <= 1'b0;
    end else begin
      fill_start <= miss;
      if (miss) begin
        fill_busy <= 1'b1;
        fill_count <= '0;
        fill_error <= 1'b0;
      end else if (reissue) begin
        fill_busy <= 1'b0;
      end
      if (fill_beat) begin
        fill_count <= fill_count + 3'd1;
        fill_error <= fill_error | beat_error;
      end
      reissue <= fill_beat & (fill_count == 3'(rfc_pkg::TILE_GROUPS - 1));
      inv_last <= invalidate ? inv_toggle : inv_base;
      inv_pending <= (inv_pending | inv_change) & ~invalidate;
      mc_req_ready <= cfg_ready & ~((fill_busy & ~reissue) | miss);
    end
  end

  // Every lookup loads the address, and none happens while a fill is outstanding
  logic miss_clock;

  rfc_clock_gate u_miss_gate (
    .clk      (clk),
    .reset_n  (rst_n),
    .enable   (lookup),
    .scan_en  (scan_en),
    .gated_clk(miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_address <= request_address;
  end

  // A fill that saw a read error leaves its entry invalid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (invalidate) begin
      entry_valid <= '0;
    end else if (reissue) begin
      entry_valid[miss_index] <= ~fill_error;
    end
  end

  // One clock gate per entry replaces the load multiplexer of 26 tag bits
  for (genvar k = 0; k < rfc_pkg::TILE_ENTRIES; k++) begin : gen_tag
    logic tag_clock;
    logic [25:0] tag;

    rfc_clock_gate u_gate (
      .clk      (clk),
      .reset_n  (rst_n),
      .enable   (reissue & (miss_index == 6'(k))),
      .scan_en  (scan_en),
      .gated_clk(tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= miss_address[34:9];
    end

    assign entry_tag[k] = tag;
  end

  // COMMAND REGISTER (EDGE 2)
  // Hits, fill beats and the reissued miss never share a cycle
  logic [HIT_STAGES:0] pixel_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_op <= rfc_pkg::TB_NONE;
      pixel_line <= '0;
    end else begin
      if (hit_issue || reissue) begin
        tb_op <= rfc_pkg::TB_READ;
      end else if (fill_beat) begin
        tb_op <= fill_count[0] ? rfc_pkg::TB_WRITE : rfc_pkg::TB_HOLD;
      end else begin
        tb_op <= rfc_pkg::TB_NONE;
      end
      pixel_line <= {pixel_line[HIT_STAGES-1:0], hit_issue | reissue};
    end
  end

  // A lookup loads the request's fields whether it hits or not, which keeps the
  // tag compare off these registers; a miss leaves the operation at none
  always_ff @(posedge clk) begin
    if (lookup) begin
      tb_bank <= request_index[5];
      tb_row <= {request_index[4:0], request_group[2:1]};
      tb_word <= request_group[0];
    end else if (reissue) begin
      tb_bank <= miss_index[5];
      tb_row <= {miss_index[4:0], miss_group[2:1]};
      tb_word <= miss_group[0];
    end else begin
      tb_bank <= miss_index[5];
      tb_row <= {miss_index[4:0], fill_count[2:1]};
      tb_word <= 1'b0;
    end
  end

  assign pix_valid = pixel_line[HIT_STAGES];
  assign pix_load = pixel_line[HIT_STAGES-1];

  // AR CHANNEL
  assign axi_arlen = 8'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (fill_start) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      axi_araddr <= {miss_address[34:3], 8'h00};
    end
  end

  // R CHANNEL
  logic [255:0] beat_data;
  logic beat_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
      read_errors <= '0;
      read_error <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid & axi_rready;
      beat_error <= axi_rvalid & axi_rready & axi_rresp[1];
      if (beat_error) begin
        read_errors <= read_errors + 16'd1;
        read_error <= 1'b1;
      end
    end
  end

  rfc_clock_gate u_beat_gate (
    .clk      (clk),
    .reset_n  (rst_n),
    .enable   (axi_rvalid),
    .scan_en  (scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= axi_rdata;
  end

  // Fill data move one more register with the command, the western half at mid-band
  logic west_clock;
  logic east_clock;

  rfc_clock_gate u_west_gate (
    .clk      (clk),
    .reset_n  (rst_n),
    .enable   (beat_valid),
    .scan_en  (scan_en),
    .gated_clk(west_clock)
  );

  rfc_clock_gate u_east_gate (
    .clk      (clk),
    .reset_n  (rst_n),
    .enable   (beat_valid),
    .scan_en  (scan_en),
    .gated_clk(east_clock)
  );

  logic [127:0] fill_west;
  logic [127:0] fill_east;

  always_ff @(posedge west_clock) begin
    fill_west <= beat_data[127:0];
  end

  always_ff @(posedge east_clock) begin
    fill_east <= beat_data[255:128];
  end

  assign fill_data = {fill_east, fill_west};

  // CHECKS
  // Checks start once the reset has acted, so that none judges the power-up state
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(hit_issue && (reissue || fill_beat)));
      assert (!(reissue && fill_beat));
      assert (!(accept && request_valid && !lookup));
      assert (!(invalidate && reissue));
    end
  end

endmodule
