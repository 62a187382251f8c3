# -----------------------------------------------------------------------------
# load.tcl
# Common session setup for the OpenROAD stages
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
set lib_dir $platform_dir/lib/NLDM

# -----------------------------------------------------------------------------
# Timing libraries and constraints
# -----------------------------------------------------------------------------

# The platform's Liberty files of one corner (SS, TT or FF), every flavour
proc liberty_files {tag} {
    global lib_dir vt_flavours liberty_families
    set files {}
    foreach flavour $vt_flavours {
        foreach {family date} $liberty_families {
            set stem $lib_dir/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_$date
            set found [glob -nocomplain $stem.lib $stem.lib.gz]
            if {[llength $found] != 1} {
                error "no single Liberty file for $stem"
            }
            lappend files [lindex $found 0]
        }
    }
    return $files
}

# SS for setup and FF for hold. The SRAM has a typical view only, which both
# corners read; the SDC derates it by 10%. Once the tree is built, a stage
# loads the libraries alone and reads the SDC after its parasitics (see
# read_constraints).
proc load_timing {{constraints 1}} {
    global lib_dir macro_master dont_use_cells platform_dir
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach file [liberty_files $tag] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $lib_dir/$macro_master.lib
    }
    if {$constraints} {
        read_constraints
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# The SDC leaves scan_en and test_mode live for the flow, so that shift paths
# get repaired too. With the tree built, each port budget counts from the
# register whose clock arrival lies nearest the mean, and that register is
# chosen when the SDC is read. Read before the parasitics, it was chosen on
# bare clock wires: the first pass's final report read a worst setup slack
# of 0.0 ps where sign-off read -24.2 ps (dec_ready), and the same layout and
# extraction with the SDC read after the SPEF read -24.4 ps. So the SDC is
# read once the parasitics that the stage times with are loaded.
proc read_constraints {} {
    set ::free_test_inputs 1
    read_sdc $::env(SDC_FILE)
}

# -----------------------------------------------------------------------------
# Routed databases
# -----------------------------------------------------------------------------

# After a detailed route: a database with violations is kept for inspection
# under its own name (STAGE_failed.odb), and the stage fails
proc write_routed {stage} {
    global build
    set violations [detailed_route_num_drvs]
    puts "$stage: detailed route violations: $violations"
    if {$violations > 0} {
        write_db $build/${stage}_failed.odb
        error "$stage: detailed route left $violations violations, see $build/${stage}_drc.rpt"
    }
    write_db $build/$stage.odb
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst setup and hold slack at the endpoints of each unit, named by the
# first part of the flat instance names (u_lane_0, u_corner_turn and so on)
proc report_units {file} {
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set dot [string first . $name]
        if {$dot > 0} {
            dict set units [string range $name 0 [expr {$dot - 1}]] 1
        }
    }
    set handle [open $file w]
    puts $handle [format "%-24s %12s %12s  %s" unit "setup (ps)" "hold (ps)" "worst setup endpoint"]
    foreach unit [lsort [dict keys $units]] {
        set cells [get_cells -quiet $unit.*]
        set row [list $unit]
        set endpoint -
        foreach side {max min} {
            set paths [find_timing_paths -to $cells -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
                if {$side eq "max"} {
                    set endpoint [get_full_name [$path pin]]
                }
            } else {
                lappend row -
            }
        }
        puts $handle [format "%-24s %12s %12s  %s" {*}$row $endpoint]
    }
    close $handle
}
