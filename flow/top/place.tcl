source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/units.tcl

open_top_stage pdn
read_constraints $::env(SDC)
set_flow_rc
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
check_lane_row

# GLOBAL PLACEMENT
# The floorplan's fences hold the slices, the AXI engines and the mid-band
# registers; the rest follows its wires, and nothing is moved after the
# placer. Synthesis buffers go first, so that the timing-driven placer sees
# the real loads.
remove_buffers
# The band has three times the area its cells need, and the tree and hold repair add
# half as many cells again near their loads, so the placer leaves room for them
set place_density 0.5
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_top_scan $out/reports/scan_chains.txt

# ELECTRICAL REPAIR
# Every switching port gets a buffer of its own
estimate_parasitics -placement
buffer_ports -inputs -outputs
free_test_controls
# Long band wires get a buffer at least every 150 um: the routed top's slew misses were
# single loads 140 to 190 um from a small driver
repair_design -max_wire_length 150
hold_test_controls

# DETAILED PLACEMENT
# Repair buffers on the long band wires can land above the rows, over a lane, so the
# legalizer may move a cell farther than its default 500 sites and 100 rows
detailed_placement -max_displacement {2000 700}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
# Cells keep the placer's orientation. optimize_mirroring flipped different cells
# from run to run on equal databases, even read from file, and would save only
# 1.0 to 1.5% of HPWL at each call, so the layout is left to repeat without it.
connect_supplies
check_placement -verbose

# CHECKS
check_constrained $out/reports/place.setup.txt
check_lane_row
check_supplies

# TIMING AT SS, FUNCTIONAL MODE
estimate_parasitics -placement
report_stage_timing place
report_design_area
save_stage place
write_def $out/place.def

# BAND UNITS
# After the save, so that a unit out of place can be looked at
check_band_units $out/reports/place.units.txt
