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
# The fanout count crashes in this OpenROAD (CheckFanouts::check), and the
# Liberty sets no fanout limit, so only slew and capacitance are counted
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "electrical violations: $electrical"

# -----------------------------------------------------------------------------
# Threshold swap
# -----------------------------------------------------------------------------

# An incremental detailed route after buffer repair went wrong on this
# database (over a million markers and 40 GB at 30% of its first pass), so
# the ECO changes threshold flavours only. The L, SL and R cells share one
# footprint and pin layout, so no wire moves. Hold misses need buffers and
# are left to a routed ECO.
if {$setup_slack < $eco_setup_margin || $electrical > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
    }

    # The global router must be live, or a swap crashes in its callback
    # (GlobalRouter::addDirtyNet). Its guides are not used again.
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp

    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![dict exists $before $name]} {
            error "ECO added $name, which would need routing"
        }
        lassign [dict get $before $name] old_master width height
        if {[$master getWidth] != $width || [$master getHeight] != $height} {
            error "ECO changed the footprint of $name ($old_master to [$master getName])"
        }
        if {[$master getName] ne $old_master} {
            incr swapped
        }
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "ECO removed cells"
    }
    puts "ECO: $swapped cells changed threshold flavour"

    # The router's callback drops the wires of every net on a swapped cell,
    # so the swaps are written out and applied to the routed database in a
    # session of their own (scripts/eco_apply.py)
    set handle [open $build/5_3_eco_swaps.txt w]
    foreach inst [$block getInsts] {
        set old_master [lindex [dict get $before [$inst getName]] 0]
        if {[[$inst getMaster] getName] ne $old_master} {
            puts $handle "[$inst getName] $old_master [[$inst getMaster] getName]"
        }
    }
    close $handle

    puts "after ECO"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
} else {
    puts "ECO: no repair needed"
    close [open $build/5_3_eco_swaps.txt w]
}
