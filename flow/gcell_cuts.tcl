source [file join [file dirname [info script]] settings.tcl]

# the global router's own usage and capacity, gcell by gcell, along the cuts of the track budget (runs/r42): each gap
# mouth and the level 21.6 um from the core edge in each gap, crossed by the vertical layers, and the lane band at
# each column centre, crossed by the horizontal ones
set database $::env(GCELL_DB)
set out_file $::env(GCELL_REPORT)
set far_level [expr {[info exists ::env(GCELL_FAR)] ? $::env(GCELL_FAR) : 21.6}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$database holds no global route" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# columns and rows of the grid banks, from the placed macros; the estimate banks stand flush east
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] >= [$core xMax] - $dbu} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set columns {}
foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $columns] && $x0 < [lindex $columns end 1]} continue
    lappend columns [list $x0 $x1]
}
set south_top 0
set north_bottom [$core yMax]
set south_base [$core yMax]
set north_top 0
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $middle} {
        set south_top [expr {max($south_top, $y1)}]
        set south_base [expr {min($south_base, $y0)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y0)}]
        set north_top [expr {max($north_top, $y1)}]
    }
}
set far [expr {round($far_level * $dbu)}]

# gcell index of a position along one axis
proc gcell_index {lines value} {
    set index 0
    foreach line $lines {
        if {$line > $value} break
        incr index
    }
    return [expr {max(0, $index - 1)}]
}

# usage over capacity along a cut, with its peak gcell and the gcells at 90% and over
proc measure_cut {axis at from to layer} {
    set used 0
    set capacity 0
    set peak 0.0
    set full 0
    if {$axis eq "h"} {
        set fixed [gcell_index $::grid_y $at]
        set first [gcell_index $::grid_x $from]
        set last [gcell_index $::grid_x [expr {$to - 1}]]
    } else {
        set fixed [gcell_index $::grid_x $at]
        set first [gcell_index $::grid_y $from]
        set last [gcell_index $::grid_y [expr {$to - 1}]]
    }
    for {set index $first} {$index <= $last} {incr index} {
        lassign [expr {$axis eq "h" ? [list $index $fixed] : [list $fixed $index]}] x y
        set cell_capacity [$::grid getCapacity $layer $x $y]
        set cell_usage [$::grid getUsage $layer $x $y]
        set used [expr {$used + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        if {$cell_capacity > 0} {
            set share [expr {double($cell_usage) / $cell_capacity}]
            set peak [expr {max($peak, $share)}]
            if {$share >= 0.9} { incr full }
        } elseif {$cell_usage > 0} {
            set peak 9.99
            incr full
        }
    }
    list $used $capacity $peak $full [expr {$last - $first + 1}]
}

set report [open $out_file w]
puts $report "global route of $database, gcells [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}] dbu"
puts $report [format "south row top %.3f, north row bottom %.3f um, levels %.3f and %.3f um from the core edge" \
    [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}] \
    [expr {double($south_base + $far) / $dbu}] [expr {double($north_top - $far) / $dbu}]]
puts $report [format "%-28s %-5s %6s %6s %7s %7s %6s %6s" cut layer used capacity usage "peak" "90%+" gcells]
set cuts {}
for {set gap 0} {$gap < [llength $columns] - 1} {incr gap} {
    set from [lindex $columns $gap 1]
    set to [lindex $columns [expr {$gap + 1}] 0]
    lappend cuts "gap $gap-[expr {$gap + 1}] south mouth" h $south_top $from $to
    lappend cuts "gap $gap-[expr {$gap + 1}] south far half" h [expr {$south_base + $far}] $from $to
    lappend cuts "gap $gap-[expr {$gap + 1}] north mouth" h [expr {$north_bottom - 1}] $from $to
    lappend cuts "gap $gap-[expr {$gap + 1}] north far half" h [expr {$north_top - $far}] $from $to
}
foreach name {west middle east} column $columns {
    lassign $column x0 x1
    lappend cuts "lane band, $name column" v [expr {($x0 + $x1) / 2}] $south_top $north_bottom
}
foreach {name axis at from to} $cuts {
    set wanted [expr {$axis eq "h" ? "VERTICAL" : "HORIZONTAL"}]
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        if {[$layer getDirection] ne $wanted} continue
        lassign [measure_cut $axis $at $from $to $layer] used capacity peak full cells
        puts $report [format "%-28s %-5s %6.0f %6.0f %6.1f%% %6.1f%% %6d %6d" $name $layer_name $used $capacity \
            [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0}] [expr {100.0 * $peak}] $full $cells]
    }
}

# the fullest gcells of the die, by layer
puts $report ""
puts $report "fullest gcells by layer (usage over capacity, where capacity is above 0)"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set worst {0 0 0 0}
    set over 0
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            set cell_capacity [$grid getCapacity $layer $x $y]
            if {$cell_capacity <= 0} continue
            set cell_usage [$grid getUsage $layer $x $y]
            if {$cell_usage > $cell_capacity} { incr over }
            set share [expr {double($cell_usage) / $cell_capacity}]
            if {$share > [lindex $worst 0]} { set worst [list $share $x $y "$cell_usage/$cell_capacity"] }
        }
    }
    lassign $worst share x y text
    puts $report [format "%-5s peak %6.1f%% (%s) at (%.2f, %.2f) um, gcells over capacity %d" $layer_name [expr {100 * $share}] \
        $text [expr {double([lindex $grid_x $x]) / $dbu}] [expr {double([lindex $grid_y $y]) / $dbu}] $over]
}
close $report
