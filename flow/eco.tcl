# -----------------------------------------------------------------------------
# eco.tcl
# Timing and slew ECO on the routed database: threshold swaps only
# -----------------------------------------------------------------------------

# The L, SL and R flavours of a cell share one footprint and pin layout, so a
# swap moves no wire. A routed ECO with new buffers does not work here: the
# detailed router then routes the whole design again in its first pass (over
# a million markers and 40 GB at 30% of it), so slew and hold are repaired
# with margins before detailed route, and the ECO only swaps flavours: faster
# ones for setup (the resizer's swap move) and for slew, slower ones for hold
# (below).

source flow/load.tcl
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
load_timing 0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The SDC is read after the SPEF, so that the port budgets count from the
# routed clock arrivals
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_before.spef
}
read_constraints

# The timer's running worst slack must agree with its worst path, or the
# figures printed here are not the layout's
proc check_worst_slack {} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set path_worst [sta::time_sta_ui [$path_end slack]]
    if {abs($worst - $path_worst) > 0.01} {
        error "worst setup slack reads [format %.2f $worst] ps, its worst path [format %.2f $path_worst] ps"
    }
}

proc report_eco {tag} {
    global build
    puts "ECO, $tag"
    check_worst_slack
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    # The fanout count crashes in this OpenROAD (CheckFanouts::check), and
    # the Liberty sets no fanout limit, so only slew and capacitance count
    puts "slew violations: [sta::max_slew_violation_count],\
          capacitance violations: [sta::max_capacitance_violation_count]"
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $build/5_3_eco_setup_$tag.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $build/5_3_eco_hold_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $build/5_3_eco_slew_$tag.rpt
}
report_eco before

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# -----------------------------------------------------------------------------
# Hold by slower flavours
# -----------------------------------------------------------------------------

# The next flavour of a master along a list of suffix steps, or "" if none
proc next_flavour {name steps} {
    foreach {from to} $steps {
        if {[string match *$from $name]} {
            set next [string range $name 0 end-[string length $from]]$to
            if {[llength [get_lib_cells -quiet */$next]]} {
                return $next
            }
            return ""
        }
    }
    return ""
}

# The next slower flavour (SL, then L, then R) and the next faster one
proc slower_master {name} {
    next_flavour $name {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
}
proc faster_master {name} {
    next_flavour $name {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
}

# Registers, clock gates and latches keep their flavour: a swap there moves
# their own setup and clock-to-output too
proc swappable {master} {
    expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] && [slower_master $master] ne ""}
}

# For each endpoint under the hold margin, the gate on its path with the most
# setup slack takes the next slower flavour, if its output keeps the setup
# margin and adds no slew violation; otherwise the swap is undone and the
# next gate is tried. Rounds repeat while they swap something.
proc repair_hold_by_swaps {hold_margin setup_margin} {
    set total 0
    for {set round 1} {$round <= 8} {incr round} {
        # Path objects go stale once other slacks are asked for, so the
        # driver pins of every path are read first
        set found {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                              -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
            set drivers {}
            foreach pin [[$path_end path] pins] {
                if {![$pin is_top_level_port] && [$pin is_driver]} {
                    lappend drivers [get_full_name $pin]
                }
            }
            lappend found [list [get_full_name [$path_end pin]] $drivers]
        }
        if {![llength $found]} {
            break
        }
        set swapped 0
        set done {}
        foreach item $found {
            lassign $item endpoint drivers
            set ranked {}
            foreach name $drivers {
                set pin [get_pins $name]
                set inst [$pin instance]
                set inst_name [get_full_name $inst]
                set master [get_property $inst ref_name]
                if {[dict exists $done $inst_name] || ![swappable $master]} {
                    continue
                }
                lappend ranked [list [get_property $pin slack_max] $inst_name $master $name]
            }
            foreach candidate [lsort -real -decreasing -index 0 $ranked] {
                lassign $candidate slack inst_name master pin_name
                if {$slack < $setup_margin} {
                    break
                }
                set slew_before [sta::max_slew_violation_count]
                replace_cell $inst_name [slower_master $master]
                dict set done $inst_name 1
                if {[get_property [get_pins $pin_name] slack_max] >= $setup_margin
                    && [sta::max_slew_violation_count] <= $slew_before} {
                    incr swapped
                    break
                }
                replace_cell $inst_name $master
            }
        }
        puts "hold swaps, round $round: [llength $found] endpoints under $hold_margin ps, $swapped cells slowed"
        incr total $swapped
        if {!$swapped} {
            break
        }
    }
    return $total
}

