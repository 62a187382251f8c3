# -----------------------------------------------------------------------------
# route_detail.tcl
# Detailed route on the global route's guides
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $build/5_1_grt.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

source flow/route_strips.tcl
set strips [add_macro_strips]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/5_2_drt_drc.rpt -output_maze $build/5_2_drt_maze.log \
    -drc_report_iter_step 5 -verbose 1
remove_macro_strips $strips
write_routed 5_2_drt
