# -----------------------------------------------------------------------------
# route_global.tcl
# Global route, antenna check and timing repair
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/scan_guard.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
load_timing 0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# The extraction reads M7 at 1.3 times the platform's capacitance. M7 carries
# long nets at the height of the SRAMs, among them write data that climbs a
# macro channel to its pin column, so the estimates after global route take
# M7 at that value. The other layers extract at or below the platform's
# values and are kept. The command clears a layer's resistance when none is
# given, so the platform's M7 value is repeated.
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1911

# The router finds the clock nets, which it keeps on the clock layers, from
# the SDC's clocks, so the SDC is read ahead of it, with the port budgets
# taken on the placement's parasitics as after the tree
estimate_parasitics -placement
read_constraints

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# An overflow stops the stage (GRT-0119), and the congestion report shows where
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_units $build/5_1_grt_units_before.rpt
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# -----------------------------------------------------------------------------
# Repair on routed parasitics
# -----------------------------------------------------------------------------

# Setup repair here sizes, swaps flavours and buffers, but does not swap
# pins, clone gates or remove buffers: with those moves, sign-off's rtl check
# lost the partners of registers that synthesis had merged (lane_penalty[29]
# to [56], position_item[1:0] and the counters that they feed) on every
# database from this stage on, while it passed on the clock tree database;
# without them it reads this stage's netlist as it reads the tree's
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
guard_scan_inputs 1
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
guard_scan_inputs 0
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_congestion_repair.rpt
check_placement -verbose

# The incremental route after repair left 5 overflowing edges of 6 million
# (M2 to M4), which its short search does not clear, so the design is
# routed again in full; an overflow then stops the stage (GRT-0116)
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Second repair on the final routes
# -----------------------------------------------------------------------------

# The first repair saw the incremental routes, and the full route moves
# nets. In the frozen RTL's run, two write-data nets of u_pilot_mem_3 came
# out of it at 93 um, from AO221x1 drivers placed 34 um east of the channel
# mouth to pins 44 um up the channel. They passed the limit on this estimate
# and read 0.34 ns at SS once extracted, 18% more capacitance than here.
# Setup, repaired to +0.06 ps, read -9.5 ps after the full route in that
# run and -29.8 ps in a trial with the chains restitched by arrival. So
# repair runs again with the same margins on the routes that detailed route
# will follow. A congested incremental route is routed again in full.
estimate_parasitics -global_routing
puts "before the second repair"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
guard_scan_inputs 1
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
guard_scan_inputs 0
detailed_placement
file delete $build/5_1_grt_congestion_second.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_congestion_second.rpt
check_placement -verbose
if {[file exists $build/5_1_grt_congestion_second.rpt]} {
    puts "second repair: the incremental route is congested, routing in full"
    global_route -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode, so
# nothing can be repaired. A violation found here stops the stage.
set antenna_nets [check_antennas -report_file $build/5_1_grt_antennas.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "slew violations: [sta::max_slew_violation_count],\
      capacitance violations: [sta::max_capacitance_violation_count]"
report_units $build/5_1_grt_units.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $build/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/5_1_grt_hold.rpt
report_clock_skew -setup > $build/5_1_grt_clock.rpt
report_clock_skew -hold >> $build/5_1_grt_clock.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

# Repair's new cells join the supply nets here
global_connect
write_db $build/5_1_grt.odb
