# Band flops join the chains after global placement. The core clock's flops
# are cut into sixteen columns from west to east; column c opens chain c
# ahead of the lanes that the RTL already chains (lane 2k, then lane 2k+1).
# A chain whose last lane stands east of lane 1 then ends on one band flop
# at the west end, next to its scan_out pin: otherwise the lane's last flop
# would drive a wire across the band to the west edge within the port's
# output budget. The hclk flops form chain 16 on their own. No chain ends on
# a synchronizer's first stage.
source $::env(FLOW_DIR)/common/scan.tcl

proc domain_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitches flops in order from a net onto the pins that the net fed before
proc stitch_before {net order pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    $pin disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      $output connect $net
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  return $net
}

proc stitch_top_scan {report} {
  set block [ord::get_db_block]
  set handle [open $report w]

  # CORE CHAINS
  set keyed {}
  foreach inst [domain_flops clk] {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set chains 16

  # West-end flops that close the chains of lanes 2 to 7
  set closing {}
  set index 0
  while {[llength $closing] < $chains - 4} {
    set inst [lindex $sorted $index]
    if {[string match *.meta_reg [$inst getName]]} {
      incr index
      continue
    }
    lappend closing $inst
    set sorted [lreplace $sorted $index $index]
  }
  set total [llength $sorted]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $sorted [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set order [band_order $column 1]
    # The lane pin keeps whatever drives it now (the port, or a buffer
    # that placement added), and the column goes in between
    set lane [$block findInst u_lane_[expr {2 * ($chain / 4)}]]
    set lane_pin [$lane findITerm "scan_in\[[expr {$chain % 4}]\]"]
    set net [$lane_pin getNet]
    if {$net eq "NULL"} {
      error "[$lane getName]/scan_in\[[expr {$chain % 4}]\] is not connected"
    }
    set lane_pins [list $lane_pin]
    stitch_before $net $order $lane_pins
    puts $handle "chain $chain [llength $order] to [[[lindex $lane_pins 0] getInst] getName]"
  }

  # CHAIN ENDS
  for {set chain 4} {$chain < $chains} {incr chain} {
    set inst [lindex $closing [expr {$chain - 4}]]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    $port disconnect
    # The lane's output keeps its net under a name of its own: a net left with the
    # port's name is written as the port, which then has two drivers in the netlist
    $net rename "scan_tail_$chain"
    $port connect [stitch_before $net [list $inst] {}]
    puts $handle "chain $chain ends on [$inst getName]"
  }

  # FABRIC CHAIN
  set order [band_order [domain_flops hclk] 1]
  while {[string match *.meta_reg [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  set port [$block findBTerm "scan_out\[16\]"]
  set old [$port getNet]
  $port disconnect
  set last [stitch_before [[$block findBTerm "scan_in\[16\]"] getNet] $order {}]
  $port connect $last
  remove_dead_drivers $old
  puts $handle "chain 16 [llength $order] to scan_out\[16\]"
  close $handle
  puts "stitched [expr {$total + [llength $closing]}] core flops into $chains chains and [llength $order] fabric flops into one"
}

# CHAINS BY CLOCK BRANCH
# Once the tree is built, the band part of each core chain is stitched again so that
# flops on one leaf net of the tree follow each other. A shift path between two leaves
# of different gates or taps carries the 5% OCV of every buffer below their common
# point, 20 to 40 ps at FF, and took a delay cell on nearly every link; between flops
# on one leaf it needs none. The part's first and last flops stay, so the wires from
# the scan_in port and to the lane's pin, and their buffers, are kept.

# The band flops that feed a lane's scan input, in chain order, and the buffers on
# the links between them
proc chain_band_flops {lane_pin} {
  set flops {}
  set buffers {}
  set pending {}
  set net [$lane_pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![string match input* [$inst getName]]} {
      lappend pending $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match SDF* $master]} {
      break
    }
    if {[llength $flops]} {
      lappend buffers {*}$pending
    }
    set pending {}
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  return [list $flops $buffers]
}

# Within the chain, the leaves follow each other by nearest centre, and each leaf's
# flops by nearest neighbour, from where the chain stands
proc flop_point {inst} {
  return [$inst getLocation]
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc group_centre {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc nearest_path {flops point} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $flops {
      set distance [point_distance $point [flop_point $inst]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend path $inst
    set point [flop_point $inst]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc restitch_by_clock_branch {report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  set lane_pins {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set lane [$block findInst u_lane_[expr {2 * ($chain / 4)}]]
    lappend lane_pins [$lane findITerm "scan_in\[[expr {$chain % 4}]\]"]
  }

  # A buffer on a link that feeds only scan inputs goes first, its loads joined to its
  # input, since the new links would leave it without loads. One that also has
  # functional loads stays, and the new links pass it by. An empty list would strip
  # every buffer, the clock tree too.
  set link_buffers {}
  foreach lane_pin $lane_pins {
    lappend link_buffers {*}[lindex [chain_band_flops $lane_pin] 1]
  }
  set scan_only {}
  foreach inst [lsort -unique $link_buffers] {
    set functional 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        incr functional
      }
    }
    if {!$functional} {
      lappend scan_only [$inst getName]
    }
  }
  if {[llength $scan_only]} {
    remove_buffers {*}$scan_only
  }
  puts $handle "[llength [lsort -unique $link_buffers]] buffers on links, [llength $scan_only] of them on scan inputs only and removed"

  set total_before 0
  set total_after 0
  set chain 0
  foreach lane_pin $lane_pins {
    set flops [lindex [chain_band_flops $lane_pin] 0]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups [dict create]
    foreach inst [lrange $flops 1 end-1] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [list $first]
    set point [flop_point $first]
    set remaining [dict values $groups]
    while {[llength $remaining]} {
      set best 0
      set best_distance ""
      set index 0
      foreach group $remaining {
        set distance [point_distance $point [group_centre $group]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set path [nearest_path [lindex $remaining $best] $point]
      lappend order {*}$path
      set point [flop_point [lindex $path end]]
      set remaining [lreplace $remaining $best $best]
    }
    lappend order $last

    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] disconnect
    }
    set previous $first
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }

    set before [leaf_changes $flops]
    set after [leaf_changes $order]
    incr total_before $before
    incr total_after $after
    puts $handle "chain $chain [llength $order] flops on [dict size $groups] leaves, leaf changes $before -> $after"
    incr chain
  }
  close $handle
  puts "band chains stitched by clock leaf: leaf changes between neighbours $total_before -> $total_after"
}
