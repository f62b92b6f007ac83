source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lane/config.tcl

open_stage cts
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
dont_use_cells

# The SDC picks its reference register when read, so the parasitics come first
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30 -congestion_report_file $out/reports/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_initial

# TIMING REPAIR ON THE ROUTES
global_route -start_incremental
free_test_controls
repair_design
hold_test_controls
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/groute.incremental.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

# CHECKS AND REPORTS
check_constrained $out/reports/groute.setup.txt
check_macros
check_supplies
estimate_parasitics -global_routing
report_stage_timing groute
report_register_arrivals $out/reports/groute.arrivals.txt
report_design_area
save_stage groute
