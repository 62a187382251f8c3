# -----------------------------------------------------------------------------
# views_probe.tcl
# Figures for the integration notes, read from the final database at SS with
# the functional SDC view: the setup slack at every clock gate's enable, or
# the arrival at each input's first cell
# -----------------------------------------------------------------------------

source flow/load.tcl

set views $build/views
set probe $::env(PROBE)

foreach file [liberty_files SS] {
    read_liberty $file
}
read_liberty $lib_dir/$macro_master.lib
read_db $build/6_final.odb
read_spef $views/mud_SS.spef
read_sdc $::env(PROBE_SDC)

set handle [open $::env(PROBE_OUT) w]
set untimed [open $::env(PROBE_OUT).untimed w]
if {$probe eq "gates"} {
    # Worst setup slack (ps) at the ENA pin of every ICG cell
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    if {![llength $gates]} {
        error "no ICG cell in $build/6_final.odb"
    }
    foreach gate $gates {
        set name [get_full_name $gate]
        set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "no timed path ends at $name/ENA"
        }
        puts $handle [format "%-60s %10.2f" $name [get_property [lindex $paths 0] slack]]
    }
} elseif {$probe eq "inputs"} {
    # Latest arrival (ps) at the first cell pin behind each data input. An
    # input with no timed path (held by case analysis, or unread) is listed
    # as untimed.
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in [list $core_clock $apb_clock]} continue
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            puts $::untimed $name
            continue
        }
        set point [lindex [get_property [lindex $paths 0] points] 1]
        puts $handle [format "%-24s %10.3f %s" $name [get_property $point arrival] \
            [get_full_name [get_property $point pin]]]
    }
} else {
    error "PROBE must be gates or inputs, not $probe"
}
close $handle
close $untimed
