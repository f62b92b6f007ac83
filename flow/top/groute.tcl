source [file dirname [info script]]/setup.tcl

open_top_stage cts {ss ff}
set_flow_rc
set_wire_rc -clock -layer M5
dont_use_cells

# The SDC picks its reference register when read, so the parasitics come first
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7; M8 and M9 carry the supply mesh only. The spine's nets go on M6
# and M7, so that its branches have the same layers east and west: on M4 the east
# branch came 27.6 ps late. The router takes one layer range for every net typed
# clock, so the band's tree nets are typed as signals for the global route, and their
# type returns once it is done. With every clock net over 40 um held to M6 and M7,
# the gated trunks at the east end overflowed M6 beside the AXI pins.
set long_clock_net 100.0
set short_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $long_clock_net * [[ord::get_db_block] getDbUnitsPerMicron]} {
    lappend short_clock_nets $net
    $net setSigType SIGNAL
  }
}
puts "[llength $short_clock_nets] short clock nets routed with the signals"
set_routing_layers -signal M2-M7 -clock M6-M7
# With every layer at full capacity the global route put 96% of the wire on M2 to M4
# (M5 2%, M6 7%, M7 0% used) and the detailed route stalled at 8,000 markers, most of
# them end-of-line and spacing on M2 to M4 among the cells' pins. Capacity held back
# on M2 and M3 moves wires up. Held back on M4 and M6 as well, it overflowed at the
# column of AXI pins on the east edge, which only those layers reach.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
global_route -congestion_iterations 60 -congestion_report_file $out/reports/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing groute_initial

# TIMING REPAIR ON THE ROUTES
global_route -start_incremental
# The slew and load limits get margins, since detailed routing lengthens the long
# band wires: with none, 121 pins ended over the slew limit (up to 0.41 ns)
free_test_controls
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 150
hold_test_controls
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold first only where the loads' setup slack takes the delay, with 20 ps kept, so
# that a delay lands on the branch that needs it: a port wire that also feeds clock-gate
# enables keeps its setup. The misses left then get delay whatever it costs setup.
# The kit's delay cells, which the platform's list bars, may serve hold repair: a
# shift path between neighbouring scan flops then takes one cell, not a string of buffers
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
# The core clock's inputs get 10 ps more, for this repair only. Flat timing counts the
# port budgets from the mean arrival of every register, the lanes' included, which
# stands about 14 ps earlier than the band's alone, and it read -0.3 ps of hold on a
# scan input where the top alone read +8.4 ps.
# The AXI inputs are left out, since two delay cells on each read data bit already
# crowd the east end.
set core_inputs [get_ports {dbk_valid dbk_data[*] dbk_row_end dbk_frame_end mc_req_valid mc_req_addr[*] scan_en test_mode}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min -10 $core_inputs
# The margin is 15 ps here. The flow times functional mode only, and with 10 ps the
# sign-off's shift mode read -3.5 ps on two scan paths into clock-gated registers where
# the flow's last timing read +4.3 ps or more
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 60
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 60
set_dont_use $delay_cells
legalize_spread
global_route -end_incremental -congestion_report_file $out/reports/groute.incremental.rpt

# SECOND HOLD PASS
# The repair works on estimates for the nets that it changes, and the incremental
# route then gives them their own: two skid registers behind dbk_row_end lost 24 ps
# of hold here. A second pass on the routed estimates mends what was lost.
estimate_parasitics -global_routing
report_stage_timing groute_first_pass
global_route -start_incremental
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 60
set_dont_use $delay_cells
legalize_spread
global_route -end_incremental -congestion_report_file $out/reports/groute.second.rpt
foreach net $short_clock_nets {
  $net setSigType CLOCK
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing today
repair_antennas -iterations 5 -ratio_margin 30
connect_supplies
check_placement -verbose

# CHECKS AND REPORTS
check_constrained $out/reports/groute.setup.txt
check_lane_row
check_supplies
estimate_parasitics -global_routing
report_stage_timing groute
report_register_arrivals $out/reports/groute.arrivals.txt
report_design_area
save_stage groute
