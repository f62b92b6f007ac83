source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set lane_lef $::env(TOP_LANE_LEF)
set lane_libs [dict create ss $::env(TOP_LANE_LIB_SS) ff $::env(TOP_LANE_LIB_FF)]

# VIEWS
# The lanes join the kit's views: their abstract LEF and their Liberty at
# each corner read
proc read_top_physical {} {
  global lane_lef
  read_physical
  read_lef $lane_lef
}

proc read_top_timing {{names {ss}}} {
  global lane_libs
  read_timing $names
  foreach corner $names {
    read_liberty -corner $corner [dict get $lane_libs $corner]
  }
}

proc open_top_stage {name {names {ss}}} {
  global out
  read_top_physical
  read_top_timing $names
  read_db $out/$name.odb
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# LANE ROW
# Beyond the common macro checks, every lane is in R0 and on the rows and
# sites of the core, so that one abstract serves all eight
proc check_lane_row {} {
  global site_width row_height
  check_macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set problems {}
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rfc_lane"} continue
    incr lanes
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $units) ||
        ([$box yMin] - [$core yMin]) % round($row_height * $units)} {
      lappend problems "[$inst getName] is off the site grid"
    }
  }
  if {$lanes != 8} {
    lappend problems "$lanes lanes, not 8"
  }
  fail_with "illegal lane placements" $problems
}


# CROWDED CORNERS
# The east end's corners hold the AXI port buffers, their hold delay cells and the
# capture registers. Where a 5 um bin carried more than about 650 cell pins, the
# detailed route left a knot of shorts and end-of-line markers on M2 to M4. The
# legalizer therefore gives the cells of such bins a site of padding on each side,
# which spreads them into their neighbours, and repeats while a bin is over.
proc crowded_cells {limit bin} {
  set block [ord::get_db_block]
  set size [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set pins [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $size}] [expr {([$box yMin] + [$box yMax]) / 2 / $size}]"
    dict incr pins $key [llength [$inst getITerms]]
    dict lappend cells $key $inst
  }
  set crowded {}
  dict for {key count} $pins {
    if {$count > $limit} {
      lappend crowded {*}[dict get $cells $key]
    }
  }
  return $crowded
}

proc legalize_spread {{limit 650} {bin 5.0}} {
  detailed_placement
  set last -1
  for {set round 1} {$round <= 4} {incr round} {
    set crowded [crowded_cells $limit $bin]
    puts "spread round $round: [llength $crowded] cells in bins over $limit pins"
    if {[llength $crowded] == 0 || [llength $crowded] == $last} break
    set last [llength $crowded]
    set_placement_padding -instances [lmap inst $crowded {sta::find_instance [$inst getName]}] -left 1 -right 1
    detailed_placement
  }
}
