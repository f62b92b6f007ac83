source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lane/config.tcl

# The closed lane's repair database is routed and has no fill yet, so the router's work is
# kept and no filler needs removing. The copy is opened, never the closed lane's own file.
set closed $::env(CLOSED_DIR)
file copy -force $closed/repair.odb $out/closed.odb
read_physical
read_timing
read_db $out/closed.odb
file delete $out/closed.odb
set_flow_rc
dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FUNCTIONAL PATCH
set liberty [concat [corner_libs ss] $macro_libs]
set sequential [concat [lsearch -all -inline $liberty *_SEQ_*] $macro_libs]
set combinational [lsearch -all -inline -not $liberty *_SEQ_*]
set combinational [lsearch -all -inline -not $combinational *fakeram*]
exec python3 $::env(ECO_DIR)/patch_cones.py --frozen $closed/synth.v --patched $::env(PATCHED_NETLIST) \
  --database $closed/repair.v --liberty {*}$combinational --sequential {*}$sequential \
  --edits $out/reports/eco_edits.tcl --report $out/reports/eco_cones.txt >@ stdout 2>@ stderr
source $out/reports/eco_edits.tcl
set handle [open $out/reports/eco_cones.txt]
puts [join [lrange [split [read $handle] "\n"] 0 2] "\n"]
close $handle

global_route -start_incremental

# Nets whose pins change lose their wires before the route
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_net {kind name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name ($kind)"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# NEW CELLS AND NETS
set db [ord::get_db]
foreach item $eco_nets {
  odb::dbNet_create $block [lindex $item 0]
}
set added {}
foreach item [concat $eco_cells $eco_registers] {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach item $eco_connections {
  lassign $item name pin kind target
  attach [find_iterm [$block findInst $name] $pin] [find_net $kind $target]
}

# CHANGED REGISTER INPUTS
set old_nets {}
foreach item $eco_sinks {
  lassign $item name pin kind target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  set iterm [find_iterm $inst $pin]
  lappend old_nets [$iterm getNet]
  attach $iterm [find_net $kind $target]
}

# REMOVED REGISTERS
# The scan chain is closed over each one: its scan successor takes its scan input
foreach item $eco_removed {
  set inst [$block findInst [lindex $item 0]]
  set scan_in [[find_iterm $inst SI] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "SI" && $load ne $iterm} {
          attach $load $scan_in
        }
      }
    }
    lappend old_nets $net
    touch $net
  }
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# Cells whose outputs drive nothing are removed, back from the nets that lost their loads
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[catch {$net getName}]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] || ![drives_nothing $inst]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      touch $other_net
      if {![$other isOutputSignal]} {
        lappend pending $other_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# RESERVE
# The decompressor region is the partial blockage of its density and width
set region {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  if {[$blockage getMaxDensity] == $decompressor_density && abs($width - $decompressor_width) < 0.1} {
    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $region]} {
  error "no decompressor region among the blockages"
}
lassign $region west south east north

# INITIAL PLACES
# Each new cell starts at the mean of its placed neighbours' pins, inside the region
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set unplaced $added
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {![llength $centre]} {
      lappend left $inst
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max([lindex $centre 0], $west), $east - $width)}]
    set y [expr {min(max([lindex $centre 1], $south), $north - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    foreach inst $left {
      $inst setLocation [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]
      $inst setPlacementStatus PLACED
    }
    break
  }
  set unplaced $left
}

# NEW REGISTERS' CLOCK AND SCAN
# The nearest register on the same clock lends its clock and scan enable nets, and the new
# register joins its chain just ahead of it
foreach {name siblings} $eco_clock_siblings {
  set inst [$block findInst $name]
  set location [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  set nearest {}
  set best {}
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    set other_location [list [[$other getBBox] xMin] [[$other getBBox] yMin]]
    set distance [expr {abs([lindex $other_location 0] - [lindex $location 0]) + abs([lindex $other_location 1] - [lindex $location 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  attach [find_iterm $inst CLK] [[find_iterm $nearest CLK] getNet]
  attach [find_iterm $inst SE] [[find_iterm $nearest SE] getNet]
  set chain [find_iterm $nearest SI]
  attach [find_iterm $inst SI] [$chain getNet]
  attach $chain [[find_iterm $inst QN] getNet]
}

# ELECTRICAL REPAIR
# The copied cones come from synthesis, where a plane register's new loads (every sample's
# fill) had no buffers. Every net the ECO did not touch is dont_touch for the repair, so
# the closed nets keep their drivers and buffers.
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_nets *]
dict for {name value} $touched {
  if {[$block findNet $name] ne "NULL"} {
    unset_dont_touch [get_nets $name]
  }
}
free_test_controls
repair_design -slew_margin 20 -cap_margin 10
hold_test_controls
unset_dont_touch [get_nets *]

# Repair buffers and resized cells are placed with the new ones
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {$inst ni $added} {
      lappend added $inst
    }
  }
}

# HOLD
# The new register behind cfg_word[31] has no hold buffers, as the other port registers do.
# repair_timing would also touch the closed paths under its margin, so only the ECO's own
# endpoints get buffers, one at a time beside the register. The closed lane's parasitics
# time the clock tree. New nets have none, which leaves their hold slack pessimistic.
foreach corner {ss ff} {
  read_spef -corner $corner $closed/repair.spef
}
set hold_margin 15.0
set endpoints {}
foreach item $eco_sinks {
  lappend endpoints "[lindex $item 0]/[lindex $item 1]"
}
foreach item $eco_registers {
  lappend endpoints "[lindex $item 0]/D"
}
set hold_buffers 0
foreach name $endpoints {
  set pin [get_pins $name]
  set box [[$block findInst [file dirname $name]] getBBox]
  for {set step 0} {$step < 8 && [get_property $pin slack_min] < $hold_margin} {incr step} {
    incr hold_buffers
    insert_buffer -buffer_cell [lindex $hold_buffer 0] -load_pins $pin -buffer_name eco_hold_$hold_buffers \
      -net_name eco_hold_net_$hold_buffers -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set driver [[[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet] getFirstOutput]
    lappend added [$driver getInst]
  }
  if {[get_property $pin slack_min] < $hold_margin} {
    error [format "%s keeps %.1f ps of hold slack after %d buffers" $name [get_property $pin slack_min] $step]
  }
}
puts "eco: $hold_buffers hold buffers"

# LEGAL PLACES
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
set outside 0
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $west || [$box xMax] > $east || [$box yMin] < $south || [$box yMax] > $north} {
    incr outside
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $outside placed outside the decompressor region"
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ROUTING
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires destroyed"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -end_incremental -congestion_report_file $out/reports/eco.congestion.rpt
detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1

# Rerouted long nets can break antenna rules again, so repair and route until clean
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $out/reports/eco.antenna.rpt
global_connect

# CHECKS
check_macros
check_supplies

# The database is written before extraction, which drops the router's patches. The fill
# and views follow in the lane's own final stage, which reads it by this name.
save_stage repair

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/repair.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/repair.spef
}
check_constrained $out/reports/eco.setup.txt
report_stage_timing eco
foreach corner {ss ff} {
  puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
