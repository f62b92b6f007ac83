// Self-checking top-level testbench of the Trimline-RFC engine.
`timescale 1ns/1ps

module rfc_tb;
  import rfc_model_pkg::*;

`ifdef RFC_CANDIDATES
  localparam int CANDIDATES = `RFC_CANDIDATES;
`else
  localparam int CANDIDATES = 8;
`endif

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] LANE_CFG = 8'h04;
  localparam logic [7:0] BASE_LO = 8'h08;
  localparam logic [7:0] BASE_HI = 8'h0C;
  localparam logic [7:0] ROW_PITCH = 8'h10;
  localparam logic [7:0] STATUS = 8'h14;
  localparam logic [7:0] ROWS_DONE = 8'h18;
  localparam logic [7:0] ERRORS = 8'h1C;

  localparam int unsigned CORE_RESET_CYCLES = 16;
  localparam int unsigned FABRIC_RESET_CYCLES = 4;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HOLD_NS = 0.1;
  localparam real COPY_BOUND_HCLK = 13.0;      // measured 11.0 on the RTL

  // CLOCKS AND RESETS
  real         period_ns;
  real         hclk_phase_ns;
  int unsigned seed;
  string       test;
  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic [63:0] cycle;
  logic        reset_check_armed;

  // DUT PORTS
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         dbk_valid;
  logic         dbk_ready;
  logic [511:0] dbk_data;
  logic         dbk_row_end;
  logic         dbk_frame_end;
  logic         mc_req_valid;
  logic         mc_req_ready;
  logic [34:0]  mc_req_addr;
  logic         mc_pix_valid;
  logic [511:0] mc_pix_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // SHADOW REGISTERS
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_lane_cfg;
  logic [31:0] shadow_base_low;
  logic [31:0] shadow_base_high;
  logic [31:0] shadow_row_pitch;

  int ahb_errors;
  int axi_errors;
  int write_errors;
  int mc_errors;
  int activity_errors;
  int bench_errors;

  // THROUGHPUT WINDOWS
  logic        measuring;
  int unsigned measured_beats;
  logic [63:0] measure_first;
  logic [63:0] measure_last;
  logic        pad_checking;
  int unsigned pad_stalls;
  int unsigned odd_rows;
  logic        ready_last_edge;
  int unsigned row_beats;
  int unsigned sweep_misses;

  // TRAFFIC AFTER A RESET
  logic [63:0]  hclk_cycle;
  logic [39:0]  aw_addresses [$];
  logic [255:0] w_words [$];
  logic [39:0]  ar_addresses [$];
  logic [511:0] dbk_beats [$];
  real          first_beat_time;
  real          copy_time_maximum;
  int unsigned  copy_trials;

  rfc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dbk_valid     (dbk_valid),
    .dbk_ready     (dbk_ready),
    .dbk_data      (dbk_data),
    .dbk_row_end   (dbk_row_end),
    .dbk_frame_end (dbk_frame_end),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_addr   (mc_req_addr),
    .mc_pix_valid  (mc_pix_valid),
    .mc_pix_data   (mc_pix_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  rfc_ahb_master u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .shadow_ctrl      (shadow_ctrl),
    .shadow_lane_cfg  (shadow_lane_cfg),
    .shadow_base_low  (shadow_base_low),
    .shadow_base_high (shadow_base_high),
    .shadow_row_pitch (shadow_row_pitch),
    .error_count      (ahb_errors)
  );

  rfc_axi_memory u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .error_count (axi_errors)
  );

  rfc_dbk_source u_dbk (
    .clk           (clk),
    .rst_n         (rst_n),
    .dbk_valid     (dbk_valid),
    .dbk_ready     (dbk_ready),
    .dbk_data      (dbk_data),
    .dbk_row_end   (dbk_row_end),
    .dbk_frame_end (dbk_frame_end)
  );

  rfc_mc_checker u_mc (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .mc_pix_valid (mc_pix_valid),
    .mc_pix_data  (mc_pix_data),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .error_count  (mc_errors)
  );

  rfc_write_checker u_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .period_ns        (period_ns),
    .dbk_valid        (dbk_valid),
    .dbk_ready        (dbk_ready),
    .dbk_data         (dbk_data),
    .dbk_row_end      (dbk_row_end),
    .dbk_frame_end    (dbk_frame_end),
    .mc_req_valid     (mc_req_valid),
    .mc_req_ready     (mc_req_ready),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .shadow_ctrl      (shadow_ctrl),
    .shadow_lane_cfg  (shadow_lane_cfg),
    .shadow_base_low  (shadow_base_low),
    .shadow_base_high (shadow_base_high),
    .shadow_row_pitch (shadow_row_pitch),
    .error_count      (write_errors)
  );

  // SRAM enables and gated clocks are seen only through monitors bound inside the design, which the
  // sign-off bench must not do, so the check is built only with RFC_ACTIVITY
`ifdef RFC_ACTIVITY
  rfc_activity_checker #(.CANDIDATES(CANDIDATES)) u_activity (
    .clk          (clk),
    .rst_n        (rst_n),
    .dbk_valid    (dbk_valid),
    .dbk_ready    (dbk_ready),
    .dbk_row_end  (dbk_row_end),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .error_count  (activity_errors)
  );
