// Counts the rising edges at the output of one clock gate cell.
`timescale 1ns/1ps

module rfc_gate_monitor (
  input logic GCLK
);

  int entry;

  initial begin
    entry = rfc_activity_pkg::add_gate($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (entry >= 0) begin
      rfc_activity_pkg::gate_edges[entry]++;
    end
  end

endmodule

// The kit cell keeps its name in RTL, in the mutated RTL and in every netlist
bind ICGx1_ASAP7_75t_R rfc_gate_monitor u_activity (.GCLK(GCLK));
