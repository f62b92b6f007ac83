source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

open_top_stage place {ss ff}
read_constraints $::env(SDC)
set_flow_rc
dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lanes 8

# FENCES
# The fences hold the band's units through placement. The detailed placer keeps every
# cell outside a fence's group out of it, and at the east end the AXI fence and the slice
# strips leave no free rows within its reach, so the fences go once their cells are placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# LANE REGISTER ARRIVAL
# The lane's mean register arrival behind its clock pin, from the lane's own report
# (clk ss: N registers, min A mean B max C ps). The band's flops are delayed to it.
# The lane's figures count from an edge at the driving cell of its clock port, where the
# top's own buffer stands in context, so the arrival at the port's loads is taken off.
proc lane_arrival {corner} {
  set handle [open $::env(TOP_LANE_ARRIVALS)]
  set text [read $handle]
  close $handle
  if {![regexp "clk $corner: \\d+ registers, min \\S+ mean (\\S+) max" $text -> mean]} {
    error "$::env(TOP_LANE_ARRIVALS) gives no mean arrival of clk at $corner"
  }
  if {![regexp "clk $corner port loads: \\d+ pins, mean (\\S+) ps" $text -> port]} {
    error "$::env(TOP_LANE_ARRIVALS) gives no arrival at the clock port's loads at $corner"
  }
  return [expr {$mean - $port}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centre_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / $::units}]
}

proc place_buffer {name cell x y input output} {
  global block units
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# SPINE
# A balanced binary tree along the band: the root at the die centre above the clock
# pin, one buffer in each half and one between each pair of lanes. Each pair buffer
# drives its two lanes' clock pins, at the middle of their south edges, and the taps
# of the band's trees under those two lanes. The lane pins come off the clock first,
# since the tree builder would put them on a macro tree balanced only coarsely.
set clock_port_net [$block findNet clk]
set lane_pins {}
set lane_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pin [[$block findInst u_lane_$lane] findITerm clk]
  if {[$pin getNet] ne $clock_port_net} {
    error "u_lane_$lane/clk is not on clk"
  }
  $pin disconnect
  lappend lane_pins $pin
  lappend lane_x [centre_x $pin]
}

set spine_cell BUFx16f_ASAP7_75t_L
set root_net [clock_net spine_root]
place_buffer spine_root $spine_cell [mean $lane_x] 20.0 $clock_port_net $root_net
set pair_nets {}
for {set half 0} {$half < 2} {incr half} {
  set half_net [clock_net spine_half_$half]
  place_buffer spine_half_$half $spine_cell [mean [lrange $lane_x [expr {4 * $half}] [expr {4 * $half + 3}]]] 27.0 \
    $root_net $half_net
  for {set pair [expr {2 * $half}]} {$pair < 2 * $half + 2} {incr pair} {
    set pair_net [clock_net spine_pair_$pair]
    place_buffer spine_pair_$pair $spine_cell [mean [lrange $lane_x [expr {2 * $pair}] [expr {2 * $pair + 1}]]] 34.0 \
      $half_net $pair_net
    lappend pair_nets $pair_net $pair_net
  }
}
foreach pin $lane_pins pair_net $pair_nets {
  $pin connect $pair_net
}

proc nearest_lane {x} {
  set nearest 0
  for {set lane 1} {$lane < $::lanes} {incr lane} {
    if {abs([lindex $::lane_x $lane] - $x) < abs([lindex $::lane_x $nearest] - $x)} {
      set nearest $lane
    }
  }
  return $nearest
}

# TILE DIRECTORY ORDER
# The placer packs each tag bit's 64 registers into a cluster of its own, in any order,
# so every entry's 26 registers have about the same mean, and so have the gates and trees
# that the tree builder puts there. Within each bit's cluster the registers trade places
# so that the entries stand in one order in every cluster: eight slices by x, one for
# each group of eight entries that the first select level combines, and by y within a
# slice. Each entry's registers then have a mean of their own.
proc entry_order {a b} {
  return [expr {[lindex $a 0] - [lindex $b 0]}]
}
set tag_columns [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_manager\.entry_tag\[(\d+)\]_reg$} [string map {\\ {}} [$inst getName]] -> tag_index]} {
    dict lappend tag_columns [expr {$tag_index % 26}] [list [expr {$tag_index / 26}] $inst]
  }
}
dict for {bit cells} $tag_columns {
  set sites [lsort -integer -index 0 [lmap item $cells {list {*}[[lindex $item 1] getLocation] [[lindex $item 1] getOrient]}]]
  set order {}
  for {set first 0} {$first < [llength $sites]} {incr first 8} {
    lappend order {*}[lsort -integer -index 1 [lrange $sites $first [expr {$first + 7}]]]
  }
  foreach item [lsort -command entry_order $cells] site $order {
    lassign $site x y orient
    [lindex $item 1] setOrient $orient
    [lindex $item 1] setLocation $x $y
  }
}
puts "tile directory: [dict size $tag_columns] tag bits ordered by entry"

