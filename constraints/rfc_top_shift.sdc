# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry another 10%. At the top they
# are inside the lanes and are seen only when the levels are timed flat.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.85 -cell_delay $typical_only
  set_timing_derate -late 1.15 -cell_delay $typical_only
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports axi_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE PORTS
# Every port has 3.0 ns each way in shift
set core_inputs [get_ports {dbk_* mc_* axi_* scan_en test_mode} -filter "direction == input"]
set core_outputs [get_ports {dbk_* mc_* axi_*} -filter "direction == output"]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core -max 3000 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core -min 0 [concat $core_outputs $core_scan_out]

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_* hresetn scan_in[16]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[16]} -filter "direction == output"]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CORE RESET
# Scan shift holds the core reset inactive. With test_mode high, rst_n bypasses
# the core reset synchronizers and gates the AXI handshake outputs without a
# register, which would otherwise be timed as a port-to-port path.
set_case_analysis 1 [get_ports rst_n]

# CLOCK CROSSINGS
# The configuration and status words cross between clk and hclk by a
# four-phase handshake whose data register holds while it is sampled. Each
# crossing keeps the functional mode's bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