# -----------------------------------------------------------------------------
# Slew by faster flavours
# -----------------------------------------------------------------------------

# Pins over their slew limit at any corner, read from the timer's own report
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

# Routed nets come out longer than the global router saw them, and the
# extraction reads more capacitance than its estimate, so some drivers end
# over the slew limit. Each such driver (the pin itself, or the driver of an
# input pin's net) takes the next faster flavour, which has the same
# footprint and a stronger output, and keeps it only if the hold slack
# through its output stays at the hold margin or above what it was. Clock
# gates keep their flavour. Rounds repeat while they swap something.
proc repair_slew_by_swaps {hold_margin} {
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set pins [slew_violators]
        if {![llength $pins]} {
            break
        }
        set drivers {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                if {[llength $pin] != 1} {
                    continue
                }
            }
            dict set drivers [get_full_name $pin] 1
        }
        set swapped 0
        foreach driver [dict keys $drivers] {
            set pin [get_pins $driver]
            set inst_name [get_full_name [$pin instance]]
            set master [get_property [$pin instance] ref_name]
            set faster [faster_master $master]
            if {$faster eq "" || [string match ICG* $master]} {
                continue
            }
            set hold_before [get_property $pin slack_min]
            replace_cell $inst_name $faster
            set hold_after [get_property [get_pins $driver] slack_min]
            if {$hold_after >= $hold_margin || $hold_after >= $hold_before} {
                incr swapped
            } else {
                replace_cell $inst_name $master
            }
        }
        puts "slew swaps, round $round: [llength $pins] pins over the limit, $swapped drivers made faster"
        incr total $swapped
        if {!$swapped} {
            break
        }
    }
    return $total
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# Cells whose flavour differs from the routed database's
proc swap_count {} {
    global before
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
            incr count
        }
    }
    return $count
}

# Slowing a clock buffer for hold moves the mean clock arrival of the port
# registers, and with it every port budget, since the SDC picks its
# reference register when it is read. In the second clean rebuild this
# session read +3.10 and -8.57 ps after its swaps, and the final stage -9.56
# and -3.74 ps (dec_ready into dec_data[24]_reg, scan_in[0] into
# beat_data[17]_reg). After each pass the SPEF and the SDC are read again,
# and another pass follows while a margin is missed and the last pass
# swapped a cell.
set slew_count [sta::max_slew_violation_count]
set swaps_before 0
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_count == 0} {
        break
    }

    # The global router must be live, or a swap crashes in its callback
    # (GlobalRouter::addDirtyNet). Its guides are not used again.
    if {$pass == 1} {
        global_route -start_incremental
    }
    if {$setup_slack < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp
    }
    set slew_swaps [repair_slew_by_swaps $eco_hold_margin]
    puts "ECO pass $pass: $slew_swaps drivers made faster for slew"
    set hold_swaps [repair_hold_by_swaps $eco_hold_margin $eco_setup_margin]
    puts "ECO pass $pass: $hold_swaps cells slowed for hold"

    foreach corner {slow fast} {
        read_spef -corner $corner $build/5_3_eco_before.spef
    }
    read_constraints
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew_count  [sta::max_slew_violation_count]
    set swaps [swap_count]
    puts [format "ECO pass %d: %d cells swapped in all, setup %.2f ps, hold %.2f ps, %d slew violations\
        with the budgets read again" $pass $swaps $setup_slack $hold_slack $slew_count]
    if {$swaps == $swaps_before} {
        break
    }
    set swaps_before $swaps
}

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

# The router's callback drops the wires of every net on a swapped cell, so
# the swaps are written out and applied to the routed database in a session
# of their own (scripts/eco_apply.py)
set handle [open $build/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set old_master [lindex [dict get $before [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $old_master} {
        puts $handle "[$inst getName] $old_master [[$inst getMaster] getName]"
    }
}
close $handle

# After the swaps this session's running worst slack read -2,485 ps and its
# TNS -8.7 us, where every path that report_checks found read +3.15 ps or
# more; read afresh from the SPEF, both read +3.15 ps and 0. The swaps leave
# the timer's incremental worst-slack and TNS figures stale, so the
# extraction is read again (the wires are unchanged) before the report.
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_before.spef
}
read_constraints
report_eco after
