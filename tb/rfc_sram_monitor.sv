// Counts the cycles in which one SRAM macro has its chip enable asserted.
`timescale 1ns/1ps

module rfc_sram_monitor (
  input logic clk,
  input logic ce_in
);

  int entry;

  initial begin
    entry = rfc_activity_pkg::add_sram($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (entry >= 0 && ce_in === 1'b1) begin
      rfc_activity_pkg::sram_enables[entry]++;
    end
  end

endmodule

// The macro models keep their names in RTL, in the mutated RTL and in every netlist
bind fakeram_256x64 rfc_sram_monitor u_activity (.clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 rfc_sram_monitor u_activity (.clk(clk), .ce_in(ce_in));
