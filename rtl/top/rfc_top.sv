// Engine top: the shared band and eight codec lanes.
module rfc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,        // chain 16 is stitched in the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out,
  input  logic         dbk_valid,
  output logic         dbk_ready,
  input  logic [511:0] dbk_data,
  input  logic         dbk_row_end,
  input  logic         dbk_frame_end,
  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic [34:0]  mc_req_addr,
  output logic         mc_pix_valid,
  output logic [511:0] mc_pix_data,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         axi_rlast,      // the tile manager counts beats
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // Frame rows between first beat and last burst address. Rows of one or two beats
  // start every second cycle and stay open 15 cycles, so eight are open at once and
  // the ninth slot covers the registered count.
  localparam int ROW_SLOTS = 9;

  // CORE RESET
  // The synchronizer output clears the port handshakes at once, the tree clears the rest
  logic sync_rst_n;
  logic reset_stage;
  logic core_rst_n;

  rfc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(sync_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_stage <= sync_rst_n;
    core_rst_n <= reset_stage;
  end

  // The AXI ports at the east end have a synchronizer of their own beside them, so
  // that their clear needs no band-long wire within the cycle. Its release may differ
  // from the centre's by a cycle; the AXI registers are held by core_rst_n, which
  // releases two cycles after the centre's, so that difference is never seen.
  logic east_rst_n;

  rfc_reset_sync u_east_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(east_rst_n)
  );

  // REGISTER FILE
  logic cfg_req;
  logic [81:0] cfg_data;
  logic cfg_ack;
  logic need_copy;
  logic status_req;
  logic [69:0] status_data;
  logic status_ack;

  rfc_ahb_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .cfg_req          (cfg_req),
    .cfg_data         (cfg_data),
    .cfg_ack_async    (cfg_ack),
    .need_copy_async  (need_copy),
    .status_req_async (status_req),
    .status_data_async(status_data),
    .status_ack       (status_ack)
  );

  // CONFIGURATION AND STATUS
  logic copy_valid;
  logic cfg_enable;
  logic cfg_inv_toggle;
  logic cfg_inv_change;
  logic cfg_inv_restart;
  logic [31:0] cfg_lane;
  logic [30:0] cfg_base;
  logic [15:0] cfg_pitch;
  logic cfg_ready;
  logic [31:0] rows_done;
  logic [15:0] write_errors;
  logic write_error;
  logic [15:0] read_errors;
  logic read_error;
  logic fill_busy;
  logic inv_done;

  rfc_core_config u_core_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_req_async   (cfg_req),
    .cfg_data_async  (cfg_data),
    .cfg_ack         (cfg_ack),
    .need_copy       (need_copy),
    .copy_valid      (copy_valid),
    .enable          (cfg_enable),
    .inv_toggle      (cfg_inv_toggle),
    .inv_change      (cfg_inv_change),
    .inv_restart     (cfg_inv_restart),
    .lane_cfg        (cfg_lane),
    .base            (cfg_base),
    .pitch           (cfg_pitch),
    .status          ({inv_done, fill_busy, read_error, write_error, cfg_ready, copy_valid,
                       rows_done, read_errors, write_errors}),
    .status_req      (status_req),
    .status_data     (status_data),
    .status_ack_async(status_ack)
  );

  assign cfg_ready = copy_valid & cfg_enable;

  // DISTRIBUTOR
  logic dbk_ready_reg;
  logic issue_valid;
  logic [8:0] issue_row;
  logic issue_word;
  logic [511:0] issue_block;
  logic row_end_valid;
  logic [19:0] row_beats;
  logic row_start_valid;
  logic [30:0] row_start;
  logic ring_read;
  logic row_retire;

  rfc_distributor #(
    .ROW_SLOTS(ROW_SLOTS)
  ) u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_ready      (cfg_ready),
    .cfg_base       (cfg_base),
    .cfg_pitch      (cfg_pitch),
    .dbk_valid      (dbk_valid),
    .dbk_data       (dbk_data),
    .dbk_row_end    (dbk_row_end),
    .dbk_frame_end  (dbk_frame_end),
    .dbk_ready      (dbk_ready_reg),
    .issue_valid    (issue_valid),
    .issue_row      (issue_row),
    .issue_word     (issue_word),
    .issue_block    (issue_block),
    .row_end_valid  (row_end_valid),
    .row_beats      (row_beats),
    .row_start_valid(row_start_valid),
    .row_start      (row_start),
    .ring_read      (ring_read),
    .row_retire     (row_retire)
  );

  // WRITE ENGINE
  logic drain_valid;
  logic [8:0] drain_row;
  logic [7:0][63:0] lane_stg_data;
  logic awvalid_reg;
  logic wvalid_reg;
  logic bready_reg;

  rfc_write_engine #(
    .ROW_SLOTS(ROW_SLOTS)
  ) u_write_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .row_complete   (issue_valid & issue_word),
    .row_end_valid  (row_end_valid),
    .row_beats      (row_beats),
    .row_start_valid(row_start_valid),
    .row_start      (row_start),
    .ring_read      (ring_read),
    .row_retire     (row_retire),
    .drain_valid    (drain_valid),
    .drain_row      (drain_row),
    .stg_data       (lane_stg_data),
    .axi_awvalid    (awvalid_reg),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (wvalid_reg),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (bready_reg),
    .axi_bresp      (axi_bresp),
    .rows_done      (rows_done),
    .write_errors   (write_errors),
    .write_error    (write_error)
  );

  // TILE MANAGER
  logic mc_req_ready_reg;
  logic pix_valid;
  logic pix_load;
  logic [1:0] tile_op;
  logic tile_bank;
  logic [6:0] tile_row;
  logic tile_word;
  logic [7:0][31:0] fill_data;
  logic arvalid_reg;
  logic rready_reg;

  rfc_tile_manager u_tile_manager (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_ready   (cfg_ready),
    .cfg_valid   (copy_valid),
    .inv_toggle  (cfg_inv_toggle),
    .inv_change  (cfg_inv_change),
    .inv_restart (cfg_inv_restart),
    .mc_req_valid(mc_req_valid),
    .mc_req_ready(mc_req_ready_reg),
    .mc_req_addr (mc_req_addr),
    .pix_valid   (pix_valid),
    .pix_load    (pix_load),
    .tb_op       (tile_op),
    .tb_bank     (tile_bank),
    .tb_row      (tile_row),
    .tb_word     (tile_word),
    .fill_data   (fill_data),
    .axi_arvalid (arvalid_reg),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (rready_reg),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .fill_busy   (fill_busy),
    .inv_done    (inv_done),
    .read_errors (read_errors),
    .read_error  (read_error)
  );

  // PORT HANDSHAKES
  assign dbk_ready = dbk_ready_reg & sync_rst_n;
  assign mc_req_ready = mc_req_ready_reg & sync_rst_n;
  assign mc_pix_valid = pix_valid & sync_rst_n;
  assign axi_awvalid = awvalid_reg & east_rst_n;
  assign axi_wvalid = wvalid_reg & east_rst_n;
  assign axi_bready = bready_reg & east_rst_n;
  assign axi_arvalid = arvalid_reg & east_rst_n;
  assign axi_rready = rready_reg & east_rst_n;

  // LANE SLICES
  logic [7:0] lane_rst_n;
  logic [7:0] lane_cmp_valid;
  logic [7:0][63:0] lane_cmp_block;
  logic [7:0][8:0] lane_cmp_row;
  logic [7:0] lane_cmp_word;
  logic [7:0] lane_stg_rd_valid;
  logic [7:0][8:0] lane_stg_rd_row;
  logic [7:0][1:0] lane_tb_op;
  logic [7:0] lane_tb_bank;
  logic [7:0][6:0] lane_tb_row;
  logic [7:0] lane_tb_word;
  logic [7:0][31:0] lane_tb_data;
  logic [7:0][31:0] lane_cfg_word;
  logic [7:0][63:0] lane_px_data;
  logic [7:0][63:0] pix_data;

  for (genvar i = 0; i < rfc_pkg::LANES; i++) begin : gen_slice
    rfc_lane_slice u_slice (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .lane_rst_n  (lane_rst_n[i]),
      .issue_valid (issue_valid),
      .issue_row   (issue_row),
      .issue_word  (issue_word),
      .issue_block (issue_block[64*i+63:64*i]),
      .cmp_valid   (lane_cmp_valid[i]),
      .cmp_block   (lane_cmp_block[i]),
      .cmp_row     (lane_cmp_row[i]),
      .cmp_word    (lane_cmp_word[i]),
      .drain_valid (drain_valid),
      .drain_row   (drain_row),
      .stg_rd_valid(lane_stg_rd_valid[i]),
      .stg_rd_row  (lane_stg_rd_row[i]),
      .tile_op     (tile_op),
      .tile_bank   (tile_bank),
      .tile_row    (tile_row),
      .tile_word   (tile_word),
      .fill_word   (fill_data[i]),
      .tb_op       (lane_tb_op[i]),
      .tb_bank     (lane_tb_bank[i]),
      .tb_row      (lane_tb_row[i]),
      .tb_word     (lane_tb_word[i]),
      .tb_data     (lane_tb_data[i]),
      .lane_cfg    (cfg_lane),
      .cfg_word    (lane_cfg_word[i]),
      .pix_load    (pix_load),
      .px_data     (lane_px_data[i]),
      .pix_data    (pix_data[i])
    );
  end

  assign mc_pix_data = pix_data;

  // LANES
  // Lane 2k starts chains 4k to 4k+3 and lane 2k+1 continues them
  logic [3:0] lane_scan_0;

  rfc_lane u_lane_0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (lane_scan_0),
    .cfg_word    (lane_cfg_word[0]),
    .cmp_valid   (lane_cmp_valid[0]),
    .cmp_block   (lane_cmp_block[0]),
    .cmp_row     (lane_cmp_row[0]),
    .cmp_word    (lane_cmp_word[0]),
    .stg_rd_valid(lane_stg_rd_valid[0]),
    .stg_rd_row  (lane_stg_rd_row[0]),
    .stg_data    (lane_stg_data[0]),
    .tb_op       (lane_tb_op[0]),
    .tb_bank     (lane_tb_bank[0]),
    .tb_row      (lane_tb_row[0]),
    .tb_word     (lane_tb_word[0]),
    .tb_data     (lane_tb_data[0]),
    .px_data     (lane_px_data[0])
  );

  rfc_lane u_lane_1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_0),
    .scan_out    (scan_out[3:0]),
    .cfg_word    (lane_cfg_word[1]),
    .cmp_valid   (lane_cmp_valid[1]),
    .cmp_block   (lane_cmp_block[1]),
    .cmp_row     (lane_cmp_row[1]),
    .cmp_word    (lane_cmp_word[1]),
    .stg_rd_valid(lane_stg_rd_valid[1]),
    .stg_rd_row  (lane_stg_rd_row[1]),
    .stg_data    (lane_stg_data[1]),
    .tb_op       (lane_tb_op[1]),
    .tb_bank     (lane_tb_bank[1]),
    .tb_row      (lane_tb_row[1]),
    .tb_word     (lane_tb_word[1]),
    .tb_data     (lane_tb_data[1]),
    .px_data     (lane_px_data[1])
  );

  logic [3:0] lane_scan_2;

  rfc_lane u_lane_2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (lane_scan_2),
    .cfg_word    (lane_cfg_word[2]),
    .cmp_valid   (lane_cmp_valid[2]),
    .cmp_block   (lane_cmp_block[2]),
    .cmp_row     (lane_cmp_row[2]),
    .cmp_word    (lane_cmp_word[2]),
    .stg_rd_valid(lane_stg_rd_valid[2]),
    .stg_rd_row  (lane_stg_rd_row[2]),
    .stg_data    (lane_stg_data[2]),
    .tb_op       (lane_tb_op[2]),
    .tb_bank     (lane_tb_bank[2]),
    .tb_row      (lane_tb_row[2]),
    .tb_word     (lane_tb_word[2]),
    .tb_data     (lane_tb_data[2]),
    .px_data     (lane_px_data[2])
  );

  rfc_lane u_lane_3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_2),
    .scan_out    (scan_out[7:4]),
    .cfg_word    (lane_cfg_word[3]),
    .cmp_valid   (lane_cmp_valid[3]),
    .cmp_block   (lane_cmp_block[3]),
    .cmp_row     (lane_cmp_row[3]),
    .cmp_word    (lane_cmp_word[3]),
    .stg_rd_valid(lane_stg_rd_valid[3]),
    .stg_rd_row  (lane_stg_rd_row[3]),
    .stg_data    (lane_stg_data[3]),
    .tb_op       (lane_tb_op[3]),
    .tb_bank     (lane_tb_bank[3]),
    .tb_row      (lane_tb_row[3]),
    .tb_word     (lane_tb_word[3]),
    .tb_data     (lane_tb_data[3]),
    .px_data     (lane_px_data[3])
  );

  logic [3:0] lane_scan_4;

  rfc_lane u_lane_4 (
    .clk         (clk),
    .rst_n       (lane_rst_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (lane_scan_4),
    .cfg_word    (lane_cfg_word[4]),
    .cmp_valid   (lane_cmp_valid[4]),
    .cmp_block   (lane_cmp_block[4]),
    .cmp_row     (lane_cmp_row[4]),
    .cmp_word    (lane_cmp_word[4]),
    .stg_rd_valid(lane_stg_rd_valid[4]),
    .stg_rd_row  (lane_stg_rd_row[4]),
    .stg_data    (lane_stg_data[4]),
    .tb_op       (lane_tb_op[4]),
    .tb_bank     (lane_tb_bank[4]),
    .tb_row      (lane_tb_row[4]),
    .tb_word     (lane_tb_word[4]),
    .tb_data     (lane_tb_data[4]),
    .px_data     (lane_px_data[4])
  );

  rfc_lane u_lane_5 (
    .clk         (clk),
    .rst_n       (lane_rst_n[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_4),
    .scan_out    (scan_out[11:8]),
    .cfg_word    (lane_cfg_word[5]),
    .cmp_valid   (lane_cmp_valid[5]),
    .cmp_block   (lane_cmp_block[5]),
    .cmp_row     (lane_cmp_row[5]),
    .cmp_word    (lane_cmp_word[5]),
    .stg_rd_valid(lane_stg_rd_valid[5]),
    .stg_rd_row  (lane_stg_rd_row[5]),
    .stg_data    (lane_stg_data[5]),
    .tb_op       (lane_tb_op[5]),
    .tb_bank     (lane_tb_bank[5]),
    .tb_row      (lane_tb_row[5]),
    .tb_word     (lane_tb_word[5]),
    .tb_data     (lane_tb_data[5]),
    .px_data     (lane_px_data[5])
  );

  logic [3:0] lane_scan_6;

  rfc_lane u_lane_6 (
    .clk         (clk),
    .rst_n       (lane_rst_n[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (lane_scan_6),
    .cfg_word    (lane_cfg_word[6]),
    .cmp_valid   (lane_cmp_valid[6]),
    .cmp_block   (lane_cmp_block[6]),
    .cmp_row     (lane_cmp_row[6]),
    .cmp_word    (lane_cmp_word[6]),
    .stg_rd_valid(lane_stg_rd_valid[6]),
    .stg_rd_row  (lane_stg_rd_row[6]),
    .stg_data    (lane_stg_data[6]),
    .tb_op       (lane_tb_op[6]),
    .tb_bank     (lane_tb_bank[6]),
    .tb_row      (lane_tb_row[6]),
    .tb_word     (lane_tb_word[6]),
    .tb_data     (lane_tb_data[6]),
    .px_data     (lane_px_data[6])
  );

  rfc_lane u_lane_7 (
    .clk         (clk),
    .rst_n       (lane_rst_n[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_6),
    .scan_out    (scan_out[15:12]),
    .cfg_word    (lane_cfg_word[7]),
    .cmp_valid   (lane_cmp_valid[7]),
    .cmp_block   (lane_cmp_block[7]),
    .cmp_row     (lane_cmp_row[7]),
    .cmp_word    (lane_cmp_word[7]),
    .stg_rd_valid(lane_stg_rd_valid[7]),
    .stg_rd_row  (lane_stg_rd_row[7]),
    .stg_data    (lane_stg_data[7]),
    .tb_op       (lane_tb_op[7]),
    .tb_bank     (lane_tb_bank[7]),
    .tb_row      (lane_tb_row[7]),
    .tb_word     (lane_tb_word[7]),
    .tb_data     (lane_tb_data[7]),
    .px_data     (lane_px_data[7])
  );

  // Band flops join the chains in the flow
  assign scan_out[16] = 1'b0;

endmodule
