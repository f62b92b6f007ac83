# INSTANCES
# An instance counts as changed when its master, place, orientation or any pin's net differs.
# Fill, taps and decaps are left out, since the fill is placed again after every ECO.
proc logic_instances {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set found [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILL|DECAP)} $master]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    set box [$inst getBBox]
    dict set found [$inst getName] [list $master [$box xMin] [$box yMin] [$inst getOrient] [lsort -stride 2 $pins]]
  }
  return $found
}

set closed [logic_instances $::env(CLOSED_DB)]
set eco [logic_instances $::env(ECO_DB)]

# COMPARISON
set added {}
set changed {}
dict for {name description} $eco {
  if {![dict exists $closed $name]} {
    lappend added $name
  } elseif {[dict get $closed $name] ne $description} {
    lappend changed $name
  }
}
set removed {}
dict for {name description} $closed {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}

# REPORT
set cells [dict size $closed]
set share [expr {100.0 * ([llength $added] + [llength $changed]) / $cells}]
set summary [format "%d cells in the closed lane: %d added, %d changed, %d removed; added and changed %.2f%%, limit 2%%" \
  $cells [llength $added] [llength $changed] [llength $removed] $share]
set handle [open $::env(REPORT) w]
puts $handle $summary
foreach kind {added changed removed} {
  foreach name [set $kind] {
    puts $handle "$kind $name"
  }
}
close $handle
puts $summary
if {$share >= 2.0} {
  error [format "added and changed instances are %.2f%% of the lane's cells, at or over 2%%" $share]
}
