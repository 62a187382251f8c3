# -----------------------------------------------------------------------------
# route_strips.tcl
# M2 strips along the macro edges while routing
# -----------------------------------------------------------------------------

# The SRAM abstracts obstruct M1 to M4 up to their edges. A via between M2
# and M3 on the last M3 track before a west or east edge ends its M2 within
# spacing of that obstruction, and the detailed router left one such via
# unrepaired through 57 iterations (u_pilot_mem_3, run power_closure3). A
# thin M2 obstruction along every macro edge takes that via site away. The
# strips exist only while routing and are removed before the database is
# written, so no view carries them.
set macro_strip_width 0.036

proc add_macro_strips {} {
    global macro_strip_width
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set layer [[ord::get_db_tech] findLayer M2]
    set width [expr {round($macro_strip_width * $dbu)}]
    set strips {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach rect [list \
            [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}]] \
            [list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]] \
            [list $x0 [expr {$y0 - $width}] $x1 $y0] \
            [list $x0 $y1 $x1 [expr {$y1 + $width}]]] {
            lappend strips [odb::dbObstruction_create $block $layer {*}$rect]
        }
    }
    puts "macro strips: [llength $strips] on M2, $macro_strip_width um wide"
    return $strips
}

proc remove_macro_strips {strips} {
    foreach strip $strips {
        odb::dbObstruction_destroy $strip
    }
}
