# -----------------------------------------------------------------------------
# common.tcl
# Constraints shared by the func and shift modes
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# After the tree is built the clocks are propagated and port budgets count
# from the mean arrival at the registers
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Input and output budgets of one interface, from the outside register's edge
proc port_budget {arrival budget patterns} {
    set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]

    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget $inputs
        set_input_delay {*}$arrival -min 0       $inputs
    }

    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget $outputs
        set_output_delay {*}$arrival -min 0       $outputs
    }
}

# Scan chains 0 to 14 shift on clk, chain 15 on pclk
set clk_chains  {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pclk_chains {scan_in[15] scan_out[15]}

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------

set clk_arrival [at_mean_arrival clk]

port_budget $clk_arrival $budget(re)   re_*
port_budget $clk_arrival $budget(desc) desc_*
port_budget $clk_arrival $budget(est)  est_*
port_budget $clk_arrival $budget(dec)  dec_*

port_budget $clk_arrival [expr {$port_share * $clk_period}] $clk_chains
port_budget $clk_arrival [expr {$port_share * $clk_period}] {scan_en test_mode}

# -----------------------------------------------------------------------------
# APB clock ports
# -----------------------------------------------------------------------------

set pclk_arrival [at_mean_arrival pclk]

port_budget $pclk_arrival $budget(apb) apb_*

port_budget $pclk_arrival [expr {$port_share * $pclk_period}] $pclk_chains

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

port_budget $clk_arrival  $budget(reset) rst_n
port_budget $pclk_arrival $budget(reset) presetn

set rst_n_clk_first    [get_pins u_cdc.u_core_reset_sync.stage_1_reg/D]
set rst_n_pclk_first   [get_pins u_cdc.u_core_reset_apb_sync.stage_1_reg/D]
set presetn_pclk_first [get_pins u_cdc.u_apb_reset_sync.stage_1_reg/D]
set presetn_clk_first  [get_pins u_cdc.u_apb_reset_core_sync.stage_1_reg/D]

# Each reset pin is asynchronous and feeds one two-flop synchronizer in each
# clock domain. One period of the synchronizer's clock bounds each path, so
# the synchronized reset follows the pin within three edges of that clock.
# Hold has no meaning on an asynchronous pin.
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]   -to $rst_n_clk_first
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports rst_n]   -to $rst_n_pclk_first
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] -to $presetn_pclk_first
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports presetn] -to $presetn_clk_first
set_false_path -hold -from [get_ports rst_n]   -to [concat $rst_n_clk_first $rst_n_pclk_first]
set_false_path -hold -from [get_ports presetn] -to [concat $presetn_pclk_first $presetn_clk_first]

# -----------------------------------------------------------------------------
# Crossings from pclk to clk
# -----------------------------------------------------------------------------

set clk_sync_first [get_pins {
    u_cdc.u_config_request_sync.stage_1_reg/D
    u_cdc.u_status_acknowledge_sync.stage_1_reg/D
}]
# Registers go by their names in the flat netlist: one that drives a unit's
# output port takes the name of the top's net (cfg_thresh, report_tag)
set config_core [get_pins {
    cfg_thresh*_reg/D
    cfg_pres*_reg/D
    cfg_window*_reg/D
}]

# The configuration request, a toggle, and the status acknowledge, a level
# that returns to zero, enter two-flop synchronizers on clk. The APB
# registers change on the request's edge and then hold until the
# acknowledge, and the core copy takes them only after the request has
# passed both stages, at least two clk edges after it arrives. One clk period
# bounds the request, the acknowledge and the held registers alike, which
# keeps the data a full period ahead. Hold between the two clocks has no
# meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to $clk_sync_first
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to $config_core
set_false_path -hold -from [get_clocks pclk] -to $clk_sync_first
set_false_path -hold -from [get_clocks pclk] -to $config_core

# -----------------------------------------------------------------------------
# Crossings from clk to pclk
# -----------------------------------------------------------------------------

set pclk_sync_first [get_pins {
    u_cdc.u_config_acknowledge_sync.stage_1_reg/D
    u_cdc.u_status_request_sync.stage_1_reg/D
}]
set status_core [get_pins report_*_reg/CLK]

# The same scheme into pclk. The report registers are loaded on the status
# request's edge and hold until the acknowledge, and the APB side reads them
# only once the request has passed both stages. One pclk period bounds the
# status request, the configuration acknowledge and every path out of the
# report registers.
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to $pclk_sync_first
set_max_delay -ignore_clock_latency $pclk_period -from $status_core -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to $pclk_sync_first
set_false_path -hold -from $status_core -to [get_clocks pclk]
