source [file dirname [info script]]/setup.tcl

read_top_physical
read_top_timing
read_verilog $out/synth.v
link_design rfc_top
read_constraints $::env(SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# LANE ROW
# Eight lanes in R0, west to east, over the band. The edge margin is one
# widest channel, and the north margin keeps the lanes clear of the die edge.
set lane_master [[ord::get_db] findMaster rfc_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set lanes 8
set north_margin [snap 4.0 $row_height]

# The lane's pins lie on its own M3 and M5 tracks (0.036 and 0.048 um pitch), so every
# lane origin sits on both track grids and on the site grid, a multiple of 0.432 um.
# Off the M5 grid by half a pitch, the router finds no access to a pin.
set lane_grid 0.432
set core_inset [expr {4 * $row_height}]
set channel [expr {[snap [expr {$lane_width + 6.0}] $lane_grid] - $lane_width}]
set edge_margin [expr {[snap [expr {$core_inset + 12.0}] $lane_grid] - $core_inset}]

# BAND
# The band is sized by routing: about 700 horizontal wires fan out west from
# the AXI engines, on M4 and M6 at about 22 usable tracks per micrometre, and
# a fifth of the band is kept for the lane pin escapes, supply vias and clock.
set band_wires 700
set tracks_per_um 22.0
set band_routing_share 0.8
set band_height [snap [expr {$band_wires / $tracks_per_um / $band_routing_share}] $row_height]

# DIE
set core_width [expr {$lanes * $lane_width + ($lanes - 1) * $channel + 2 * $edge_margin}]
set core_height [expr {$band_height + $lane_height + $north_margin}]
set die_width [expr {$core_width + 2 * $core_inset}]
set die_height [expr {$core_height + 2 * $core_inset}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]
source $tracks_script
suppress_message PPL 70
puts [format "die %.3f x %.3f um, band %.3f um, lanes %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $band_height $lane_width $lane_height $channel]

# LANE PLACEMENT
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]
set lane_y [expr {$core_y + $band_height}]
set band_top $lane_y
set lane_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_x + $edge_margin + $lane * ($lane_width + $channel)}]
  lappend lane_x $x
  place_macro -macro_name u_lane_$lane -location [list $x $lane_y] -orientation R0 -exact
  puts [format "u_lane_%d at %.3f %.3f" $lane $x $lane_y]
}
check_lane_row

# SOUTH PINS
# Lane i's slice of dbk_data lies under the west half of lane i, where its
# cmp_ pins are, and its slice of mc_pix_data under the east half, by its px_
# pins. The handshakes, clk and rst_n sit at the centre of the edge, between
# lanes 3 and 4.
proc place_row {names layer x0 x1 y} {
  set count [llength $names]
  set pitch [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.168} -force_to_die_boundary
    incr index
  }
}
proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set slice_margin 1.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [lindex $lane_x $lane]
  set middle [expr {$x + $lane_width / 2}]
  place_row [bus dbk_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] M5 \
    [expr {$x + $slice_margin}] [expr {$middle - $slice_margin}] 0
  place_row [bus mc_pix_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] M5 \
    [expr {$middle + $slice_margin}] [expr {$x + $lane_width - $slice_margin}] 0
}

set centre_pins [concat dbk_valid dbk_ready dbk_row_end dbk_frame_end mc_pix_valid \
  clk rst_n mc_req_valid mc_req_ready [bus mc_req_addr 0 34]]
set centre_pitch 0.096
set centre_x [expr {$die_width / 2}]
set centre_span [expr {[llength $centre_pins] * $centre_pitch}]
place_row $centre_pins M5 [expr {$centre_x - $centre_span / 2}] [expr {$centre_x + $centre_span / 2}] 0

