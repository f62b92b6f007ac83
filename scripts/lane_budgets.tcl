# Lane port budgets in the eight placed contexts, in the flat session of
# scripts/flat_timing.tcl (MODE func; CORNER, netlists and parasitics as there).
# The budgets are the lane's own: the set_input_delay and set_output_delay values of
# LANE_SDC, counted from the mean clock arrival at the lane's registers.
# The external part of an input is its arrival at the lane's first cells, less that
# mean. For an output it is the time from the lane's driver to the top's capturing
# register, clock skew included, read from the driver's required time. Both include
# the short wire inside the lane, so they err on the strict side.

set flat_open_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {$mode ne "func"} {
  fail "the port budgets are functional: MODE must be func"
}

# BUDGETS
set lane_sdc [existing [setting LANE_SDC constraints/rfc_lane_func.sdc]]
set handle [open $lane_sdc]
set budget [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
    if {![regexp {^\s*set_(input|output)_delay .*-(max|min) (-?[0-9.]+) \$(inputs|outputs)\s*$} $line -> direction side value]} {
      fail "$lane_sdc: unparsed line '$line'"
    }
    dict set budget $direction $side $value
  } elseif {[regexp {^\s*create_clock .*-period ([0-9.]+)} $line -> value]} {
    dict set budget period $value
  } elseif {[regexp {^\s*set_clock_uncertainty -(setup|hold) ([0-9.]+)} $line -> side value]} {
    dict set budget uncertainty $side $value
  }
}
close $handle
foreach key {{input max} {input min} {output max} {output min} period {uncertainty setup} {uncertainty hold}} {
  if {![dict exists $budget {*}$key]} {
    fail "$lane_sdc sets no $key"
  }
}
puts [format "budgets from %s: input %s / %s ps, output %s / %s ps (max / min)" $lane_sdc \
  [dict get $budget input max] [dict get $budget input min] [dict get $budget output max] [dict get $budget output min]]

# Pin times in ps, worst of rise and fall; empty where untimed
proc pin_time {pin property side {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin ${property}_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Ports that func mode holds constant or uses only in shift. Unused ports (the reserved
# bits of cfg_word) are listed, not judged.
set untimed_ports {clk scan_en test_mode scan_in* scan_out*}

# REGISTER CLOCK PINS OF EACH LANE
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
  if {[regexp {^(u_lane_[0-7])/} $name -> lane]} {
    dict lappend clock_pins $lane $pin
  }
}

set failures 0
foreach lane $lanes {
  # MEAN REGISTER ARRIVAL
  # The registers take the rising edge; the falling edge's arrival, half a period
  # later, is left out
  set sum 0.0
  set count 0
  foreach pin [expr {[dict exists $clock_pins $lane] ? [dict get $clock_pins $lane] : {}}] {
    set early [pin_time $pin arrival min rise]
    set late [pin_time $pin arrival max rise]
    if {$early eq "" || $late eq ""} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    fail "$lane: no register clock arrival"
  }
  set mean [expr {$sum / $count}]

  # PORTS
  set worst [dict create input,max {} input,min {} output,max {} output,min {}]
  set misses {}
  set untimed {}
  set unused {}
  foreach pin [get_pins $lane/*] {
    set port [get_full_name $pin]
    set port_name [string range $port [string length $lane/] end]
    set skip 0
    foreach pattern $untimed_ports {
      if {[string match $pattern $port_name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set direction [get_property $pin direction]
    set net [get_nets -quiet $port]
    if {[llength $net] != 1} {
      lappend unused $port_name
      continue
    }
    set inside [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    set measured {}
    foreach leaf $inside {
      if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
        set late [pin_time $leaf arrival max]
        set early [pin_time $leaf arrival min]
        if {$late ne ""} {
          lappend measured max [expr {$late - $mean}]
        }
        if {$early ne ""} {
          lappend measured min [expr {$early - $mean}]
        }
      } elseif {$direction eq "output" && [get_property $leaf direction] eq "output"} {
        foreach side {max min} {
          foreach edge {rise fall} {
            set arrival [get_property $leaf arrival_${side}_$edge]
            set slack [get_property $leaf slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            if {$side eq "max"} {
              lappend measured max [expr {[dict get $budget period] + $mean - [dict get $budget uncertainty setup] - $required}]
            } else {
              lappend measured min [expr {$mean + [dict get $budget uncertainty hold] - $required}]
            }
          }
        }
      }
    }
    if {![llength $measured]} {
      lappend untimed $port_name
      continue
    }
    foreach {side value} $measured {
      set key $direction,$side
      set limit [dict get $budget $direction $side]
      set over [expr {$side eq "max" ? $value > $limit : $value < $limit}]
      if {$over} {
        lappend misses [list [expr {abs($value - $limit)}] [format "%s %s %s %.1f ps against %s" $port_name $direction $side $value $limit]]
      }
      set held [dict get $worst $key]
      if {$held eq "" || ($side eq "max" ? $value > [lindex $held 0] : $value < [lindex $held 0])} {
        dict set worst $key [list $value $port_name]
      }
    }
  }

  # VERDICT
  set line [format "%-9s mean register clock %.1f ps" $lane $mean]
  foreach key {input,max input,min output,max output,min} {
    set held [dict get $worst $key]
    if {$held eq ""} {
      fail "$lane: no $key path measured"
    }
    append line [format ", %s %.1f (%s)" $key {*}$held]
  }
  puts $line
  if {[llength $unused]} {
    puts "NOTE  $lane: [llength $unused] ports unused inside the lane: $unused"
  }
  if {[llength $untimed]} {
    puts "NOTE  $lane: [llength $untimed] ports drive no timed path in the lane: $untimed"
  }
  if {[llength $misses]} {
    puts "FAIL  $lane: [llength $misses] port budgets exceeded; worst first:"
    foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 19] {
      puts "      [lindex $miss 1]"
    }
    incr failures
  }
}

set estimate [expr {$no_spef ? " (estimate, no parasitics)" : ""}]
if {$failures} {
  puts "FAIL  lane port budgets in $failures of 8 contexts at $corner$estimate"
  exit 1
}
puts "PASS  lane port budgets in all 8 contexts at $corner$estimate"
