source [file dirname [info script]]/setup.tcl

# POST-ROUTE TIMING REPAIR, AS AN ECO
# The kit's threshold flavours of a cell share one layout, so a cell swapped between
# them keeps its place, its pins and its wires. The repair therefore changes masters
# only, on the routed database with its extracted parasitics, and routes nothing again.
# Started on the routed top, the router takes up every net again: with four nets
# touched, a trial read 819,931 markers half way through its first pass.
open_top_stage route {ss ff}
set_flow_rc
set block [ord::get_db_block]

# Without this, the clock spine read no parasitics here (spine_half_0 at 11 ps for
# its 58 ps)
source [file dirname [info script]]/names.tcl
separate_net_names $block

# EXTRACTED PARASITICS
# Each corner gets the SPEF by name, and the SDC picks its reference register when
# read, so the parasitics come first. They are read again after the swaps and the
# checks, which can drop them.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/routed.spef
proc read_routed_parasitics {} {
  global out
  foreach corner {ss ff} {
    read_spef -corner $corner $out/routed.spef
  }
}
read_routed_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage_timing repair_routed

# FLAVOURS
# From slow to fast. A swap is taken only where the two masters have the same size
# and the same pin shapes.
set flavours {R L SL}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc flavour_swap {name step} {
  global flavours
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set other [[ord::get_db] findMaster $base[lindex $flavours $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] ||
      [$other getHeight] != [$master getHeight] || [pin_shapes $other] ne [pin_shapes $master]} {
    return ""
  }
  return [$other getName]
}

# The data path's cells of an endpoint's worst path, by instance name. A clock gate
# that ends a setup path comes last, since its faster flavours need less setup time
# on the enable: on one layout the data path to a gate's enable was all SLVT and
# still 3.9 ps short, and the gate in LVT took it to +20.8 ps.
proc path_cells {endpoint side} {
  set cells {}
  foreach path_end [find_timing_paths -to [sta::find_pin $endpoint] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set endpoint_cell [get_cells -of_objects [sta::find_pin $endpoint]]
  if {$side eq "max" && [is_clock_gate $endpoint_cell]} {
    lappend cells [get_full_name $endpoint_cell]
  }
  return $cells
}

proc is_clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

proc failing_endpoints {side target} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $target \
                      -group_path_count 10000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return $names
}

