source [file dirname [info script]]/setup.tcl

set database $::env(DATABASE)
set view $::env(VIEW)

# ABSTRACT
# Outline, pins and obstructions need no timing, so the LEF has a run of its own.
# It is renamed into place, as the lane's is.
if {$view eq "lef"} {
  read_top_physical
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.partial
  file rename -force $out/$design.lef.partial $out/$design.lef
  exit
}

# TIMING MODEL
# One corner a run: with several loaded, every view gets the slow clock-to-output
set corner $::env(CORNER)
dict set lane_libs $corner $::env(TOP_LANE_LIB_[string toupper $corner])
read_top_physical
read_top_timing [list $corner]
read_db $database
read_spef -corner $corner $::env(SPEF)

# The model comes from the SDC without its driving cell, which write_timing_model would
# count into every arc; the chip sets its own drivers
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy $out/reports/abstract_$corner.sdc
set handle [open $copy w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $handle $line
  }
}
close $handle

set ::clock_tree_built 1
read_constraints $copy
set_propagated_clock [all_clocks]

# Register arrivals from the clock pins, as the model sees them
report_register_arrivals $out/reports/arrivals_$corner.txt

set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.partial
file rename -force $model.partial $model