# CLOCK GATE COPIES
# A gate whose registers lie under several lanes (a skid entry holds a slice for every
# lane) would drive a gated tree along the whole band, far later than the rest, and one
# with hundreds of registers (a W buffer entry) a deep tree, which leaves its enable
# little of the cycle. Each gate gets a copy, on the same clock and enables, for each part
# of its registers: those under one lane, cut by x into parts of at most 64. The gate
# keeps the largest part and moves to it, as the copies do. Left where placement put
# it, a skid entry's gate kept lane 0's registers but hung on the centre lane's tap. The
# tree builder reached it through a clone of that tap on the centre pair's spine net,
# and the long net then got a buffer ahead of lane 3's clock pin, 38 ps behind the rest.
# Registers that span less than a lane pitch are cut by count only. The tile directory's
# 64 entries, 26 bits each, lie across the boundary between lanes 2 and 3, and cut there
# every entry's two parts had their means at the same two points: 128 gates, their trees
# and their delay buffers then stood at 90 to 99% density in two columns, where the
# detailed route left 1,250 of its 1,425 markers after its fifth pass.
set gate_sinks 64
set lane_pitch [expr {[lindex $lane_x 1] - [lindex $lane_x 0]}]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend xs [centre_x $iterm]
    }
  }
  if {![llength $xs]} continue
  set local [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $lane_pitch}]
  set lane_sinks [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend lane_sinks [expr {$local ? "all" : [nearest_lane [centre_x $iterm]]}] [list [centre_x $iterm] $iterm]
    }
  }
  set parts {}
  dict for {lane sinks} $lane_sinks {
    set sorted [lsort -real -index 0 $sinks]
    set size [expr {int(ceil([llength $sorted] / ceil([llength $sorted] / double($gate_sinks))))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      lappend parts [lmap item [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $item 1}]
    }
  }
  if {[llength $parts] < 2} continue
  set keep 0
  for {set index 1} {$index < [llength $parts]} {incr index} {
    if {[llength [lindex $parts $index]] > [llength [lindex $parts $keep]]} {
      set keep $index
    }
  }
  set xs {}
  set ys {}
  foreach iterm [lindex $parts $keep] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  set index -1
  foreach sinks $parts {
    incr index
    if {$index == $keep} continue
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [clock_net clock_gate_copy_$copies]
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $copy setPlacementStatus PLACED
  }
}
puts "$copies clock gate copies"

# BAND TAPS
# Every flop and clock gate on the clock pin moves to the tap under the nearest lane
set tap_cell BUFx12_ASAP7_75t_L
set tap_y 20.0
set tap_nets {}
set tap_buffers {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set net [clock_net band_tap_$lane]
  lappend tap_nets $net
  lappend tap_buffers [place_buffer band_tap_$lane $tap_cell [lindex $lane_x $lane] $tap_y [lindex $pair_nets $lane] $net]
}
set moved 0
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst getName] eq "spine_root"} continue
  set nearest [nearest_lane [centre_x $iterm]]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
  incr moved
}
puts "$moved clock sinks moved to the band taps"
connect_supplies

