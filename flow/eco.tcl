# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
load_timing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_before.spef
}

puts "before ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/5_3_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/5_3_eco_hold_before.rpt

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The fanout count crashes in this OpenROAD (CheckFanouts::check), and the
# Liberty sets no fanout limit, so only slew and capacitance are counted
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "electrical violations: $electrical"

# -----------------------------------------------------------------------------
# Repair and incremental route
# -----------------------------------------------------------------------------

# Only cells that repair adds or resizes move. Their nets lose their wires and
# are routed again on new guides, and the rest of the routing stays.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $electrical > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "ECO detailed route violations: $violations"
    if {$violations > 0} {
        write_db $build/5_3_eco_failed.odb
        error "ECO route left $violations violations, see $build/5_3_eco_drc.rpt"
    }
} else {
    puts "ECO: no repair needed"
}

global_connect
write_db $build/5_3_eco.odb
