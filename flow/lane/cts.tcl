source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/lane/config.tcl

open_stage place
read_constraints $::env(SDC)
set_flow_rc
dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CLOCK TREE
# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5, which has 19
set_wire_rc -clock -layer $clock_wire_layer
set detached [detach_sram_clocks]
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
# The SDC picks its reference register when read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Joined by the tree's timing, so after the constraints on it
estimate_parasitics -placement
attach_sram_clocks $detached ss 60 30
estimate_parasitics -placement
balance_sram_clocks BUFx2_ASAP7_75t_L ss 10
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_stage_timing cts_tree
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
global_connect
check_placement -verbose

# CHECKS AND REPORTS
check_constrained $out/reports/cts.setup.txt
check_macros
check_supplies
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_skew -corner $corner > $out/reports/cts.skew.$corner.txt
}
report_clock_latency -include_internal_latency > $out/reports/cts.latency.txt
report_register_arrivals $out/reports/cts.arrivals.txt
report_stage_timing cts
report_design_area
save_stage cts