# EAST PINS
# The memory fabric enters within the band's height, alternating between M4
# and M6 so that each layer has room for its wires. Read and write data bits
# take turns over the whole height, so that the read data's input buffers and
# delay cells and the W buffer's output cells spread over the band: with the
# read data in the south half alone, their cells made the densest knot of the
# die, which the detailed router did not finish.
set data_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  set pair [list "axi_rdata\[$bit\]" "axi_wdata\[$bit\]"]
  if {$bit % 2} {
    set pair [lreverse $pair]
  }
  lappend data_pins {*}$pair
}
set axi_pins [concat axi_arvalid axi_arready [bus axi_araddr 0 39] [bus axi_arlen 0 7] \
  axi_rvalid axi_rready [bus axi_rresp 0 1] axi_rlast $data_pins \
  axi_awvalid axi_awready [bus axi_awaddr 0 39] [bus axi_awlen 0 7] \
  axi_wvalid axi_wready axi_wlast \
  axi_bvalid axi_bready [bus axi_bresp 0 1]]
# A pin is as wide as its layer's wires. M4 pins 32 nm wide, as on M6, broke the
# layer's width table and stood 20 nm from wires on the next track, which left most
# of the router's markers at the east edge.
proc place_column {names layers x y0 y1} {
  set count [llength $names]
  set pitch [expr {($y1 - $y0) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$y0 + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::units)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.168 $width] -force_to_die_boundary
    incr index
  }
}
place_column $axi_pins {M4 M6} $die_width $core_y [expr {$band_top - 1.0}]

# WEST PINS
# Register port, its clock and reset, and test, within the band's height
set west_pins [concat hclk hresetn ahb_hsel [bus ahb_haddr 0 7] [bus ahb_htrans 0 1] \
  ahb_hwrite [bus ahb_hwdata 0 31] ahb_hready ahb_hreadyout [bus ahb_hrdata 0 31] ahb_hresp \
  scan_en test_mode [bus scan_in 0 16] [bus scan_out 0 16]]
place_column $west_pins {M4} 0 $core_y [expr {$band_top - 1.0}]

# Every port is placed by the rules above
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

# FENCES
# The slices, the AXI engines and the mid-band registers are fenced (see
# units.tcl); the centre and the register file follow their wires. Every
# slice has the same strip under its lane, so that the eight lanes see the
# same port paths. The east fence stands below the strips of lanes 6 and 7
# and clear of the rows along the south edge, where the port buffers go.
source [file dirname [info script]]/units.tcl
set core_x1 [expr {$core_x + $core_width}]
set slice_strip [snap 10.0 $row_height]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [lindex $lane_x $lane]
  fence_unit lane_$lane $x [expr {$band_top - $slice_strip}] [expr {$x + $lane_width}] $band_top
}
# 150 um, so that the AXI engines' 1,740 um2 of cells stand at 44% of the fence
# (at 100 um, 66%, and 95 to 100% in places once the hold buffers joined them)
set east_width 150.0
fence_unit axi [expr {$core_x1 - $east_width}] [expr {$core_y + [snap 3.0 $row_height]}] \
  $core_x1 [expr {$band_top - $slice_strip}]
set mid_width 40.0
fence_unit mid_band [expr {$centre_x - $mid_width / 2}] [expr {$core_y + [snap 13.0 $row_height]}] \
  [expr {$centre_x + $mid_width / 2}] [expr {$core_y + [snap 23.0 $row_height]}]

# CHANNELS
# Rows stop under the lanes: the channels between them and the strip above
# carry wires only. Placement blockages would serve as well, but the global
# placer counts their area against every fence, whatever their position.
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= round($lane_y * $units)} {
    odb::dbRow_destroy $row
  }
}

# TIE CELLS
# One tie cell for each load, so that no constant net crosses the band: synthesis
# leaves one TIEHI and one TIELO, and the constant-one net reached 79 inputs
foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}
set shared 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      incr shared
    }
  }
}
if {$shared} {
  error "$shared tie cells still drive more than one load"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

connect_supplies
write_db $out/floorplan.odb
