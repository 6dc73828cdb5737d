# Macro placement

# Find the register files and their roles by name: context replicas by reader and bank, statistics by column
set block [ord::get_db_block]
set contexts {}
set statistics {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]\.g_reader\\?\[(\d+)\\?\]} $name -> bank reader]} {
        lappend contexts [list $reader $bank $inst]
    } elseif {[regexp {g_stats\\?\[(\d+)\\?\]\.u_stats\.u_ram_([ab])} $name -> column copy]} {
        lappend statistics [list $column $copy $inst]
    } else {
        error "macros: no role for $name"
    }
}

# Split the columns between the rows: the north row holds the replicas that the first half of the columns read
# and those columns' statistics, the south row the rest
set columns [expr {[llength $statistics] / 2}]
if {$columns < 2 || [llength $statistics] != 2 * $columns || [llength $contexts] != $columns * $columns} {
    error "macros: [llength $contexts] context and [llength $statistics] statistics macros fit no column count"
}
set row_of {}
foreach entry $contexts {
    lassign $entry reader bank inst
    dict lappend row_of [expr {$reader < $columns / 2 ? "north" : "south"}] [list [list 0 $reader $bank] $inst]
}
foreach entry $statistics {
    lassign $entry column copy inst
    dict lappend row_of [expr {$column < $columns / 2 ? "north" : "south"}] [list [list 1 $column $copy] $inst]
}
set row_count [expr {([llength $contexts] + [llength $statistics]) / 2}]
if {$row_count % 4 != 0} { error "macros: $row_count a row leave no facing pairs on each side of the middle gap" }

# Place each row west to east in facing pairs: context by reader and bank, then statistics by column.
# The south row is the north row mirrored across the band, so the read data pins of both rows face the band.
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set macro_width [expr {[[[lindex [dict get $row_of north] 0 1] getMaster] getWidth] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set span [expr {$row_count * $macro_width + $row_count / 2 * $macro_channel + $macro_middle_gap}]
set row_start [expr {$core_west + ($core_east - $core_west - $span) / 2}]
set orientations [dict create north {MY R0} south {R180 MX}]

# Put every west edge on the reservation period of the M7 tracks, so that one macro grid puts its straps midway
# between reserved tracks over every macro. Abutting pairs then stand up to one period apart.
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $reserved_track_layer]] getGridX]
set track_origin [lindex $m7_tracks 0]
set period [expr {[lindex $m7_tracks $reserved_track_period] - $track_origin}]

foreach row {north south} {
    set macros [lmap entry [lsort -index 0 [dict get $row_of $row]] { lindex $entry 1 }]
    if {[llength $macros] != $row_count} { error "macros: [llength $macros] in the $row row, not $row_count" }
    set x $row_start
    set slot 0
    foreach inst $macros {
        set x [expr {($track_origin + int(ceil((round($x * $dbu) - $track_origin) / double($period))) * $period) / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set y [expr {$row eq "north" ? [$core yMax] / double($dbu) - $height : [$core yMin] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex [dict get $orientations $row] [expr {$slot % 2}]]
        $inst setPlacementStatus FIRM
        set placed_east [expr {[[$inst getBBox] xMax] / double($dbu)}]
        incr slot
        if {$slot == $row_count / 2} {
            set x [expr {$placed_east + $macro_middle_gap}]
        } elseif {$slot % 2 == 1} {
            set x [expr {$placed_east + $macro_channel}]
        } else {
            set x $placed_east
        }
    }
}
set macro_row_start $row_start
set macro_row_end [expr {$row_start + $span}]
puts "macros: [expr {2 * $row_count}] placed from x $row_start to $macro_row_end"
