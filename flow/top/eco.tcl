source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/names.tcl

# POST-ROUTE ECO WITH RESIZING AND BUFFERING
# Slew repair and hold buffers on the routed top. Only new and resized cells move, and
# only the nets whose pins changed or moved lose their wires. The router's first pass
# keeps every other wire and lays the lost ones against them, so its later passes,
# which may rip up kept nets at the markers, must clear the shorts.
read_top_physical
read_top_timing {ss ff}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
separate_net_names $block

# PARASITICS OF THE INPUT
# Extraction rewrites the wires of the session's database and drops the router's
# patches, which the router would then take for new work. It runs in a session of its
# own (ECO_STEP=parasitics) that writes the SPEF and stops here.
if {$::env(ECO_STEP) eq "parasitics"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/eco_input.spef
  exit
}

set_flow_rc
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Each corner gets the SPEF by name, and the SDC picks its reference register when
# read, so the parasitics come first
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco_input.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Pins over the slew limit at each corner, with the worst slew
proc report_slew {name} {
  global out
  foreach corner {ss ff} {
    set file $out/reports/$name.slew.$corner.txt
    report_check_types -scenes $corner -max_slew -violators -digits 1 > $file
    set handle [open $file]
    set pins 0
    set worst 0.0
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> limit slew slack]} {
        incr pins
        set worst [expr {max($worst, $slew)}]
      }
    }
    close $handle
    puts [format "%s %s: %d pins over the slew limit, worst %.1f ps" $name $corner $pins $worst]
  }
}

proc report_corner_slack {name} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $name $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

report_stage_timing eco_input
report_corner_slack eco_input
report_slew eco_input

# CELLS AND NETS AS ROUTED
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# REPAIR
# ECO_REPAIR_ARGS gives the electrical repair its margins, and a wire length limit
# where one is needed
global_route -start_incremental
free_test_controls
repair_design {*}$::env(ECO_REPAIR_ARGS)
hold_test_controls

# Flat timing reads the band's hold about 5 ps worse than the top alone, since its
# reference register includes the lanes', so hold gets a margin of its own here
set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 8 -max_buffer_percent 1

# Endpoints that the hold repair leaves under the flow's 8 ps (RSZ-0064) get a delay
# cell in front of the load pin, where the setup slack there takes it with room
set delay_cell HB1xp67_ASAP7_75t_R
set inserted 0
foreach path_end [find_timing_paths -path_delay min -slack_max 8 \
                    -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin slack_max] < 100} continue
  insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] \
    -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  puts "eco: [get_full_name $pin] takes $delay_cell at [format %.1f [get_property $path_end slack]] ps"
  incr inserted
}
set_dont_use $delay_cells

# PLACEMENT
# Every cell that kept its master and place is locked, so that the legalizer moves
# only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} continue
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net loses its wire where its pins changed or where one of its cells is new,
# resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set removed 0
dict for {name cell} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, $inserted delay cells by hand; [dict size $touched] nets to route again"
set handle [open $out/reports/eco.touched.txt w]
dict for {name net} $touched {
  puts $handle $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
global_route -end_incremental -congestion_report_file $out/reports/eco.congestion.rpt

# Nets that keep their wires route without the tree's non-default rule. Started on a
# routed database, the router held their pin-access wires on M1 and M2 to the rule's
# double spacing, where the first route had used the default one at the pins, and
# flagged 1,648 markers against the rails on 518 untouched clock nets.
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
  lappend ruled $net [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
puts "eco: [expr {[llength $ruled] / 2}] untouched nets route without their non-default rule"

# ROUTING
# Started on a routed database, the router can stop on a pin of an untouched net that
# has no access point (DRT-1231). Such a net loses its wire too and the router starts
# again.
proc route_eco {name} {
  global out block
  set log $out/reports/$name.route.log
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -file $log [list detailed_route -output_drc $out/reports/$name.drc.rpt -drc_report_iter_step 1 -verbose 1 \
        {*}$::env(ECO_ROUTE_ARGS)]
    } message]
    if {!$failed} break
    set handle [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$attempt >= 4 || [llength $pins] == 0} {
      error "$name route: $message"
    }
    foreach {line pin} $pins {
      set pin [string map {\\ {}} $pin]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "$name route: $pin has no access point, [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "$name route: [detailed_route_num_drvs] router markers"
}
route_eco eco

# ANTENNAS
# Rerouted long nets can break the antenna rules again, and each repair takes another
# route
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/reports/eco.antenna.$round.rpt]
  puts "eco antennas, round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas -iterations 1 -ratio_margin 30
  route_eco eco_antenna_$round
}

foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}

# CHECKS
connect_supplies
check_supplies
check_constrained $out/reports/eco.setup.txt
check_lane_row

# The database is written before extraction, which drops the router's patches
save_stage eco

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco.spef
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing eco
report_corner_slack eco
report_slew eco
report_design_area