# BAND TREES
# One tree under each tap, and one for every gated clock and for hclk, which the tree
# builder leaves alone unless named. The platform's clock wire estimate is 51 ohm/um;
# the trees are routed on M5, which has 19.
set_wire_rc -clock -layer M5
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
lappend tree_nets hclk
# The names go as plain words: a Tcl list would brace the escaped ones
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# TILE DIRECTORY TREES
# Ordered by entry, each entry's tree still spans the directory, about 70 x 28 um. Each
# entry's gate and root buffer move by an offset set by the entry's index, on an 8 x 8
# grid at 2 um in x and 3 um in y, kept inside the span of the entry's registers, so
# that no two gates stand on one point. Leaf buffers stay at their registers' mean,
# since a leaf moved off it puts its registers over the clock slew limit.
proc tree_cells {net {depth 1}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend cells [list $inst $depth] {*}[tree_cells [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $cells
}
proc sink_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      lassign [sink_box [$output getNet]] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
# The tree builder gives each entry two leaf buffers of 13 to 15 registers over about
# 13 x 26 um, and the global router keeps every net that drives registers on the signal
# layers, so such a leaf net runs about 70 um, most of it on M2 and M3. Each leaf's
# registers are cut in two along the longer side of their span, and one half moves to a
# copy of the leaf at that half's mean. Both halves take a BUFx6f, since two BUFx12 for
# each entry crowd the densest 5 um bins to 86%.
set directory_leaf_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set directory_split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match {u_tile_manager.gen_tag*} [string map {\\ {}} [$inst getName]]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach item [tree_cells $gated] {
    set leaf [lindex $item 0]
    set net [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 8} continue
    lassign [sink_box $net] x0 y0 x1 y1
    set axis [expr {$y1 - $y0 > $x1 - $x0 ? 1 : 0}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    incr directory_split
    $leaf swapMaster $directory_leaf_cell
    set copy [odb::dbInst_create $block $directory_leaf_cell directory_leaf_$directory_split]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set copy_net [clock_net directory_leaf_$directory_split]
    [$copy findITerm Y] connect $copy_net
    foreach cell [list $leaf $copy] part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      if {$cell eq $copy} {
        foreach sink $part {
          [lindex $sink 2] disconnect
          [lindex $sink 2] connect $copy_net
        }
      }
      set x [mean [lmap sink $part {lindex $sink 0}]]
      set y [mean [lmap sink $part {lindex $sink 1}]]
      $cell setLocation [expr {round($x - [[$cell getMaster] getWidth] / 2)}] [expr {round($y)}]
    }
    $copy setPlacementStatus PLACED
  }
}
puts "tile directory: $directory_split leaf buffers split"

set directory_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_tile_manager\.gen_tag\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> entry]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set dx [expr {round((($entry / 8) % 8 - 3.5) * 2.0 * $units)}]
  set dy [expr {round(($entry % 8 - 3.5) * 3.0 * $units)}]
  lassign [sink_box $gated] x0 y0 x1 y1
  set margin [expr {round(1.0 * $units)}]
  foreach item [list [list $inst 0] {*}[tree_cells $gated]] {
    lassign $item cell depth
    if {$depth > 1} continue
    set box [$cell getBBox]
    set x [expr {min(max([$box xMin] + $dx, $x0 + $margin), $x1 - $margin - [$box getDX])}]
    set y [expr {min(max([$box yMin] + $dy, $y0 + $margin), $y1 - $margin - [$box getDY])}]
    $cell setLocation $x $y
    incr directory_moved
  }
}
puts "tile directory: $directory_moved gates and root buffers moved"
detailed_placement

# BALANCE
# The tree builder balances gated branches against free ones coarsely. Each group of
# registers, those behind one clock gate and those below one free branch of a tap, is
# delayed by buffers ahead of its gate or branch until its mean arrival reaches the
# latest group's. The lanes' pins are delayed likewise, until the lanes' registers
# (their pins' arrival plus the lane's own) reach it too. Arrivals are midway between
# early and late at SS, as the port budgets take them.
# The eight lanes form one group and every lane pin gets the same number of buffers.
# Balanced one by one, a lane that came within the tolerance one buffer earlier than
# the rest stayed 22 ps ahead of them, and the lane's own 74 ps of skew then left the
# flat skew over 100 ps.
proc pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc timing_pin {iterm} {
  # The database keeps the netlist's escapes in names
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

# Register clock pins below a net, through buffers and inverters; gates when asked
proc registers_below {net {through_gates 1}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && !$through_gates} {
      continue
    }
    if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[registers_below [$output getNet] $through_gates]
        }
      }
    } else {
      lappend pins [timing_pin $iterm]
    }
  }
  return $pins
}

proc has_gate_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_gate_below [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc group_mean {pins corner} {
  set times {}
  foreach pin $pins {
    set time [pin_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [mean $times]
}

# Groups: the pin ahead of which delay goes, and the register pins that it moves
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_root [$inst findITerm CLK]] ne "clk"} continue
  set pins [registers_below [[$inst findITerm GCLK] getNet] 0]
  if {[llength $pins]} {
    lappend groups [list [$inst findITerm CLK] $pins]
  }
}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [has_gate_below [$output getNet]]} continue
    lappend groups [list $iterm [registers_below [$output getNet] 0]]
  }
}
lappend groups [list $lane_pins lanes]

