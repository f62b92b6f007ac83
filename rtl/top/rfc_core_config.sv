// Core side of both crossings: the configuration copy and the status snapshot.
module rfc_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req_async,
  input  logic [81:0] cfg_data_async,
  output logic        cfg_ack,
  output logic        need_copy,
  output logic        copy_valid,
  output logic        enable,
  output logic        inv_toggle,
  output logic        inv_change,
  output logic        inv_restart,
  output logic [31:0] lane_cfg,
  output logic [30:0] base,
  output logic [15:0] pitch,
  input  logic [69:0] status,
  output logic        status_req,
  output logic [69:0] status_data,
  input  logic        status_ack_async
);

  // CONFIGURATION COPY
  // The copy sits at band centre; the crossing's data are stable while it loads
  logic capture;

  rfc_cdc_receiver u_cfg_receiver (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_async(cfg_req_async),
    .ack      (cfg_ack),
    .capture  (capture)
  );

  logic fabric_reset_copy;

  assign fabric_reset_copy = cfg_data_async[81];

  always_ff @(posedge clk) begin
    if (capture) begin
      {enable, inv_toggle, lane_cfg, base, pitch} <= cfg_data_async[80:0];
    end
  end

  // A copy that inverts the toggle asks for an invalidation, which the tile manager
  // keeps until one has run. The first copy after the fabric side's reset restarts
  // the toggle from its reset value, so the tile manager counts that value as done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_change <= 1'b0;
      inv_restart <= 1'b0;
    end else begin
      inv_change <= capture & copy_valid & (cfg_data_async[79] != inv_toggle);
      inv_restart <= capture & fabric_reset_copy;
    end
  end

  // Without a copy the core asks the fabric side for one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      need_copy <= 1'b1;
    end else if (capture) begin
      copy_valid <= 1'b1;
      need_copy <= 1'b0;
    end
  end

  // STATUS CROSSING
  // The snapshot register at band centre loads whenever the crossing is idle
  rfc_cdc_sender #(
    .WIDTH(70)
  ) u_status_sender (
    .clk      (clk),
    .rst_n    (rst_n),
    .send     (1'b1),
    .data     (status),
    .ack_async(status_ack_async),
    .req      (status_req),
    .held_data(status_data),
    // verilator lint_off PINCONNECTEMPTY
    .taken    ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
