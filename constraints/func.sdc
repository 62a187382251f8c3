# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period  941
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------

# The flow sets free_test_inputs to 1 and keeps scan_en and test_mode live,
# so that placement and hold repair see the shift paths as well. Sign-off
# holds both low.
set free_test_inputs [expr {[info exists ::free_test_inputs] && $::free_test_inputs}]

if {!$free_test_inputs} {
    set_case_analysis 0 [get_ports scan_en]      ;# functional mode, scan shift off
    set_case_analysis 0 [get_ports test_mode]    ;# functional mode, test overrides off
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets in ps, both directions. The resets are bounded to their
# synchronizers instead, so their bound counts from the pin.
array set budget {
    re     376
    desc   518
    est    424
    dec    470
    apb    5000
    reset  0
}
set port_share 0.40

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Test inputs in the flow
# -----------------------------------------------------------------------------

# scan_en and test_mode reach registers of both clocks and change only with
# the clocks at the shift rate. When the flow leaves them live, one shift
# period from the pin bounds them instead of the edges of either clock.
if {$free_test_inputs} {
    set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# With test_mode live, the reset pins also reach every register of both
# clocks through the test bypass, a path that only scan patterns use. One
# shift period bounds its setup. Its hold is timed in both clocks, as the
# shift mode times it, so that the flow repairs a reset pin's hold into the
# other clock's registers too (the shift mode budgets each pin from its own
# clock's mean arrival).
if {$free_test_inputs} {
    set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
}
