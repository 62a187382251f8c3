# -----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical ECO on the routed database
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
load_timing 0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The SDC is read after the first extraction, so that the port budgets count
# from the routed clock arrivals
proc extracted_timing {tag} {
    global build platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/5_3_eco_$tag.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/5_3_eco_$tag.spef
    }
    if {$tag eq "before"} {
        read_constraints
    }
    puts "ECO, $tag"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    # The fanout count crashes in this OpenROAD (CheckFanouts::check), and
    # the Liberty sets no fanout limit, so only slew and capacitance count
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    puts "slew violations: $slew, capacitance violations: $cap"
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $build/5_3_eco_setup_$tag.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $build/5_3_eco_hold_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $build/5_3_eco_electrical_$tag.rpt
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                 [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {$slew + $cap}]]
}

lassign [extracted_timing before] setup_slack hold_slack electrical

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Every cell's master and place, and every net's pins, before the repair
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical == 0} {
    puts "ECO: no repair needed"
    write_db $build/5_3_eco.odb
    return
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

# The resizer estimates the nets that it changes from the global router's
# routes; every other net keeps its extracted parasitics. Buffers are only
# added and cells only resized: removing buffers, cloning gates and swapping
# pins would disturb more of the routing than the repair needs.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap

# Only new and resized cells may move: the rest are locked while the placer
# legalises
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

# A net is routed again if its pins changed or one of its cells is new,
# resized or moved; the rest keep their wires
set changed_cells 0
set added_cells 0
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added_cells
    } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    } else {
        incr changed_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
set removed_cells 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed_cells
    }
}
puts "ECO: $added_cells cells added, $changed_cells resized or moved, $removed_cells removed, [dict size $dirty] nets to route again"

set unwired 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
puts "ECO: $unwired signal nets without wires before the router"

global_connect
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed route of the changed nets
# -----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
write_routed 5_3_eco

# -----------------------------------------------------------------------------
# Extracted timing after the ECO
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
extracted_timing after
