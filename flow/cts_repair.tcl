# -----------------------------------------------------------------------------
# cts_repair.tcl
# Timing repair after the clock tree
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/scan_guard.tcl
read_db $build/4_2_restitch.odb
load_timing 0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Propagated clocks
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built,
# taken on the placement's parasitics
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew -setup > $build/4_cts_clock.rpt
report_clock_skew -hold >> $build/4_cts_clock.rpt
report_clock_latency >> $build/4_cts_clock.rpt
report_units $build/4_cts_units_before.rpt
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# SRAM clock arrivals at SS
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        puts [format "clock arrival %-24s %7.1f ps" [$inst getName] [sta::time_sta_ui [$path arrival]]]
    }
}

# -----------------------------------------------------------------------------
# Setup repair at SS and hold repair at FF
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
guard_scan_inputs 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
guard_scan_inputs 0
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

global_connect

estimate_parasitics -placement
report_units $build/4_cts_units.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $build/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/4_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

write_db $build/4_cts.odb
