source [file dirname [info script]]/setup.tcl

# POST-ROUTE TIMING REPAIR, AS AN ECO
# On the routed database with extracted parasitics: setup and hold repair with every
# routed cell locked, then only the nets whose pins changed or moved lose their wires
# and are routed again. Fill comes after, in the final stage.
open_top_stage route {ss ff}
set_flow_rc
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Each corner gets the extracted SPEF by name: read once, the fast corner was left on estimates
proc read_extracted {name} {
  global out rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/$name.spef
  }
}

proc report_corner_slack {name} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $name $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# EXTRACTED PARASITICS
# The SDC picks its reference register when read, so the extraction comes first
read_extracted routed
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing repair_routed
report_corner_slack repair_routed

# REPAIR
# Every placed cell is locked, so that the legalizer moves only new and resized ones.
# Each cell's master and place and each net's pins are noted first.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells [dict create]
set nets [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold first within the setup slack, then whatever it costs setup, as after the tree
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 10
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net loses its wire where its pins changed (new, removed or swapped cells) or where
# any of its cells is resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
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
set gone 0
dict for {name cell} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr gone
  }
}
puts "repair: $changed cells new, resized or moved, $gone removed; [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/repair.congestion.rpt

# ROUTING
# The router keeps the routed nets and routes the ones without wires; with nothing
# changed it does not run. Started on a routed database, it can stop on a pin of an
# untouched net that has no access point (DRT-1231), so such a net loses its wires
# too and the router starts again.
set route_log $out/reports/repair.route.log
for {set attempt 1} {[dict size $touched] > 0} {incr attempt} {
  set failed [catch {
    tee -file $route_log [list detailed_route -output_drc $out/reports/repair.drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)]
  } message]
  if {!$failed} break
  set handle [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "repair route: $message"
  }
  foreach {line pin} $pins {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "repair route: $pin has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
}
check_antennas -report_file $out/reports/repair.antenna.rpt
connect_supplies
check_supplies
check_constrained $out/reports/repair.setup.txt
check_lane_row

# The database is written before extraction, which drops the router's patches
save_stage repair

# REPORTS
read_extracted repair
report_stage_timing repair
report_corner_slack repair
report_design_area
