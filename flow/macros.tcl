# -----------------------------------------------------------------------------
# macros.tcl
# SRAM placement in facing pairs along the north edge
# -----------------------------------------------------------------------------

source flow/load.tcl
read_db $build/2_2_swap.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        dict set macros [$inst getName] $inst
    }
}
set planned [concat $pilot_macros $estimate_macros]
foreach name $planned {
    if {![dict exists $macros $name]} {
        error "no $macro_master instance named $name"
    }
}
if {[dict size $macros] != [llength $planned]} {
    error "found [dict size $macros] $macro_master instances, planned [llength $planned]"
}

set master  [$block findInst [lindex $planned 0]]
set width   [[$master getMaster] getWidth]
set height  [[$master getMaster] getHeight]
set channel [expr {round($macro_channel * $dbu)}]

# Pins sit on M4 at 0.06 um plus multiples of 0.288 um from the macro's
# bottom, so a bottom edge on the 0.048 um grid puts every pin on an M4 track.
set grid    [expr {round($macro_grid * $dbu)}]
set bottom  [expr {(([$core yMax] - $height) / $grid) * $grid}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc place_pair {first second left} {
    global block width channel bottom
    foreach name [list $first $second] orient {MY R0} x [list $left [expr {$left + $width + $channel}]] {
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
    }
}

set left [$core xMin]
foreach {first second} $pilot_macros {
    place_pair $first $second $left
    set left [expr {$left + 2 * $width + $channel}]
}

set left [expr {[$core xMin] + round([lindex $estimate_region 0] * $dbu)}]
foreach {first second} $estimate_macros {
    place_pair $first $second $left
    set left [expr {$left + 2 * $width + $channel}]
}

# -----------------------------------------------------------------------------
# Rows and pin channels
# -----------------------------------------------------------------------------

# The row cut keeps detailed placement out of the halo, and a hard blockage
# over the same box keeps global placement out of it.
lassign $macro_row_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach name $planned {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {max([$box xMin] / double($dbu) - $halo_x, [$core xMin] / double($dbu))}] \
        [expr {max([$box yMin] / double($dbu) - $halo_y, [$core yMin] / double($dbu))}] \
        [expr {min([$box xMax] / double($dbu) + $halo_x, [$core xMax] / double($dbu))}] \
        [expr {min([$box yMax] / double($dbu) + $halo_y, [$core yMax] / double($dbu))}]]
}

if {$channel_soft_blockage} {
    foreach {first second} [concat $pilot_macros $estimate_macros] {
        set west [[$block findInst $first] getBBox]
        set east [[$block findInst $second] getBBox]
        set region [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
                         [expr {[$east xMin] / double($dbu)}] [expr {[$east yMax] / double($dbu)}]]
        create_blockage -region $region -soft
    }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

puts [format "%-24s %-6s %10s %10s %10s %10s" instance orient x0 y0 x1 y1]
foreach name $planned {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "%-24s %-6s %10.3f %10.3f %10.3f %10.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts [format "[expr {[$blockage isSoft] ? "soft" : "hard"}] blockage %10.3f %10.3f %10.3f %10.3f" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $build/2_3_macros.odb
