// AHB-Lite register port and the fabric side of both crossings.
module rfc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  ahb_haddr,      // word transfers only, bits 1:0 are ignored
  input  logic [1:0]  ahb_htrans,     // bit 1 tells NONSEQ and SEQ from IDLE and BUSY
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        cfg_req,
  output logic [81:0] cfg_data,
  input  logic        cfg_ack_async,
  input  logic        need_copy_async,
  input  logic        status_req_async,
  input  logic [69:0] status_data_async,
  output logic        status_ack
);

  // FABRIC RESET
  // hresetn may assert at any instant, so no register takes the pin alone. The
  // crossing logic is reset by the synchronized copy, which changes only at hclk
  // edges. The bus registers assert with that copy and release with the pin, which
  // AHB-Lite releases synchronously, so the first transfer after the reset is taken.
  logic hresetn_synced;
  logic bus_rst_n;

  rfc_sync_2ff u_reset_sync (
    .clk(hclk),
    .d  (hresetn),
    .q  (hresetn_synced)
  );

  assign bus_rst_n = hresetn | hresetn_synced;

  // ADDRESS PHASE
  logic taken;
  logic [5:0] offset;
  logic refused;

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign offset = ahb_haddr[7:2];
  assign refused = (offset > 6'd7) | (ahb_hwrite & (offset > 6'd4));

  // DATA PHASE
  // A refused access gets ERROR with HREADYOUT low in the first cycle and high in the second
  logic data_write;
  logic data_read;
  logic [2:0] data_offset;
  logic error_first;
  logic error_second;

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= taken & ahb_hwrite & ~refused;
      data_read <= taken & ~ahb_hwrite & ~refused;
      error_first <= taken & refused;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (taken) begin
      data_offset <= offset[2:0];
    end
  end

  // The pin itself forces ready and OKAY from the instant the reset asserts
  assign ahb_hreadyout = ~error_first | ~hresetn;
  assign ahb_hresp = (error_first | error_second) & hresetn;

  // PENDING WRITES
  // A write is held for two hclk edges after its data phase ends and commits only if
  // the synchronized reset, which then shows the pin as it was at that data phase's
  // last edge, is high. A data phase that hresetn cuts therefore changes no register
  // and nothing reaches the crossing; one whose end meets the pin's fall in the setup
  // window is taken or cut as a whole, since one synchronized bit decides.
  logic        pend1_valid;
  logic        pend2_valid;
  logic [2:0]  pend1_offset;
  logic [2:0]  pend2_offset;
  logic [31:0] pend1_data;
  logic [31:0] pend2_data;
  logic        commit;

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      pend1_valid <= 1'b0;
      pend2_valid <= 1'b0;
    end else begin
      pend1_valid <= data_write;
      pend2_valid <= pend1_valid;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_write) begin
      pend1_offset <= data_offset;
      pend1_data <= ahb_hwdata;
    end
    if (pend1_valid) begin
      pend2_offset <= pend1_offset;
      pend2_data <= pend1_data;
    end
  end

  assign commit = pend2_valid & hresetn_synced;

  // CONFIGURATION REGISTERS
  logic enable;
  logic inv_toggle;
  logic [31:0] lane_cfg;
  logic [31:9] base_low;
  logic [7:0] base_high;
  logic [15:0] row_pitch;

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      enable <= 1'b0;
      inv_toggle <= 1'b0;
      lane_cfg <= 32'h0000_00FF;
      base_low <= '0;
      base_high <= '0;
      row_pitch <= '0;
    end else if (commit) begin
      case (pend2_offset)
        3'd0: begin
          enable <= pend2_data[0];
          inv_toggle <= pend2_data[8];
        end
        3'd1: lane_cfg <= pend2_data;
        3'd2: base_low <= pend2_data[31:9];
        3'd3: base_high <= pend2_data[7:0];
        3'd4: row_pitch <= pend2_data[15:0];
        default: ;
      endcase
    end
  end

  // CONFIGURATION CROSSING
  // The reset contents go out in a fresh transfer, and so does a copy the core asks for
  logic changed;
  logic need_copy;
  logic cfg_taken;

  rfc_sync_2ff u_need_sync (
    .clk(hclk),
    .d  (need_copy_async),
    .q  (need_copy)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn_synced) begin
      changed <= 1'b1;
    end else begin
      changed <= (changed & ~cfg_taken) | commit;
    end
  end

  // The first transfer after the reset tells the core that the toggle restarted from
  // its reset value, so that the core invalidates whatever its copy held
  logic fabric_reset_copy;

  always_ff @(posedge hclk) begin
    if (!hresetn_synced) begin
      fabric_reset_copy <= 1'b1;
    end else if (cfg_taken) begin
      fabric_reset_copy <= 1'b0;
    end
  end

  rfc_cdc_sender #(
    .WIDTH(82)
  ) u_cfg_sender (
    .clk      (hclk),
    .rst_n    (hresetn_synced),
    .send     (changed | need_copy),
    .data     ({fabric_reset_copy, enable, inv_toggle, lane_cfg, base_high, base_low, row_pitch}),
    .ack_async(cfg_ack_async),
    .req      (cfg_req),
    .held_data(cfg_data),
    .taken    (cfg_taken)
  );

  // STATUS CROSSING
  logic status_capture;
  logic [69:0] status;

  rfc_cdc_receiver u_status_receiver (
    .clk      (hclk),
    .rst_n    (hresetn_synced),
    .req_async(status_req_async),
    .ack      (status_ack),
    .capture  (status_capture)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn_synced) begin
      status <= '0;
    end else if (status_capture) begin
      status <= status_data_async;
    end
  end

  // INVALIDATION STATUS
  // A snapshot taken before the core captured an inverted toggle must not show the
  // inversion done. INV_DONE therefore reads unequal to INV_TOGGLE from such a write
  // until the second status capture after the core acknowledged its transfer: the
  // first may hold a snapshot loaded just before the capture, the second cannot.
  typedef enum logic [2:0] {
    INV_SETTLED,
    INV_UNSENT,
    INV_SENT,
    INV_ACKNOWLEDGED,
    INV_ONE_SNAPSHOT
  } inv_state_t;

  inv_state_t inv_state;
  logic toggle_write;

  assign toggle_write = commit & (pend2_offset == 3'd0) & (pend2_data[8] != inv_toggle);

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      inv_state <= INV_SETTLED;
    end else if (toggle_write) begin
      inv_state <= INV_UNSENT;
    end else begin
      case (inv_state)
        INV_UNSENT: if (cfg_taken) inv_state <= INV_SENT;
        INV_SENT: if (!cfg_req) inv_state <= INV_ACKNOWLEDGED;
        INV_ACKNOWLEDGED: if (status_capture) inv_state <= INV_ONE_SNAPSHOT;
        INV_ONE_SNAPSHOT: if (status_capture) inv_state <= INV_SETTLED;
        default: ;
      endcase
    end
  end

  // READ DATA
  // Reads show the newest write, pending or committed, and a pending write that
  // inverts INV_TOGGLE already shows the inversion as not done
  logic pend1_ctrl;
  logic pend2_ctrl;
  logic toggle_before_pend1;
  logic toggle_view;
  logic inversion_pending;
  logic inv_done;

  assign pend1_ctrl = pend1_valid & (pend1_offset == 3'd0);
  assign pend2_ctrl = pend2_valid & (pend2_offset == 3'd0);
  assign toggle_before_pend1 = pend2_ctrl ? pend2_data[8] : inv_toggle;
  assign toggle_view = pend1_ctrl ? pend1_data[8] : toggle_before_pend1;
  assign inversion_pending = (pend2_ctrl & (pend2_data[8] != inv_toggle))
                           | (pend1_ctrl & (pend1_data[8] != toggle_before_pend1));
  assign inv_done = ((inv_state == INV_SETTLED) & ~inversion_pending) ? status[69] : ~toggle_view;

  logic [31:0] status_word;
  logic [31:0] rows_done;
  logic [31:0] errors;
  logic [31:0] field_mask;
  logic [31:0] register_word;

  assign status_word = {23'h0, inv_done, 3'h0, status[68:64]};
  assign rows_done = status[63:32];
  assign errors = status[31:0];

  always_comb begin
    case (data_offset)
      3'd0: field_mask = 32'h0000_0101;
      3'd1: field_mask = 32'hFFFF_FFFF;
      3'd2: field_mask = 32'hFFFF_FE00;
      3'd3: field_mask = 32'h0000_00FF;
      default: field_mask = 32'h0000_FFFF;
    endcase
  end

  always_comb begin
    if (pend1_valid & (pend1_offset == data_offset)) begin
      register_word = pend1_data & field_mask;
    end else if (pend2_valid & (pend2_offset == data_offset)) begin
      register_word = pend2_data & field_mask;
    end else begin
      case (data_offset)
        3'd0: register_word = {23'h0, inv_toggle, 7'h00, enable};
        3'd1: register_word = lane_cfg;
        3'd2: register_word = {base_low, 9'h000};
        3'd3: register_word = {24'h0, base_high};
        default: register_word = {16'h0, row_pitch};
      endcase
    end
  end

  always_comb begin
    ahb_hrdata = '0;
    if (data_read) begin
      case (data_offset)
        3'd5: ahb_hrdata = status_word;
        3'd6: ahb_hrdata = rows_done;
        3'd7: ahb_hrdata = errors;
        default: ahb_hrdata = register_word;
      endcase
    end
  end

endmodule