# A cell on the path is swapped one flavour at a time (faster for setup, slower for
# hold) and kept only where every path through its output keeps the other check's
# target. Paths are read again after each change, since an edit invalidates them.
proc trade_flavours {side target other_target} {
  set step [expr {$side eq "max" ? 1 : -1}]
  set other [expr {$side eq "max" ? "slack_min" : "slack_max"}]
  set own [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set swaps 0
  set left 0
  foreach endpoint [failing_endpoints $side $target] {
    set tried {}
    while {[get_property [sta::find_pin $endpoint] $own] < $target} {
      set cell ""
      foreach name [path_cells $endpoint $side] {
        if {$name ni $tried && [flavour_swap $name $step] ne ""} {
          set cell $name
          break
        }
      }
      if {$cell eq ""} break
      lappend tried $cell
      set inst [sta::find_instance $cell]
      set master [get_property $inst ref_name]
      set other_before [sta::worst_slack -[string range $other 6 end]]
      replace_cell $inst [flavour_swap $cell $step]
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      set keep [expr {[get_property $output $other] >= $other_target}]
      # A gate moves the clock of every register behind it, so the whole design's
      # other check is read
      if {$keep && [is_clock_gate $inst]} {
        set other_after [sta::worst_slack -[string range $other 6 end]]
        set keep [expr {$other_after >= min($other_before, $other_target)}]
      }
      if {$keep} {
        incr swaps
      } else {
        replace_cell $inst $master
      }
    }
    if {[get_property [sta::find_pin $endpoint] $own] < $target} {
      incr left
    }
  }
  puts "repair $side: $swaps flavour swaps, $left endpoints still under $target ps"
}

# Masters as routed, to find the swaps
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SPINE BALANCE
# The router can put one branch of a long spine net on M4 and the other on M6: on one
# run the east half's buffer was driven 27.6 ps after the west half's, and lanes 4 to
# 7's clock pins stood 35 ps after lanes 0 to 3's. Every cell between the clock port
# and the lanes' clock pins is tried in its faster flavours, and the swap that brings
# the eight pins closest together at SS is kept, until the pins lie within 12 ps (the
# lane's own 74 ps of skew plus 12 ps keeps the flat skew under 90 ps, which leaves
# 10 ps of the 100 ps limit for a later ECO in the lane) or no swap helps by
# 0.5 ps. Only the late side is moved, and no further than needed: slowing the early
# side as well, to a 5.2 ps spread, took a scan input's hold at SS from +16.3 to
# -3.2 ps, and one slower spine buffer alone to -2.2 ps.
proc lane_pin_arrivals {} {
  set arrivals {}
  foreach pin [get_pins u_lane_*/clk] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc lane_pin_spread {} {
  set arrivals [lane_pin_arrivals]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

set clock_cells {}
foreach pin [get_pins u_lane_*/clk] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$driver getITerms]] > 4} break
    set name [$driver getName]
    if {$name ni $clock_cells} {
      lappend clock_cells $name
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
puts [format "spine balance: %d cells, lane pins %s ps" [llength $clock_cells] \
  [join [lmap arrival [lane_pin_arrivals] {format %.1f $arrival}]]]
set spread [lane_pin_spread]
set spread_target 12.0
while {$spread > $spread_target} {
  set best_spread [expr {$spread - 0.5}]
  set best {}
  foreach name $clock_cells {
    set inst [sta::find_instance $name]
    set master [get_property $inst ref_name]
    set other [flavour_swap $name 1]
    if {$other eq ""} continue
    replace_cell $inst $other
    set trial [lane_pin_spread]
    replace_cell $inst $master
    if {$trial < $best_spread} {
      set best_spread $trial
      set best [list $inst $other]
    }
  }
  if {![llength $best]} break
  replace_cell {*}$best
  set spread [lane_pin_spread]
}
puts [format "spine balance: lane pins %s ps, spread %.1f ps" \
  [join [lmap arrival [lane_pin_arrivals] {format %.1f $arrival}]] $spread]

# The SDC picks its reference register at the mean arrival when read, so it is read
# again on the balanced tree, as sign-off will
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Targets above zero, since sign-off's own extraction read up to 7 ps worse than the
# flow's on the earlier tops
set setup_target 8
set hold_target 8
for {set round 1} {$round <= 3} {incr round} {
  trade_flavours max $setup_target $hold_target
  trade_flavours min $hold_target $setup_target
  read_routed_parasitics
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "repair round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
  if {$setup >= $setup_target && $hold >= $hold_target} break
}

# SLEW
# A flop that drives a long wire can end over the slew limit once routed: one LVT
# flop's 81 um wire to an inverter at the east end read 334.9 ps against 320 ps. The
# net's driver is tried in its faster flavours, and each swap is kept only where the
# driver's output keeps the hold target.
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    if {[sta::find_pin $name] eq "NULL"} {
      error "slew repair: no pin in the line '$line'"
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}

proc net_driver {name} {
  set net [get_nets -of_objects [sta::find_pin $name]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
}

set slew_swaps 0
foreach name [slew_violators] {
  set driver [net_driver $name]
  while {$driver ne "" && $name in [slew_violators]} {
    set faster [flavour_swap $driver 1]
    if {$faster eq ""} break
    set inst [sta::find_instance $driver]
    set master [get_property $inst ref_name]
    replace_cell $inst $faster
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    if {[get_property $output slack_min] < $hold_target} {
      replace_cell $inst $master
      break
    }
    incr slew_swaps
  }
}
puts "slew repair: $slew_swaps flavour swaps, [llength [slew_violators]] pins still over the limit"
read_routed_parasitics
puts [format "repair: setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set swapped 0
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "repair: $swapped cells swapped between flavours, no cell added, moved or routed"

# CHECKS
connect_supplies
check_placement -verbose
check_supplies
check_constrained $out/reports/repair.setup.txt
check_lane_row

# DATABASE
# Extraction drops the router's patches (13 M2 shapes went missing from the GDS), so
# the database is written from a fresh copy of the routed one with the same swaps
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/route.odb
set routed_block [[$routed getChip] getBlock]
separate_net_names $routed_block
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] eq $master} continue
  set copy [$routed_block findInst $name]
  if {$copy eq "NULL" || ![$copy swapMaster [$routed findMaster $master]]} {
    error "repair: $name cannot take $master in the routed copy"
  }
}

