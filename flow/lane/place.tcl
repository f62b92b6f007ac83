source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/lane/config.tcl
source $::env(FLOW_DIR)/lane/pins.tcl

open_stage pdn
read_constraints $::env(SDC)
set_flow_rc
dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
# A first pass places the cells, then the pins follow them inside their edge windows
global_placement -skip_io -density $place_density
place_lane_pins
global_placement -timing_driven -density $place_density
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

# SCAN CHAINS
stitch_scan $scan_chains $scan_clock $out/reports/scan_chains.txt

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
free_test_controls
repair_design
hold_test_controls

# DETAILED PLACEMENT
detailed_placement
# Cells keep the placer's orientation. optimize_mirroring flipped different cells
# from run to run on equal databases, even read from file, and would save only
# 1.0 to 1.5% of HPWL at each call, so the layout is left to repeat without it.
global_connect
check_placement -verbose

# CHECKS
check_constrained $out/reports/place.setup.txt
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage_timing place
report_design_area
save_stage place
write_def $out/place.def

# PICTURE
write_picture_boxes $out/place.boxes
exec klayout -zz -rd boxes=$out/place.boxes -rd out=$out/reports/place.png -r $::env(FLOW_DIR)/image.py >@ stdout 2>@ stderr
