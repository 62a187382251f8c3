# -----------------------------------------------------------------------------
# route_strips.tcl
# M3 strips along the macro edges while routing
# -----------------------------------------------------------------------------

# The SRAM abstracts obstruct M1 to M4 up to their edges. The detailed
# router takes the last M3 track before a west or east edge, and a via to M2
# there ends its M2 enclosure within spacing of the M2 obstruction. In run
# power_closure3 it left one such via unrepaired through 57 iterations, and
# again, one track further out, with a strip on M2 in place of M3. A thin M3
# obstruction along every macro edge takes the last track away, and a via on
# the next one keeps 0.05 um from the edge. The strips exist only while
# routing and are removed before the database is written.
set macro_strip_width 0.036

proc add_macro_strips {} {
    global macro_strip_width
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set layer [[ord::get_db_tech] findLayer M3]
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
    puts "macro strips: [llength $strips] on M3, $macro_strip_width um wide"
    return $strips
}

proc remove_macro_strips {strips} {
    foreach strip $strips {
        odb::dbObstruction_destroy $strip
    }
}
