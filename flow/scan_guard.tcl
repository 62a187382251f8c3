# -----------------------------------------------------------------------------
# scan_guard.tcl
# Hold guard at the scan chains' first flops
# -----------------------------------------------------------------------------

# More hold uncertainty at the clock pins of the scan chains' first flops,
# for repair only (scan_input_hold_guard in flow/settings.tcl); 8 ps is the
# SDC's hold uncertainty. The reports are taken without it.
proc guard_scan_inputs {on} {
    global scan_input_hold_guard build
    set clock_pins {}
    set handle [open $build/scan_chains_final.txt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^flop\s+\d+\s+0\s+(\S+)$} $line -> name]} {
            lappend clock_pins [sta::find_pin $name/CLK]
        }
    }
    close $handle
    if {[llength $clock_pins] != [llength [get_ports scan_in*]] || "NULL" in $clock_pins || "" in $clock_pins} {
        error "first flops of the chains not found for every scan input: $clock_pins"
    }
    if {$on} {
        set_clock_uncertainty -hold [expr {8 + $scan_input_hold_guard}] $clock_pins
        puts "scan input hold guard: [llength $clock_pins] first flops, $scan_input_hold_guard ps"
    } else {
        unset_clock_uncertainty -hold $clock_pins
    }
}
