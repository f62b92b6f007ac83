# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# DEBLOCKING
set dbk_inputs [get_ports {dbk_valid dbk_data[*] dbk_row_end dbk_frame_end}]
set_input_delay {*}$core -max 400 $dbk_inputs
set_input_delay {*}$core -min 0 $dbk_inputs
set_output_delay {*}$core -max 450 [get_ports dbk_ready]
set_output_delay {*}$core -min 0 [get_ports dbk_ready]

# MOTION COMPENSATION
set mc_inputs [get_ports {mc_req_valid mc_req_addr[*]}]
set mc_outputs [get_ports {mc_req_ready mc_pix_valid mc_pix_data[*]}]
set_input_delay {*}$core -max 400 $mc_inputs
set_input_delay {*}$core -min 0 $mc_inputs
set_output_delay {*}$core -max 450 $mc_outputs
set_output_delay {*}$core -min 0 $mc_outputs

# MEMORY FABRIC
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 550 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 550 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-LITE
# hresetn is released synchronously to hclk, so it is timed as a bus input. Its
# assertion, which may come at any instant, reaches registers only through the
# fabric reset synchronizer.
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
# hresetn forces ahb_hreadyout high and ahb_hresp OKAY without a register, from the
# instant it asserts, which may be at any time. Its release changes neither output,
# because both error registers are cleared through the reset (the bench's AHB master
# asserts this at every release), so no clock edge times this path.
set_false_path -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]

# TEST
# Chains 0 to 15 shift on clk and chain 16 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max 400 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# CORE RESET
# rst_n asserts asynchronously into the two core reset synchronizers (centre and
# east end). It has the common 400 ps input budget, but its paths are bounded by a
# maximum delay rather than timed to an edge, and have no hold check. The budget
# counts from the clock edge at the pin, not from a register's mean arrival: the
# bound ignores clock latency, and a reference register would move the budget
# about 530 ps later and leave some 70 ps of the 1 ns bound for the wire.
set_input_delay -clock clk -max 400 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# The configuration and status words cross between clk and hclk by a
# four-phase handshake whose data register holds while it is sampled. Each
# crossing keeps a bound of one core period, so that the word settles before
# the synchronized request arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
