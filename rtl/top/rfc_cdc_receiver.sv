// Receiving side of a four-phase request and acknowledge crossing.
module rfc_cdc_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  output logic ack,
  output logic capture
);

  logic req;
  logic armed;

  rfc_sync_2ff u_req_sync (
    .clk(clk),
    .d  (req_async),
    .q  (req)
  );

  // A request that was already raised when this side left reset may carry a word
  // loaded before the reset ended. It is acknowledged without capture, and the
  // sender's next transfer brings a word loaded after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req) begin
      armed <= 1'b1;
    end
  end

  // The sender holds its data from the request until the acknowledge falls
  assign capture = req & ~ack & armed & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (req & ~ack) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

endmodule