set lane_mean [lane_arrival ss]
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 22.0
set tolerance 6.0
set delays 0
set lane_step $delay_step
set lane_added 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach group $groups {
    lassign $group iterms pins
    if {$pins eq "lanes"} {
      lappend means [expr {[mean [lmap iterm $iterms {pin_arrival [timing_pin $iterm] ss}]] + $lane_mean}]
    } else {
      lappend means [group_mean $pins ss]
    }
  }
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $means ""]]
  }
  set added 0
  foreach group $groups mean $means {
    if {$mean eq "" || $mean >= $target - $tolerance} continue
    lassign $group iterms pins
    set count [expr {max(1, int(($target - $mean) / $delay_step))}]
    # The lanes hold most of the engine's registers, so their error moves the flat
    # reference and every lane's budgets. A buffer ahead of a lane pin adds about 28 ps,
    # not 22, so they never take more buffers than fit below the target, and the last
    # only when they stand more than half their own measured step short.
    if {$pins eq "lanes"} {
      if {$lane_added} {
        set lane_step [expr {($mean - $lane_before) / $lane_added}]
      }
      set count [expr {int(($target - $mean) / $lane_step)}]
      if {$count == 0 && $target - $mean > $lane_step / 2.0} {
        set count 1
      }
      set lane_before $mean
      set lane_added $count
      if {$count == 0} continue
    }
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      for {set step 0} {$step < $count} {incr step} {
        incr delays
        set name clock_delay_$delays
        insert_buffer -load_pins [timing_pin $iterm] -buffer_cell $delay_cell \
          -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 1.0}]] -buffer_name $name -net_name $name
        incr added
      }
    }
  }
  puts [format "balance pass %d: target %.1f ps, %d groups from %.1f to %.1f ps, %d delay buffers added" $pass $target \
    [llength $groups] [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $means ""]] \
    [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $means ""]] $added]
  puts [format "balance pass %d: lanes' registers at %.1f ps" $pass [lindex $means end]]
  if {!$added} break
}
connect_supplies
write_db $out/cts_tree.odb
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
# The SDC picks its reference register when read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# TREE REPORT
estimate_parasitics -placement
set handle [open $out/reports/cts.tree.txt w]
foreach corner {ss ff} {
  sta::worst_slack_cmd max
  set pins {}
  set taps {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend pins [format %.1f [pin_arrival [sta::find_pin u_lane_$lane/clk] $corner]]
    lappend taps [format %.1f [group_mean [registers_below [lindex $tap_nets $lane]] $corner]]
  }
  puts $handle "$corner lane clock pins:  [join $pins]"
  puts $handle "$corner band tap means:   [join $taps]"
  puts $handle [format "%s lane registers %.1f ps behind their pins, band register mean %.1f ps" \
    $corner [lane_arrival $corner] [mean_clock_arrival clk $corner]]
}
puts $handle "$copies clock gate copies, $delays delay buffers"
close $handle
report_register_arrivals $out/reports/cts_tree.arrivals.txt
report_stage_timing cts_tree

# SCAN CHAINS BY CLOCK LEAF
restitch_by_clock_branch $out/reports/cts.scan.txt
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS, then hold at both corners with a margin for flat timing. The band's
# registers sit about 500 ps down the tree, so 5% OCV costs every input port and many
# scan paths their hold: about a buffer in four is a hold buffer.
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold first only where the loads' setup slack takes the delay, with 20 ps kept, so
# that a delay lands on the branch that needs it: a port wire that also feeds clock-gate
# enables keeps its setup. The misses left then get delay whatever it costs setup.
# The kit's delay cells, which the platform's list bars, may serve hold repair: a
# shift path between neighbouring scan flops then takes one cell, not a string of buffers
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 60
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 60
set_dont_use $delay_cells
legalize_spread
connect_supplies
check_placement -verbose

# CHECKS AND REPORTS
check_constrained $out/reports/cts.setup.txt
check_lane_row
check_supplies
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_skew -corner $corner > $out/reports/cts.skew.$corner.txt
}
report_register_arrivals $out/reports/cts.arrivals.txt
report_stage_timing cts
report_design_area
save_stage cts
