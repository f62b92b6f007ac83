source [file dirname [info script]]/setup.tcl

open_top_stage $::env(FINAL_FROM) {ss ff}

source [file dirname [info script]]/names.tcl
set block [ord::get_db_block]
separate_net_names $block

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches
save_stage final
write_def $out/final.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef

# TIMING
# Each corner gets the SPEF by name. The SDC picks its reference register when read,
# so the parasitics come first.
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing final
foreach corner {ss ff} {
  puts [format "final %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# GDS
# The lane's own layout stands in for its abstract
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs [list $lane_lef]]
exec klayout -zz -rd design=$design -rd placed=$out/final.def -rd tech=$klayout_tech \
  -rd lefs=[join $lefs] -rd gds=[join [concat $cell_gds [list $::env(TOP_LANE_GDS)]]] \
  -rd out=$out/final.gds -r [file dirname [info script]]/gds.py >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -rd routed=$out/final.def -rd lefs=[join $lefs] -rd out=$out/routed.png -rd height=286 \
  -r $::env(FLOW_DIR)/routed_image.py >@ stdout 2>@ stderr
