source $::env(FLOW_DIR)/common/platform.tcl
foreach file [concat [corner_libs ss] $macro_libs] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design rfc_lane
read_spef $::env(SPEF)
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_DIR)/../constraints/rfc_lane_func.sdc
set_propagated_clock [all_clocks]
set rebuilt [get_pins -hierarchical {u_decompressor.rebuilt*/D}]
report_checks -path_delay max -to $rebuilt -format full -digits 1 -fields {fanout cap}
set worst 1e9
foreach pin $rebuilt {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $worst} { set worst $slack }
}
puts "WORST reconstruction [format %.1f $worst] ps over [llength $rebuilt] pins"