`else
  assign activity_errors = 0;
`endif

  // CLOCK GENERATION
  initial begin
    seed = 1;
    test = "workload";
    period_ns = 1.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    hclk_phase_ns = 0.173 + 0.0617 * real'(seed % 23);
    clk = 1'b0;
    hclk = 1'b0;
  end

  initial begin
    #(0.5 * period_ns);
    forever begin
      clk = ~clk;
      #(0.5 * period_ns);
    end
  end

  initial begin
    #(hclk_phase_ns);
    forever begin
      hclk = ~hclk;
      #(0.5 * HCLK_PERIOD_NS);
    end
  end

  initial begin
    cycle = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bench_errors = 0;
    reset_check_armed = 1'b0;
    measuring = 1'b0;
    measured_beats = 0;
    measure_first = '0;
    measure_last = '0;
    pad_checking = 1'b0;
    pad_stalls = 0;
    odd_rows = 0;
    ready_last_edge = 1'b0;
    row_beats = 0;
    sweep_misses = 0;
    hclk_cycle = '0;
    first_beat_time = -1.0;
    copy_time_maximum = 0.0;
    copy_trials = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // ERROR COUNT
  function automatic int total_errors();
    return bench_errors + ahb_errors + axi_errors + write_errors + mc_errors + activity_errors;
  endfunction

  task automatic fail(string message);
    $display("ERROR %0t bench: %s", $realtime, message);
    bench_errors++;
  endtask

  always @(posedge clk) begin
    if (total_errors() > 40) begin
      $display("BENCH FAIL after %0d errors", total_errors());
      $finish;
    end
  end

  // RESET RULES
  task automatic check_reset_outputs();
    if (dbk_ready !== 1'b0 || mc_req_ready !== 1'b0 || mc_pix_valid !== 1'b0 || axi_awvalid !== 1'b0
        || axi_wvalid !== 1'b0 || axi_bready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
      fail($sformatf("ready or valid high in core reset: dbk_ready %b mc_req_ready %b mc_pix_valid %b aw %b w %b b %b ar %b r %b",
                     dbk_ready, mc_req_ready, mc_pix_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready));
    end
  endtask

  always @(negedge rst_n) begin
    #0.001;
    if (reset_check_armed && !rst_n) begin
      check_reset_outputs();
    end
  end

  always @(posedge clk) begin
    if (reset_check_armed && !rst_n) begin
      check_reset_outputs();
    end
  end

  // PORT TRAFFIC SEEN
  always @(posedge clk) begin
    if (rst_n && axi_awvalid && axi_awready) begin
      aw_addresses.push_back(axi_awaddr);
    end
    if (rst_n && axi_wvalid && axi_wready) begin
      w_words.push_back(axi_wdata);
    end
    if (rst_n && axi_arvalid && axi_arready) begin
      ar_addresses.push_back(axi_araddr);
    end
    if (rst_n && dbk_valid && dbk_ready) begin
      dbk_beats.push_back(dbk_data);
    end
    if (rst_n && dbk_valid && dbk_ready && first_beat_time < 0.0) begin
      first_beat_time = $realtime;
    end
  end

  // ACCEPTED RATE AND PAD SLOTS
  always @(posedge clk) begin
    if (rst_n && dbk_valid && dbk_ready && measuring) begin
      if (measured_beats == 0) begin
        measure_first <= cycle;
      end
      measure_last <= cycle;
      measured_beats <= measured_beats + 1;
    end
    if (rst_n && pad_checking && dbk_valid) begin
      if (!dbk_ready) begin
        pad_stalls <= pad_stalls + 1;
      end else if (dbk_row_end && row_beats % 2 == 0) begin
        odd_rows <= odd_rows + 1;
      end
    end
    if (!rst_n) begin
      row_beats <= 0;
    end else if (dbk_valid && dbk_ready) begin
      row_beats <= dbk_row_end ? 0 : row_beats + 1;
    end
    if (CANDIDATES == 4 && rst_n && dbk_ready && ready_last_edge) begin
      fail("dbk_ready high in two cycles running with CANDIDATES 4");
    end
    ready_last_edge <= rst_n && dbk_ready;
  end

  function automatic real measured_rate();
    if (measured_beats == 0) begin
      return 0.0;
    end
    return 8.0 * real'(measured_beats) / real'(measure_last - measure_first + 1);
  endfunction

  // REGISTER ACCESS
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] lane_cfg,
                           input logic [39:0] base, input logic [15:0] pitch);
    u_ahb.write_set(ctrl, lane_cfg, base, pitch);
  endtask

  // Wait for a status field, reads lag the core by a status transfer
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(STATUS, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
      repeat (8) @(posedge hclk);
    end
    fail($sformatf("STATUS %08h never showed %s (%08h under mask %08h)", data, what, value, mask));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(address, data);
      if (data == value) begin
        return;
      end
      repeat (8) @(posedge hclk);
    end
    fail($sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  // WAITS
  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_written(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (!(u_dbk.idle() && u_write.idle() && u_axi.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("write path not drained after %0d cycles (source idle %b, checker idle %b, fabric idle %b)",
                       limit, u_dbk.idle(), u_write.idle(), u_axi.idle()));
        return;
      end
    end
  endtask

  task automatic wait_requests(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (!(u_mc.idle() && u_axi.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not served after %0d cycles (%0d planned, %0d outstanding)",
                       limit, u_mc.planned.size(), u_mc.accepted.size()));
        return;
      end
    end
  endtask

  // ROWS_DONE and ERRORS against the fabric's responses
  task automatic check_counters();
    expect_register(ROWS_DONE, u_write.rows_completed, "ROWS_DONE");
    expect_register(ERRORS, {16'(u_mc.read_errors), 16'(u_write.write_errors)}, "ERRORS");
  endtask

  task automatic wait_ready(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (dbk_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("dbk_ready not high after %0d cycles", limit));
        return;
      end
    end
  endtask

  // RESETS
  task automatic core_reset();
    rst_n = 1'b0;
    #(real'(CORE_RESET_CYCLES) * period_ns);
    rst_n = 1'b1;
  endtask

  // Released just after the last of exactly the minimum of hclk edges
  task automatic fabric_reset();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(HOLD_NS);
    hresetn = 1'b1;
  endtask

  task automatic initial_reset();
    repeat (4) @(posedge clk);
    reset_check_armed = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    #(HOLD_NS);
    hresetn = 1'b1;
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // FRAME AND TILE HELPERS
  task automatic queue_random_frame(input int unsigned rows, input int unsigned max_beats);
    for (int row = 0; row < rows; row++) begin
      u_dbk.queue_row($urandom_range(max_beats, 1), row == rows - 1);
    end
  endtask

  // A random group of a row-major frame of rows with pitch
  function automatic logic [39:0] frame_group(logic [39:0] base, logic [15:0] pitch, int unsigned rows, int unsigned beats);
    return row_start(base, pitch, $urandom_range(rows - 1)) + 40'(32 * $urandom_range(beats - 1));
  endfunction

  // Unwritten memory with the same directory index and another tag
  function automatic logic [39:0] alias_group(logic [39:0] address);
    return {address[39:14] ^ 26'h2A5_5A5, address[13:5], 5'd0};
  endfunction

  // A block whose pattern plane for start plane p is the given vector, won by plane p where the model finds one.
  // The loops depend on data so that Verilator does not unroll the model calls.
  function automatic logic [63:0] sweep_block(int unsigned plane, logic [7:0] pattern_plane, logic [7:0] enable);
    logic [63:0] block;
    logic won;
    int unsigned attempt;
    attempt = 0;
    do begin
      logic [7:0] top_plane;
      top_plane = 8'($urandom());
      for (int sample = 0; sample < 8; sample++) begin
        block[8*sample +: 8] = 8'((int'(top_plane[sample]) << plane) | (int'(pattern_plane[sample]) << (plane - 1))
                                  | ($urandom() & ((1 << (plane - 1)) - 1)));
      end
      won = encode_block(block, enable)[31:29] == 3'(plane);
      attempt++;
    end while (!won && attempt < 32);
    if (!won) begin
      sweep_misses++;
    end
    return block;
  endfunction

  // Every pattern plane on every lane, four rows of 64 beats
  task automatic queue_pattern_sweep(input int unsigned plane, input logic [7:0] enable);
    logic [511:0] beat;
    for (int item = 0; item < 256 * 8; item++) begin
      int unsigned lane;
      lane = item % 8;
      beat[64*lane +: 64] = sweep_block(plane, 8'(item / 8 + 32 * lane), enable);
      if (lane == 7) begin
        u_dbk.queue_beat(beat);
      end
    end
    u_dbk.queue_frame(4, 64);
  endtask

  // FINISH
  task automatic finish_test();
    wait_written(20000);
    wait_requests(20000);
    if (rst_n) begin
      check_counters();
    end
`ifdef RFC_ACTIVITY
    u_activity.check();
`endif
    $display("FIGURE cycles %0d", cycle);
    $display("RESULT test %s seed %0d: %0d beats written, %0d hits, %0d misses, %0d errors",
             test, seed, u_write.beats_written, u_mc.hits, u_mc.misses, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(80000.0 * period_ns);
    $display("ERROR %0t bench: watchdog", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // TESTS
  initial begin
    int unsigned failures;
    #0.001;
    failures = self_test();
    if (failures != 0) begin
      fail($sformatf("model self test: %0d failures", failures));
    end else begin
      $display("MODEL SELF TEST PASS: 200 -> FFE15555 -> 208, zero -> 00000000");
    end
    $display("TEST %s seed %0d hclk phase %0.3f ns CANDIDATES %0d", test, seed, hclk_phase_ns, CANDIDATES);
    initial_reset();
    case (test)
      "workload": test_workload();
      "gaps": test_gaps();
      "rows": test_rows();
      "tiles": test_tiles();
      "hazard": test_hazard();
      "errors": test_errors();
      "config": test_config();
      // The sign-off bench takes twelve runs, so each reset run also takes the tests of
      // writes during that reset and of what the first transfers after it carry
      "rst_core": begin
        test_rst_core();
        test_rst_core_write();
        test_rst_core_copy();
      end
      "rst_fabric": begin
        test_rst_fabric();
        test_rst_fabric_status();
        test_inv_fabric();
        test_rst_fabric_cut();
      end
      "rst_both": test_rst_both();
      "xfer_sweep": test_xfer_sweep();
      "rst_core_write": test_rst_core_write();
      "rst_core_copy": test_rst_core_copy();
      "rst_fabric_status": test_rst_fabric_status();
      "inv_fabric": test_inv_fabric();
      "rst_fabric_cut": test_rst_fabric_cut();
      "c4": test_c4();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

  // WORKLOAD
  // One frame written and fetched, then a second frame at full rate while every cycle requests a hit
  task automatic test_workload();
    logic [39:0] first_base;
    logic [39:0] second_base;
    real compress_rate;
    real decompress_rate;
    first_base = 40'h01_2340_0000;
    second_base = 40'h02_0000_0000;
    configure(32'h1, 32'h0000_00FF, first_base, 16'd4);
    wait_ready(2000);

    u_dbk.queue_frame(8, 64);
    wait_written(20000);
    check_counters();

    for (int tile = 0; tile < 64; tile++) begin
      u_mc.queue_tile(first_base + 40'(256 * tile));
    end
    wait_requests(40000);

    u_ahb.write(BASE_LO, second_base[31:0]);
    u_ahb.write(BASE_HI, {24'h0, second_base[39:32]});
    u_ahb.write(ROW_PITCH, 32'd8);
    wait_cycles(400);

    for (int request = 0; request < 2048; request++) begin
      u_mc.queue_request(frame_group(first_base, 16'd4, 8, 64));
    end
    u_mc.start_measure();
    measured_beats = 0;
    measuring = 1'b1;
    u_dbk.queue_frame(16, 128);
    wait_written(40000);
    wait_requests(40000);
    measuring = 1'b0;
    u_mc.stop_measure();

    compress_rate = measured_rate();
    decompress_rate = 8.0 * real'(u_mc.measured_beats) / real'(u_mc.measure_last - u_mc.measure_first + 1);
    $display("FIGURE compress_blocks_per_cycle %0.3f", compress_rate);
    $display("FIGURE decompress_blocks_per_cycle %0.3f", decompress_rate);
    $display("FIGURE hit_latency_cycles %0d", u_mc.latency_maximum);
    if (compress_rate < 7.9 || decompress_rate < 7.9) begin
      fail($sformatf("throughput %0.3f and %0.3f blocks a cycle, below 7.9", compress_rate, decompress_rate));
    end
    if (u_mc.latency_minimum != u_mc.latency_maximum) begin
      fail($sformatf("hit latency from %0d to %0d cycles", u_mc.latency_minimum, u_mc.latency_maximum));
    end
  endtask

  // GAPS
  // Random valid gaps and fabric back-pressure, every beat checked against the model
  task automatic test_gaps();
    u_axi.set_behaviour(40, 50, 100, 100, 1, 40, 2, 2, 0, 0);
    u_dbk.gap_percent = 30;
    for (int frame = 0; frame < 5; frame++) begin
      logic [39:0] base;
      base = {8'($urandom()), 23'($urandom()), 9'h000};
      configure(32'h1, $urandom(), base, 16'($urandom_range(300)));
      wait_ready(2000);
      queue_random_frame($urandom_range(8, 3), 70);
      wait_written(40000);
      check_counters();
    end
    u_axi.set_behaviour(100, 20, 100, 100, 20, 60, 2, 2, 0, 0);
    u_dbk.gap_percent = 0;
    queue_random_frame(6, 40);
    wait_written(40000);
    check_counters();
  endtask

  // ROWS
  task automatic test_rows();
    int unsigned lengths [13] = '{1, 2, 3, 5, 15, 16, 17, 31, 32, 33, 47, 48, 49};
    configure(32'h1, 32'h0000_00FF, 40'h00_1000_0000, 16'd1);
    wait_ready(2000);

    // Three-beat rows back to back at full rate: one pad slot for each, and no other stall
    for (int row = 0; row < 40; row++) begin
      u_dbk.queue_row(3, 1'b0);
    end
    u_dbk.queue_row(4, 1'b1);
    pad_stalls = 0;
    odd_rows = 0;
    pad_checking = (CANDIDATES == 8);
    while (!u_dbk.idle()) begin
      @(posedge clk);
    end
    if (pad_checking && (odd_rows != 40 || pad_stalls != odd_rows)) begin
      fail($sformatf("%0d stall cycles of dbk_ready over %0d rows of three beats with the fabric ready, expected one pad slot each",
                     pad_stalls, odd_rows));
    end
    pad_checking = 1'b0;
    wait_written(20000);
    check_counters();

    // Lengths around the burst size, frames of several lengths, new BASE and ROW_PITCH each frame
    u_axi.set_behaviour(70, 70, 100, 100, 1, 12, 2, 2, 0, 0);
    for (int frame = 0; frame < 8; frame++) begin
      logic [15:0] pitch;
      int unsigned rows;
      case (frame % 4)
        0: pitch = 16'd0;
        1: pitch = 16'd1;
        2: pitch = 16'd3;
        default: pitch = 16'($urandom_range(16'hFFFF, 16'h8000));
      endcase
      configure(32'h1, 32'h0000_00FF, {8'hFE - 8'(frame), 23'($urandom()), 9'h000}, pitch);
      wait_cycles(300);
      rows = $urandom_range(5, 1);
      for (int row = 0; row < rows; row++) begin
        u_dbk.queue_row(lengths[$urandom_range(12)], row == rows - 1);
      end
      u_dbk.gap_percent = (frame % 2) * 25;
      wait_written(20000);
      check_counters();
    end

    // Odd one-row frames back to back
    u_axi.set_behaviour(100, 100, 100, 100, 1, 1, 2, 2, 0, 0);
    u_dbk.gap_percent = 0;
    for (int row = 0; row < 24; row++) begin
      u_dbk.queue_row(2 * $urandom_range(3) + 1, 1'b1);
    end
    wait_written(20000);
    check_counters();
  endtask

  // TILES
  task automatic test_tiles();
    logic [39:0] base;
    logic [39:0] address;
    logic [39:0] other;
    base = 40'h00_4000_0000;
    configure(32'h1, 32'h0000_00FF, base, 16'd4);
    wait_ready(2000);
    u_dbk.queue_frame(4, 64);
    wait_written(20000);
    check_counters();

    // Random hits and misses under R latency and gaps
    u_axi.set_behaviour(100, 100, 50, 50, 1, 1, 10, 60, 0, 0);
    u_mc.gap_percent = 20;
    for (int request = 0; request < 300; request++) begin
      address = frame_group(base, 16'd4, 4, 64);
      case ($urandom_range(4))
        0: address = alias_group(address);
        1: address = {8'h3C, 27'($urandom()), 5'd0};
        default: ;
      endcase
      u_mc.queue_request(address);
    end
    wait_requests(40000);

    // Two requests to one missing tile, then a request during a miss
    u_mc.gap_percent = 0;
    for (int round = 0; round < 8; round++) begin
      address = alias_group(frame_group(base, 16'd4, 4, 64));
      other = frame_group(base, 16'd4, 4, 64);
      u_mc.queue_request(address);
      u_mc.queue_request(address ^ 40'h60);
      u_mc.queue_request(other);
      u_mc.queue_request(alias_group(other));
      u_mc.queue_request(other);
      u_mc.queue_request(address);
    end
    wait_requests(40000);

    // Tiles of both banks on the same rows: fill one and read the other again.
    // Address bit 13 is index bit 5, which picks the bank, and bits 12:8 with the group pick the row.
    for (int round = 0; round < 8; round++) begin
      logic [39:0] first_tile;
      logic [39:0] second_tile;
      first_tile = tile_address(frame_group(base, 16'd4, 4, 64)) ^ (40'(round % 2) << 13);
      second_tile = first_tile ^ 40'h2000;
      for (int pass = 0; pass < 2; pass++) begin
        u_mc.queue_tile(first_tile);
        u_mc.queue_tile(second_tile);
      end
    end
    wait_requests(40000);

    // FILL_BUSY during a slow fill
    u_axi.set_behaviour(100, 100, 100, 100, 1, 1, 600, 600, 0, 0);
    u_mc.queue_request({8'h3D, 27'($urandom()), 5'd0});
    wait_status(32'h10, 32'h10, "FILL_BUSY set");
    wait_requests(4000);
    wait_status(32'h10, 32'h00, "FILL_BUSY clear");

    // Cache the frame, rewrite it, and invalidate
    u_axi.set_behaviour(100, 100, 80, 80, 1, 4, 4, 12, 0, 0);
    for (int tile = 0; tile < 32; tile++) begin
      u_mc.queue_request(base + 40'(256 * tile));
    end
    wait_requests(20000);
    u_dbk.queue_frame(4, 64);
    wait_written(20000);
    check_counters();
    for (int tile = 0; tile < 32; tile++) begin
      if (!u_mc.tile_cached(base + 40'(256 * tile))) begin
        fail($sformatf("tile %010h not cached before the invalidation", base + 40'(256 * tile)));
      end
    end
    for (int toggle = 1; toggle >= 0; toggle--) begin
      u_ahb.write(CTRL, {23'h0, 1'(toggle), 8'h01});
      wait_status(32'h100, {23'h0, 1'(toggle), 8'h00}, "INV_DONE");
      u_mc.mark_invalidation();
      for (int request = 0; request < 64; request++) begin
        u_mc.queue_request(frame_group(base, 16'd4, 4, 64));
      end
      wait_requests(20000);
      if (toggle == 1) begin
        u_dbk.queue_frame(4, 64);
        wait_written(20000);
        check_counters();
      end
    end
    test_hazard();
  endtask

  // WRITE RESPONSE HAZARD
  // The fabric holds a row's writes while it serves reads. A fetch made before ROWS_DONE shows the row
  // may return the old contents, which the interface allows; one made after it must return the new.
  task automatic test_hazard();
    logic [39:0] base;
    int unsigned beats_before;
    int unsigned rows_before;
    int unsigned old_groups;
    int unsigned new_groups;
    logic [2047:0] early;
    base = 40'h00_7000_0000;
    configure(32'h1 | (shadow_ctrl & 32'h100), 32'h0000_00FF, base, 16'd4);
    wait_ready(2000);
    u_axi.set_behaviour(100, 100, 100, 100, 1, 4, 2, 6, 0, 0);
    u_axi.hold_writes(400);
    beats_before = u_write.beats_written;
    rows_before = u_write.rows_completed;
    u_dbk.queue_frame(1, 64);

    // Tile 0 of the row once its first burst has reached the fabric
    for (int waited = 0; waited < 2000 && u_write.beats_written < beats_before + 16; waited++) begin
      @(posedge clk);
    end
    u_mc.queue_tile(base);
    for (int waited = 0; waited < 4000 && !u_mc.idle(); waited++) begin
      @(posedge clk);
    end
    if (!u_mc.idle()) begin
      fail("tile requested before ROWS_DONE not served while the writes were held");
    end
    early = u_mc.directory_data[tile_index(base)];

    expect_register(ROWS_DONE, rows_before + 1, "ROWS_DONE after the held row");
    old_groups = 0;
    new_groups = 0;
    for (int group = 0; group < 8; group++) begin
      logic [39:0] address;
      address = base + 40'(32 * group);
      if (u_axi.read_beat(address) === unwritten_beat(address)) begin
        fail($sformatf("group %010h was written with its old contents, so the test cannot tell them apart", address));
      end
      old_groups += (early[256*group +: 256] === unwritten_beat(address));
      new_groups += (early[256*group +: 256] === u_axi.read_beat(address));
    end

    // After ROWS_DONE, and an invalidation for the tile fetched early, every tile of the row is new
    u_ahb.write(CTRL, shadow_ctrl ^ 32'h100);
    wait_status(32'h100, shadow_ctrl, "INV_DONE after the row");
    u_mc.mark_invalidation();
    for (int tile = 0; tile < 8; tile++) begin
      u_mc.queue_tile(base + 40'(256 * tile));
    end
    wait_requests(20000);
    for (int tile = 0; tile < 8; tile++) begin
      for (int group = 0; group < 8; group++) begin
        logic [39:0] address;
        address = base + 40'(256 * tile + 32 * group);
        if (u_mc.directory_data[tile_index(address)][256*group +: 256] !== u_axi.read_beat(address)) begin
          fail($sformatf("group %010h fetched after ROWS_DONE returned data other than the row written", address));
        end
      end
    end
    $display("NOTE hazard: the tile fetched before ROWS_DONE returned old contents in %0d and new in %0d of 8 groups",
             old_groups, new_groups);
    u_axi.hold_writes(0);
    check_counters();
  endtask

  // ERRORS
  task automatic test_errors();
    logic [39:0] base;
    base = 40'h00_8000_0000;
    configure(32'h1, 32'h0000_00FF, base, 16'd4);
    wait_ready(2000);
    wait_status(32'h0F, 32'h03, "CONFIGURED and ENABLED without errors");

    u_axi.set_behaviour(70, 70, 70, 70, 1, 20, 5, 30, 30, 0);
    u_dbk.gap_percent = 10;
    u_dbk.queue_frame(6, 64);
    wait_written(40000);
    check_counters();
    wait_status(32'h0C, 32'h04, "WRITE_ERROR alone");

    u_axi.set_behaviour(70, 70, 70, 70, 1, 20, 5, 30, 30, 30);
    for (int request = 0; request < 400; request++) begin
      logic [39:0] address;
      address = frame_group(base, 16'd4, 6, 64);
      if ($urandom_range(3) == 0) begin
        address = alias_group(address);
      end
      u_mc.queue_request(address);
    end
    wait_requests(60000);
    check_counters();
    if (u_write.write_errors == 0 || u_mc.read_errors == 0) begin
      fail("no error response was injected");
    end
    wait_status(32'h0C, 32'h0C, "WRITE_ERROR and READ_ERROR");

    // A core reset clears the counters and sticky bits
    u_axi.set_behaviour(100, 100, 100, 100, 1, 1, 2, 2, 0, 0);
    #(0.31 * period_ns);
    core_reset();
    wait_ready(4000);
    wait_status(32'h0F, 32'h03, "sticky errors cleared");
    expect_register(ERRORS, 32'h0, "ERRORS after core reset");
    expect_register(ROWS_DONE, 32'h0, "ROWS_DONE after core reset");
    u_dbk.queue_frame(2, 20);
    for (int request = 0; request < 40; request++) begin
      u_mc.queue_request(frame_group(base, 16'd4, 6, 64));
    end
    wait_written(20000);
    wait_requests(20000);
    check_counters();
  endtask

  // CONFIG
  task automatic test_config();
    logic [31:0] data;
    logic [31:0] rows_before;
    logic [7:0] planes [8] = '{8'h00, 8'h01, 8'h80, 8'h55, 8'hAA, 8'h0F, 8'hF0, 8'h00};

    // Reset values, and a core that holds the reset contents
    for (int offset = 0; offset < 5; offset++) begin
      read_register(8'(4 * offset), data);
    end
    expect_register(ROWS_DONE, 32'h0, "ROWS_DONE at reset");
    expect_register(ERRORS, 32'h0, "ERRORS at reset");
    wait_status(32'h1FF, 32'h001, "CONFIGURED with ENABLE 0");

    // Nothing is taken while ENABLE is 0
    u_dbk.queue_row(4, 1'b1);
    u_mc.queue_request(40'h00_0000_0100);
    wait_cycles(400);
    if (u_dbk.accepted_beats != 0 || u_mc.requests_accepted != 0) begin
      fail("a transfer was taken before ENABLE");
    end

    // Stored fields, masks, and the ignored low address bits
    for (int round = 0; round < 4; round++) begin
      u_ahb.write(LANE_CFG, $urandom());
      u_ahb.write(BASE_LO, $urandom());
      u_ahb.write(BASE_HI, $urandom());
      u_ahb.write(ROW_PITCH, $urandom());
      u_ahb.write(CTRL, $urandom() & 32'hFFFF_FEFE);
      for (int offset = 0; offset < 5; offset++) begin
        read_register(8'(4 * offset + $urandom_range(3)), data);
      end
    end
    u_ahb.write(8'h07, 32'hC0DE_0055);
    read_register(LANE_CFG, data);

    // Errors for unmapped offsets and read-only registers, and nothing changes
    read_register(ROWS_DONE, rows_before);
    u_ahb.write(8'h20, $urandom());
    u_ahb.write(8'h44, $urandom());
    u_ahb.write(8'hFC, $urandom());
    read_register(8'h24, data);
    read_register(8'h80, data);
    u_ahb.write(STATUS, 32'hFFFF_FFFF);
    u_ahb.write(ROWS_DONE, 32'h1234_5678);
    u_ahb.write(ERRORS, 32'hFFFF_FFFF);
    for (int offset = 0; offset < 5; offset++) begin
      read_register(8'(4 * offset), data);
    end
    expect_register(ROWS_DONE, rows_before, "ROWS_DONE after a write to it");
    expect_register(ERRORS, 32'h0, "ERRORS after a write to it");

    // Transfers the slave must ignore
    u_ahb.write_ignored(LANE_CFG, 32'h1111_1111, 1'b0, 2'b10);
    u_ahb.write_ignored(LANE_CFG, 32'h2222_2222, 1'b1, 2'b00);
    u_ahb.write_ignored(LANE_CFG, 32'h3333_3333, 1'b1, 2'b01);
    read_register(LANE_CFG, data);

    // Back-to-back mix of writes, reads and errors
    u_ahb.sequence_write[0] = 1'b1;
    u_ahb.sequence_address[0] = LANE_CFG;
    u_ahb.sequence_data[0] = 32'h0000_003C;
    u_ahb.sequence_write[1] = 1'b0;
    u_ahb.sequence_address[1] = LANE_CFG;
    u_ahb.sequence_write[2] = 1'b1;
    u_ahb.sequence_address[2] = 8'h30;
    u_ahb.sequence_data[2] = 32'hDEAD_BEEF;
    u_ahb.sequence_write[3] = 1'b0;
    u_ahb.sequence_address[3] = BASE_LO;
    u_ahb.sequence_write[4] = 1'b1;
    u_ahb.sequence_address[4] = STATUS;
    u_ahb.sequence_data[4] = 32'h0;
    u_ahb.sequence_write[5] = 1'b1;
    u_ahb.sequence_address[5] = ROW_PITCH;
    u_ahb.sequence_data[5] = 32'h0000_0002;
    u_ahb.sequence_write[6] = 1'b0;
    u_ahb.sequence_address[6] = ROW_PITCH;
    u_ahb.run_checked(7);

    // PLANE_ENABLE limits the planes searched
    planes[7] = 8'($urandom());
    for (int setting = 0; setting < 8; setting++) begin
      configure(32'h1, {$urandom(), planes[setting]}, {8'h05, 23'($urandom()), 9'h000}, 16'(setting + 1));
      wait_cycles(300);
      queue_random_frame(2, 24);
      wait_written(20000);
      check_counters();
    end

    // Each start plane alone against plane 7, so its pattern index is in nearly every word
    for (int plane = 1; plane < 8; plane++) begin
      logic [7:0] enable;
      enable = (plane == 7) ? 8'h00 : 8'(1 << plane);
      configure(32'h1, {24'($urandom()), enable}, {8'h06, 23'($urandom()), 9'h000}, 16'd4);
      wait_cycles(300);
      queue_pattern_sweep(plane, enable);
      wait_written(20000);
      check_counters();
    end
    $display("NOTE pattern sweep: %0d of %0d blocks not won by their start plane", sweep_misses, 7 * 256 * 8);

    // Writes during traffic: either copy for blocks in flight, BASE from the next row
    u_dbk.gap_percent = 5;
    u_axi.set_behaviour(90, 90, 100, 100, 1, 6, 2, 2, 0, 0);
    queue_random_frame(24, 40);
    for (int change = 0; change < 12; change++) begin
      wait_cycles($urandom_range(200, 20));
      case (change % 4)
        0: u_ahb.write(LANE_CFG, $urandom());
        1: u_ahb.write(BASE_LO, $urandom());
        2: u_ahb.write(ROW_PITCH, $urandom_range(64));
        default: begin
          u_ahb.write(CTRL, 32'h0);
          wait_cycles($urandom_range(100, 10));
          u_ahb.write(CTRL, 32'h1);
        end
      endcase
    end
    wait_written(40000);
    check_counters();
    wait_status(32'h1FF, 32'h003, "CONFIGURED and ENABLED");
  endtask

  // RESETS
  // Work for both directions from a frame already in memory
  task automatic queue_traffic(input logic [39:0] base, input int unsigned rows, input int unsigned requests);
    queue_random_frame(rows, 48);
    for (int request = 0; request < requests; request++) begin
      logic [39:0] address;
      address = frame_group(base, 16'd4, 4, 64);
      if ($urandom_range(2) == 0) begin
        address = alias_group(address);
      end
      u_mc.queue_request(address);
    end
  endtask

  task automatic written_frame(input logic [39:0] base);
    configure(32'h1, 32'h0000_00FF, base, 16'd4);
    wait_ready(2000);
    u_dbk.queue_frame(4, 64);
    wait_written(20000);
    check_counters();
    configure(32'h1, 32'h0000_00F7, base + 40'h10_0000, 16'd4);
    wait_cycles(300);
  endtask

  task automatic test_rst_core();
    logic [39:0] base;
    base = 40'h00_C000_0000;
    written_frame(base);
    u_axi.set_behaviour(80, 80, 80, 80, 1, 10, 3, 20, 0, 0);
    u_dbk.gap_percent = 10;
    u_mc.gap_percent = 10;

    for (int round = 0; round < 4; round++) begin
      queue_traffic(base, 12, 200);
      wait_cycles($urandom_range(500, 60));
      if (round == 3) begin
        // Asserted just after an edge that took a beat, with a request offered
        queue_traffic(base, 4, 40);
        for (int waited = 0; waited < 4000 && !(dbk_valid && dbk_ready && mc_req_valid); waited++) begin
          @(posedge clk);
        end
        if (!(dbk_valid && dbk_ready && mc_req_valid)) begin
          fail("no cycle with a beat taken and a request offered before the core reset");
        end
        @(posedge clk);
        #0.4;
      end else begin
        #(real'($urandom_range(999)) * 0.001 * period_ns);
      end
      rst_n = 1'b0;
      #0.01;
      queue_traffic(base, 3, 30);
      #(real'(CORE_RESET_CYCLES) * period_ns - 0.01);
      rst_n = 1'b1;
      // The ports open by themselves from the configuration the fabric side still holds
      wait_ready(4000);
      wait_written(40000);
      wait_requests(40000);
      check_counters();
    end
  endtask

  task automatic check_reset_registers();
    logic [31:0] data;
    for (int offset = 0; offset < 5; offset++) begin
      read_register(8'(4 * offset), data);
    end
  endtask

  // After hresetn the core gets the reset contents, so the ports close
  task automatic check_disabled();
    int unsigned beats;
    int unsigned requests;
    wait_status(32'h03, 32'h01, "CONFIGURED with ENABLE 0 after hresetn");
    wait_cycles(50);
    beats = u_dbk.accepted_beats;
    requests = u_mc.requests_accepted;
    wait_cycles(300);
    if (u_dbk.accepted_beats != beats || u_mc.requests_accepted != requests) begin
      fail("transfers taken after the reset contents arrived");
    end
  endtask

  task automatic test_rst_fabric();
    logic [39:0] base;
    logic [31:0] data;
    int unsigned rows_before;
    base = 40'h01_0000_0000;
    written_frame(base);
    u_axi.set_behaviour(80, 80, 80, 80, 1, 10, 3, 20, 0, 0);
    u_dbk.gap_percent = 10;
    queue_traffic(base, 30, 300);

    // Mid-traffic, then a write and read back in the first cycle after release
    wait_cycles($urandom_range(300, 100));
    #(real'($urandom_range(999)) * 0.001 * HCLK_PERIOD_NS);
    rows_before = u_write.rows_completed;
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(HOLD_NS);
    hresetn = 1'b1;
    u_ahb.write_read_at_edge(LANE_CFG, 32'h0000_00A5);
    check_reset_registers();

    // The first status transfer lands within 32 hclk cycles, and hresetn leaves the core counters
    repeat (32) @(posedge hclk);
    read_register(ROWS_DONE, data);
    if (data < rows_before || data > u_write.rows_completed) begin
      fail($sformatf("ROWS_DONE reads %0d 32 hclk cycles after hresetn, %0d rows were done before it", data, rows_before));
    end
    check_disabled();
    wait_cycles(400);
    check_counters();

    // Mid-transfer of a new configuration
    for (int round = 0; round < 3; round++) begin
      configure(32'h1, {24'h0, 8'($urandom())}, base + 40'h20_0000 + 40'(round * 32'h10_0000), 16'd4);
      wait_cycles($urandom_range(120, 20));
      configure(32'h1, {24'h0, 8'($urandom())}, base + 40'h80_0000 + 40'(round * 32'h10_0000), 16'd4);
      #(real'($urandom_range(12000)) * 0.001);
      fabric_reset();
      @(posedge hclk);
      check_reset_registers();
      check_disabled();
    end

    configure(32'h1, 32'h0000_007F, base + 40'h100_0000, 16'd4);
    wait_written(60000);
    wait_requests(60000);
    check_counters();
  endtask

  task automatic test_rst_both();
    logic [39:0] base;
    base = 40'h01_4000_0000;
    for (int round = 0; round < 2; round++) begin
      written_frame(base);
      u_axi.set_behaviour($urandom_range(100, 50), $urandom_range(100, 50), $urandom_range(100, 50),
                          $urandom_range(100, 50), 1, 20, 2, 30, 0, 0);
      u_dbk.gap_percent = $urandom_range(30);
      u_mc.gap_percent = $urandom_range(30);
      queue_traffic(base, 20, 200);
      wait_cycles($urandom_range(900, 100));
      #(real'($urandom_range(999)) * 0.001 * period_ns);
      fork
        core_reset();
        begin
          #(real'($urandom_range(3000)) * 0.001);
          fabric_reset();
        end
      join
      @(posedge hclk);
      check_reset_registers();
      wait_status(32'h1FF, 32'h001, "reset contents after both resets");
      expect_register(ROWS_DONE, 32'h0, "ROWS_DONE after both resets");
      expect_register(ERRORS, 32'h0, "ERRORS after both resets");
      begin
        int unsigned beats;
        beats = u_dbk.accepted_beats;
        queue_traffic(base, 4, 0);
        wait_cycles(300);
        if (u_dbk.accepted_beats != beats) begin
          fail("beats taken after both resets without ENABLE");
        end
      end
      written_frame(base);
      queue_traffic(base, 6, 150);
      wait_written(40000);
      wait_requests(40000);
      check_counters();
    end
  endtask

  // CROSSING SWEEP
  // Old and new sets differ in every register, so a torn copy shows in addresses or codes
  task automatic keep_fed();
    if (u_dbk.rows.size() < 4) begin
      for (int frame = 0; frame < 4; frame++) begin
        u_dbk.queue_row(4, 1'b0);
        u_dbk.queue_row(3, 1'b1);
      end
    end
  endtask

  task automatic test_xfer_sweep();
    logic [39:0] base [2] = '{40'h12_3456_7800, 40'h6D_CBA9_8600};
    logic [15:0] pitch [2] = '{16'd3, 16'd28};
    logic [31:0] lane_cfg [2] = '{32'h0000_000F, 32'h8000_00F0};
    int steps;
    steps = 28;
    configure(32'h1, lane_cfg[0], base[0], pitch[0]);
    wait_ready(2000);
    keep_fed();
    wait_cycles(200);

    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < steps; step++) begin
        int next;
        real offset;
        next = (step + kind + 1) % 2;
        offset = 0.013 + 0.79 * real'(step);
        keep_fed();
        if (kind == 0) begin
          fork
            configure(32'h1, lane_cfg[next], base[next], pitch[next]);
            begin
              #(offset);
              rst_n = 1'b0;
              #0.01;
              keep_fed();
              #(real'(CORE_RESET_CYCLES) * period_ns - 0.01);
              rst_n = 1'b1;
            end
          join
          wait_ready(4000);
        end else begin
          configure(32'h1, lane_cfg[next], base[next], pitch[next]);
          #(offset);
          fabric_reset();
          @(posedge hclk);
          wait_status(32'h03, 32'h01, "CONFIGURED with ENABLE 0 after hresetn");
          configure(32'h1, lane_cfg[next], base[next], pitch[next]);
          wait_ready(4000);
        end
        keep_fed();
        wait_cycles(120);
      end
    end
    wait_cycles(400);
  endtask

  // CORE RESET WITH REGISTER WRITES
  // Released just after a clk edge, since rst_n is also the fabric's ARESETn
  task automatic release_core_reset(output real edge_time);
    @(posedge clk);
    edge_time = $realtime;
    #(HOLD_NS);
    aw_addresses.delete();
    w_words.delete();
    dbk_beats.delete();
    first_beat_time = -1.0;
    rst_n = 1'b1;
  endtask

  // Time from the release edge to the clk edge that raises dbk_ready, in hclk cycles
  task automatic wait_copy(input real release_time);
    real rise;
    real cycles;
    rise = -1.0;
    for (int waited = 0; waited < 4000 && rise < 0.0; waited++) begin
      @(posedge clk);
      #0.01;
      if (dbk_ready === 1'b1) begin
        rise = $realtime - 0.01;
      end
    end
    if (rise < 0.0) begin
      fail("dbk_ready not high 4000 cycles after the core reset");
      return;
    end
    cycles = (rise - release_time) / HCLK_PERIOD_NS;
    copy_trials++;
    if (cycles > copy_time_maximum) begin
      copy_time_maximum = cycles;
    end
    if (cycles > COPY_BOUND_HCLK) begin
      fail($sformatf("dbk_ready rose %0.1f hclk cycles after the edge that released rst_n, bound %0.1f",
                     cycles, COPY_BOUND_HCLK));
    end
  endtask

  task automatic expect_closed(input int unsigned cycles, input string what);
    int unsigned beats;
    int unsigned requests;
    beats = u_dbk.accepted_beats;
    requests = u_mc.requests_accepted;
    for (int waited = 0; waited < cycles; waited++) begin
      @(posedge clk);
      if (dbk_ready !== 1'b0 || mc_req_ready !== 1'b0) begin
        fail($sformatf("dbk_ready %b mc_req_ready %b in cycle %0d %s", dbk_ready, mc_req_ready, waited, what));
        break;
      end
    end
    if (u_dbk.accepted_beats != beats || u_mc.requests_accepted != requests) begin
      fail($sformatf("%0d beats and %0d requests taken %s", u_dbk.accepted_beats - beats,
                     u_mc.requests_accepted - requests, what));
    end
  endtask

  // The first row after a core reset starts at a BASE that the registers held at the release or later
  task automatic check_fresh_start(input real release_time);
    int first;
    logic found;
    if (aw_addresses.size() == 0 || first_beat_time < 0.0) begin
      fail("no row written after the core reset");
      return;
    end
    first = u_write.history_time.size() - 1;
    while (first > 0 && u_write.history_time[first] > release_time) begin
      first--;
    end
    found = 1'b0;
    for (int state = first; state < u_write.history_time.size() && u_write.history_time[state] <= first_beat_time; state++) begin
      if (aw_addresses[0] == u_write.history_base[state]) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("first row after the core reset starts at %010h, BASE was %010h when rst_n was released",
                     aw_addresses[0], u_write.history_base[first]));
    end
  endtask

  // One write, or a set with gaps, inside a core reset on an idle crossing
  task automatic test_rst_core_write();
    logic [39:0] old_base;
    old_base = 40'h10_2000_0000;
    for (int round = 0; round < 6; round++) begin
      int unsigned variant;
      int unsigned delay;
      real release_time;
      logic [39:0] base;
      logic [15:0] pitch;
      logic [7:0] planes;
      variant = (round + seed) % 3;
      delay = $urandom_range(40, 2);
      base = 40'h10_3000_0000;
      pitch = 16'd1;
      planes = 8'hFF;
      configure(32'h1, 32'h0000_00FF, old_base, 16'd1);
      wait_ready(2000);
      wait_cycles(100);

      #(real'($urandom_range(999, 1)) * 0.001 * period_ns);
      rst_n = 1'b0;
      wait_cycles(delay);
      case (variant)
        0: u_ahb.write(BASE_LO, 32'h3000_0000);
        1: begin
          base = old_base;
          u_ahb.write(CTRL, 32'h0);
        end
        default: begin
          base = 40'h11_3000_0000;
          pitch = 16'd3;
          planes = 8'h90;
          u_ahb.write(BASE_LO, base[31:0]);
          repeat ($urandom_range(12)) @(posedge hclk);
          u_ahb.write(BASE_HI, {24'h0, base[39:32]});
          repeat ($urandom_range(12)) @(posedge hclk);
          u_ahb.write(ROW_PITCH, {16'h0, pitch});
          repeat ($urandom_range(12)) @(posedge hclk);
          u_ahb.write(LANE_CFG, {24'h0, planes});
          repeat ($urandom_range(12)) @(posedge hclk);
          u_ahb.write(CTRL, 32'h1);
        end
      endcase
      $display("NOTE round %0d variant %0d: writes from %0d clk cycles into the core reset", round, variant, delay);
      wait_cycles(60);

      // Two rows offered from the first cycle after the release
      u_dbk.queue_row(4, 1'b0);
      u_dbk.queue_row(4, 1'b1);
      if (variant == 1) begin
        u_mc.queue_request({8'h3B, 27'($urandom()), 5'd0});
      end
      release_core_reset(release_time);

      if (variant == 1) begin
        expect_closed(400, "after a core reset with CTRL written to 0 during it");
        wait_status(32'h03, 32'h01, "CONFIGURED without ENABLE after the core reset");
        u_ahb.write(CTRL, 32'h1);
      end else begin
        wait_copy(release_time);
      end
      wait_written(4000);
      wait_requests(4000);

      if (aw_addresses.size() != 2 || w_words.size() != 8 || dbk_beats.size() != 8) begin
        fail($sformatf("%0d bursts and %0d of %0d beats written after the core reset, expected 2 and 8 of 8",
                       aw_addresses.size(), w_words.size(), dbk_beats.size()));
      end else begin
        if (aw_addresses[0] != base || aw_addresses[1] != row_start(base, pitch, 1)) begin
          fail($sformatf("rows after the core reset at %010h and %010h, expected %010h and %010h from the registers",
                         aw_addresses[0], aw_addresses[1], base, row_start(base, pitch, 1)));
        end
        // Bounded by a queue size so that Verilator does not unroll the model calls
        for (int beat = 0; beat < w_words.size(); beat++) begin
          logic [255:0] expected;
          expected = encode_beat(dbk_beats[beat], planes);
          if (w_words[beat] != expected) begin
            fail($sformatf("beat %0d after the core reset coded %064h, expected %064h under PLANE_ENABLE %02h",
                           beat, w_words[beat], expected, planes));
          end
        end
      end
      check_counters();
    end
    $display("NOTE copy: dbk_ready at most %0.1f hclk cycles after rst_n, over %0d trials", copy_time_maximum, copy_trials);
  endtask

  // Writes before, across and during each core reset, so transfers are cut at both ends. The assertion
  // misses clk edges by at least 1 ps, because the bench checks the outputs at those edges.
  task automatic test_rst_core_copy();
    logic [7:0] targets [4] = '{BASE_LO, BASE_HI, ROW_PITCH, CTRL};
    for (int trial = 0; trial < 40; trial++) begin
      real release_time;
      real assert_ns;
      real release_ns;
      real write_ns;
      int unsigned length;
      int unsigned writes;
      configure(32'h1, 32'h0000_00FF, {8'h20 + 8'(trial % 16), 23'($urandom()), 9'h000}, 16'd1);
      wait_ready(2000);
      wait_cycles($urandom_range(40));

      // Writes start at random, or end around the assertion or the release
      length = $urandom_range(60, CORE_RESET_CYCLES);
      writes = $urandom_range(5);
      assert_ns = real'($urandom_range(40)) + real'($urandom_range(999, 1)) * 0.001;
      release_ns = assert_ns + real'(length + 1) * period_ns;
      case (trial % 3)
        0: write_ns = real'($urandom_range(30000)) * 0.001;
        1: write_ns = assert_ns - real'($urandom_range(16000)) * 0.001;
        default: write_ns = release_ns - real'($urandom_range(16000)) * 0.001;
      endcase
      if (write_ns < 0.0) begin
        write_ns = 0.0;
      end
      fork
        begin
          #(write_ns);
          for (int write = 0; write < writes; write++) begin
            logic [7:0] address;
            address = targets[$urandom_range(3)];
            u_ahb.write(address, (address == CTRL) ? 32'h1 : $urandom());
            repeat ($urandom_range(6)) @(posedge hclk);
          end
        end
        begin
          #(assert_ns);
          rst_n = 1'b0;
          repeat (length) @(posedge clk);
          u_dbk.queue_row(4, 1'b1);
          release_core_reset(release_time);
          wait_copy(release_time);
        end
      join
      wait_written(4000);
      check_fresh_start(release_time);
    end
    check_counters();
    $display("NOTE copy: dbk_ready at most %0.1f hclk cycles after rst_n, over %0d trials", copy_time_maximum, copy_trials);
  endtask

  // FABRIC RESET AND STATUS
  // ROWS_DONE read back to back from the first cycle after a long hresetn, with rows completing all along
  // WRITE CUT BY HRESETN
  // hresetn asserts 0.3 ns after the edge that takes a write's address phase, so the
  // data phase ends with the pin low and the master drives a data bus of zeros. The
  // write must change nothing: rows accepted during the reset go to the base from
  // before (the write checker holds that set until the release), and a cut CTRL write
  // must not close the ports while the core keeps its copy through the reset.
  task automatic test_rst_fabric_cut();
    logic [39:0] base;
    base = 40'h15_02AF_5000;
    u_axi.set_behaviour(100, 100, 100, 100, 1, 4, 2, 4, 0, 0);
    u_dbk.gap_percent = 0;
    for (int kind = 0; kind < 2; kind++) begin
      int unsigned beats_half;
      int unsigned rows_before;
      string what;
      what = (kind == 0) ? "BASE_LO" : "CTRL";
      configure(32'h1, 32'h0000_00FF, base, 16'd1);
      wait_ready(2000);
      for (int row = 0; row < 200; row++) begin
        u_dbk.queue_row(4, row % 64 == 63);
      end
      wait_cycles(100);
      rows_before = u_write.rows_completed;
      if (kind == 0) begin
        u_ahb.write_address_phase(BASE_LO, 32'h3D07_5C00);
      end else begin
        u_ahb.write_address_phase(CTRL, 32'h0000_0101);
      end
      #(0.3 - HOLD_NS);
      hresetn = 1'b0;
      u_ahb.bus_in_reset();
      repeat (6) @(posedge hclk);
      beats_half = u_dbk.accepted_beats;
      repeat (6) @(posedge hclk);
      #(HOLD_NS);
      if (u_dbk.accepted_beats == beats_half) begin
        fail($sformatf("no beat accepted in the last 6 hclk cycles of an hresetn that cut a %s write", what));
      end
      $display("NOTE cut %s write: %0d beats accepted in the reset's last 6 hclk cycles, %0d rows done before it",
               what, u_dbk.accepted_beats - beats_half, rows_before);
      hresetn = 1'b1;
      @(posedge hclk);
      check_reset_registers();
      wait_status(32'h03, 32'h01, "reset contents after a cut write");
    end
    configure(32'h1, 32'h0000_00FF, base, 16'd1);
    wait_written(40000);
    check_counters();
  endtask

  task automatic test_rst_fabric_status();
    logic [39:0] base;
    base = 40'h02_4000_0000;
    for (int round = 0; round < 2; round++) begin
      int unsigned hold;
      int unsigned rows_before;
      logic [63:0] release_cycle;
      logic [31:0] last_read;
      configure(32'h1, 32'h0000_00FF, base, 16'd1);
      wait_ready(2000);
      for (int row = 0; row < 600; row++) begin
        u_dbk.queue_row($urandom_range(4, 1), row % 64 == 63);
      end
      wait_cycles($urandom_range(400, 100));

      #(real'($urandom_range(1999)) * 0.001);
      hold = $urandom_range(400, 100);
      hresetn = 1'b0;
      repeat (hold) @(posedge hclk);
      #(HOLD_NS);
      hresetn = 1'b1;
      rows_before = u_write.rows_completed;
      release_cycle = hclk_cycle;

      // Zeros until the first status transfer, then counts from after the reset that never fall
      last_read = '0;
      for (int batch = 0; batch < 8; batch++) begin
        logic [63:0] start;
        start = hclk_cycle;
        for (int index = 0; index < 8; index++) begin
          u_ahb.sequence_write[index] = 1'b0;
          u_ahb.sequence_address[index] = ROWS_DONE;
        end
        u_ahb.run_sequence(8, 1'b1);
        for (int index = 0; index < 8; index++) begin
          logic [31:0] data;
          int unsigned sampled;
          u_ahb.check_response(index);
          data = u_ahb.sequence_read[index];
          sampled = int'(start - release_cycle) + index + 2;
          if (data != 0 && data < rows_before) begin
            fail($sformatf("ROWS_DONE reads %0d at hclk edge %0d after hresetn, %0d rows were done at its release",
                           data, sampled, rows_before));
          end
          if (data < last_read) begin
            fail($sformatf("ROWS_DONE reads %0d at hclk edge %0d after hresetn, after %0d", data, sampled, last_read));
          end
          if (data == 0 && sampled >= 34) begin
            fail($sformatf("ROWS_DONE still reads 0 at hclk edge %0d after hresetn", sampled));
          end
          last_read = data;
        end
      end
      $display("NOTE round %0d: hresetn held %0d hclk cycles, %0d rows done at its release, ROWS_DONE then read %0d",
               round, hold, rows_before, last_read);
      wait_status(32'h03, 32'h01, "reset contents after hresetn");
    end
    configure(32'h1, 32'h0000_00FF, base, 16'd1);
    wait_written(40000);
    check_counters();
  endtask

  // INVALIDATION ACROSS A FABRIC RESET
  // A tile is cached with the core's INV_DONE at 1, a slow fill of another tile is outstanding, the first tile
  // is rewritten and hresetn comes. Once STATUS shows the inverted toggle done, a request for the first tile
  // must not be served from its old entry.
  task automatic test_inv_fabric();
    logic [39:0] base;
    base = 40'h00_9000_0000;
    for (int round = 0; round < 2; round++) begin
      logic [39:0] tile;
      logic [39:0] other;
      logic [2047:0] rewritten;
      logic ctrl_first;
      logic done_seen;
      int unsigned misses_before;
      int unsigned reads;
      tile = {8'h3E, 24'($urandom()), 8'h00};
      other = tile ^ (40'($urandom_range(63, 1)) << 8);
      ctrl_first = 1'((round + seed) % 2);
      u_axi.set_behaviour(100, 100, 100, 100, 1, 1, 2, 2, 0, 0);
      configure(32'h1, 32'h0000_00FF, base, 16'd4);
      wait_status(32'h103, 32'h003, "ENABLED with INV_DONE 0");
      u_mc.mark_invalidation();

      // Cached, invalidated, and cached again
      misses_before = u_mc.misses;
      u_mc.queue_request(tile + 40'(32 * $urandom_range(7)));
      wait_requests(4000);
      u_ahb.write(CTRL, 32'h101);
      wait_status(32'h100, 32'h100, "INV_DONE after the inversion");
      u_mc.mark_invalidation();
      u_mc.queue_request(tile + 40'(32 * $urandom_range(7)));
      wait_requests(4000);
      if (u_mc.misses != misses_before + 2 || !u_mc.tile_cached(tile)) begin
        fail($sformatf("tile %010h: %0d misses over two requests around an invalidation, expected 2",
                       tile, u_mc.misses - misses_before));
      end

      // Copies that leave INV_TOGGLE as it was keep the cached tile
      u_ahb.write(LANE_CFG, 32'h0000_00FF);
      u_ahb.write(CTRL, 32'h101);
      wait_cycles(100);
      misses_before = u_mc.misses;
      u_mc.queue_request(tile + 40'(32 * $urandom_range(7)));
      wait_requests(4000);
      if (u_mc.misses != misses_before) begin
        fail($sformatf("tile %010h missed after copies that left INV_TOGGLE at 1", tile));
      end

      // Fill of the other tile outstanding for 400 cycles
      u_axi.set_behaviour(100, 100, 100, 100, 1, 1, 400, 400, 0, 0);
      u_mc.queue_request(other + 40'(32 * $urandom_range(7)));
      for (int waited = 0; waited < 200 && u_axi.read_beats.size() == 0; waited++) begin
        @(posedge clk);
        #(HOLD_NS);
      end
      if (u_axi.read_beats.size() == 0) begin
        fail($sformatf("no fill of tile %010h outstanding", tile_address(other)));
      end
      u_axi.set_behaviour(100, 100, 100, 100, 1, 1, 2, 2, 0, 0);

      for (int word = 0; word < 64; word++) begin
        rewritten[32*word +: 32] = $urandom();
      end
      for (int group = 0; group < 8; group++) begin
        u_axi.memory[tile[39:5] + 35'(group)] = rewritten[256*group +: 256];
      end

      #(real'($urandom_range(3999)) * 0.001);
      fabric_reset();

      // Configured again from the first cycle after, with STATUS read back to back behind the CTRL write
      for (int index = 0; index < 8; index++) begin
        u_ahb.sequence_write[index] = 1'b0;
        u_ahb.sequence_address[index] = STATUS;
      end
      for (int index = 0; index < 5; index++) begin
        int unsigned slot;
        slot = (ctrl_first && index > 0) ? index + 2 : index;
        u_ahb.sequence_write[slot] = 1'b1;
        case ((index + (ctrl_first ? 4 : 0)) % 5)
          0: u_ahb.sequence_address[slot] = BASE_LO;
          1: u_ahb.sequence_address[slot] = BASE_HI;
          2: u_ahb.sequence_address[slot] = ROW_PITCH;
          3: u_ahb.sequence_address[slot] = LANE_CFG;
          default: u_ahb.sequence_address[slot] = CTRL;
        endcase
        case (u_ahb.sequence_address[slot])
          BASE_LO: u_ahb.sequence_data[slot] = {base[31:9], 9'h000};
          BASE_HI: u_ahb.sequence_data[slot] = {24'h0, base[39:32]};
          ROW_PITCH: u_ahb.sequence_data[slot] = 32'd4;
          LANE_CFG: u_ahb.sequence_data[slot] = 32'h0000_00FF;
          default: u_ahb.sequence_data[slot] = 32'h101;
        endcase
      end
      u_ahb.run_sequence(8, 1'b1);
      done_seen = 1'b0;
      reads = 0;
      for (int batch = 0; batch < 200 && !(done_seen && u_mc.idle()); batch++) begin
        for (int index = 0; index < 8; index++) begin
          u_ahb.check_response(index);
          if (!u_ahb.sequence_write[index]) begin
            if (u_ahb.sequence_read[index][8] && !done_seen) begin
              done_seen = 1'b1;
              u_mc.mark_invalidation();
              $display("NOTE round %0d: INV_DONE read 1 at STATUS read %0d after CTRL, fill outstanding %b",
                       round, reads, !u_mc.idle());
            end
            reads++;
          end
        end
        for (int index = 0; index < 8; index++) begin
          u_ahb.sequence_write[index] = 1'b0;
          u_ahb.sequence_address[index] = STATUS;
        end
        u_ahb.run_sequence(8, 1'b1);
      end
      if (!done_seen) begin
        fail("INV_DONE never read 1 after the inversion that followed hresetn");
      end

      // The first tile after the other fill, from the rewritten buffer
      wait_requests(4000);
      ar_addresses.delete();
      u_mc.queue_request(tile + 40'(32 * $urandom_range(7)));
      wait_requests(4000);
      if (ar_addresses.size() != 1 || ar_addresses[0] != tile) begin
        fail($sformatf("tile %010h served with %0d fills after INV_DONE showed the inversion, though cached before it",
                       tile, ar_addresses.size()));
      end else if (u_mc.directory_data[tile_index(tile)] != rewritten) begin
        fail($sformatf("tile %010h filled with data other than the rewritten buffer", tile));
      end
    end
  endtask

  // CANDIDATES 4
  task automatic test_c4();
    real rate;
    if (CANDIDATES != 4) begin
      fail("test c4 needs the bench built with RFC_CANDIDATES=4");
      return;
    end
    configure(32'h1, 32'h0000_00FF, 40'h00_2000_0000, 16'd8);
    wait_ready(2000);
    measured_beats = 0;
    measuring = 1'b1;
    u_dbk.queue_frame(32, 128);
    wait_written(60000);
    measuring = 1'b0;
    check_counters();
    rate = measured_rate();
    $display("FIGURE compress_blocks_per_cycle %0.3f", rate);
    if (rate < 3.9 || rate > 4.01) begin
      fail($sformatf("accepted rate %0.3f blocks a cycle with CANDIDATES 4, expected about 4", rate));
    end
  endtask

endmodule