# SUPPLY STACKS AT THE ROUTER'S LAST MARKERS
# The grid's M2 to M7 via stacks stand on every rail under every M7 strap, and their M3
# pads cross four M3 tracks. Where the router left a signal wire against such a pad
# (its last markers are all of this kind), the stack goes; the rail keeps a stack under
# every other strap.
proc remove_marked_stacks {block report} {
  set units [$block getDbUnitsPerMicron]
  set bucket [expr {$units * 2}]
  set long [expr {$units * 2}]
  set stacks [dict create]
  # Three stacks stand 0.54 um apart under each M8 strap, and the strap's M7 to M8 via
  # covers all three: a hit is taken only on the stack's own vias, at most 80 nm tall
  set stack_via [expr {round(0.08 * $units)}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getDX] > $long || [$box getDY] > $long} continue
        set key "$name [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}] [expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]"
        dict lappend stacks $key $box
      }
    }
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pattern {srcs: ([^\n]*)\n\s*bbox = \( ?([\d.]+), ([\d.]+) ?\) - \( ?([\d.]+), ([\d.]+) ?\) on Layer (\S+)}
  set markers 0
  set hits 0
  set removed {}
  foreach {all sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    incr markers
    if {![regexp {net:(VDD|VSS)( |$)} $sources -> name]} continue
    set margin [expr {round(0.04 * $units)}]
    set mx0 [expr {round($x0 * $units) - $margin}]
    set my0 [expr {round($y0 * $units) - $margin}]
    set mx1 [expr {round($x1 * $units) + $margin}]
    set my1 [expr {round($y1 * $units) + $margin}]
    set cx [expr {($mx0 + $mx1) / 2 / $bucket}]
    set cy [expr {($my0 + $my1) / 2 / $bucket}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "$name [expr {$cx + $dx}] [expr {$cy + $dy}]"
        if {[dict exists $stacks $key]} {
          lappend near $key
        }
      }
    }
    set hit ""
    foreach key $near {
      foreach box [dict get $stacks $key] {
        if {![$box isVia] || [$box getDY] > $stack_via || [$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} continue
        set hit $box
        break
      }
      if {$hit ne ""} break
    }
    if {$hit eq ""} continue
    incr hits
    set hx0 [$hit xMin]
    set hx1 [$hit xMax]
    set hy [expr {([$hit yMin] + [$hit yMax]) / 2}]
    foreach key $near {
      set kept {}
      foreach box [dict get $stacks $key] {
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$bx >= $hx0 && $bx <= $hx1 && abs($by - $hy) <= $margin} {
          lappend removed [format "%s %.3f %.3f" $name [expr {$bx / double($units)}] [expr {$by / double($units)}]]
          odb::dbSBox_destroy $box
        } else {
          lappend kept $box
        }
      }
      dict set stacks $key $kept
    }
  }
  puts "supply stacks: $hits stacks ([llength $removed] shapes) removed at the router's $markers last markers"
}
remove_marked_stacks $routed_block $out/reports/route.drc.rpt

odb::write_db $routed $out/repair.odb
write_verilog $out/repair.v

# REPORTS
read_routed_parasitics
report_stage_timing repair
foreach corner {ss ff} {
  puts [format "repair %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_design_area
