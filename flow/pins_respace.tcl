# release 1.0's pins on this die
# sourced by floorplan.tcl once the macros stand. Each pin keeps its edge, layer and size, and its place in the
# order along the edge. A coordinate maps piecewise linearly between the macro edges along that edge in release
# 1.0's floorplan and in this one, so that a pin in a gap stays in that gap and one in the lane band in the band.

proc map_piecewise {value from to} {
    for {set index 1} {$index < [llength $from]} {incr index} {
        set x0 [lindex $from [expr {$index - 1}]]
        set x1 [lindex $from $index]
        if {$value <= $x1 || $index == [llength $from] - 1} {
            set y0 [lindex $to [expr {$index - 1}]]
            set y1 [lindex $to $index]
            return [expr {$y0 + ($value - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
        }
    }
}

# landmarks
lassign $pin_source_die source_width source_height
set south_from [concat 0.0 $pin_source_south $source_width]
set south_edges {}
foreach inst $macros {
    if {![on_south_edge $inst]} continue
    set box [$inst getBBox]
    lappend south_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
set south_to [concat 0.0 [lsort -real $south_edges] $die_x1]
if {[llength $south_from] != [llength $south_to]} {
    error "release 1.0 had [expr {[llength $pin_source_south] / 2}] macros on the south edge, this floorplan [expr {[llength $south_edges] / 2}]"
}
set row_top 0.0
set row_bottom $die_y1
foreach inst $macros {
    set box [$inst getBBox]
    if {[on_south_edge $inst]} {
        set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
    } else {
        set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
    }
}
set side_from [concat 0.0 $pin_source_rows $source_height]
set side_to [list 0.0 $row_top $row_bottom $die_y1]

# release 1.0's pins by edge
set by_edge [dict create]
set channel [open $flow_dir/$pin_order_source]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^place_pin -pin_name \{(.+?)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} $line \
            -> name layer x y size_x size_y]} {
        error "unread line in $pin_order_source: $line"
    }
    if {$y < 0.1} {
        set edge south
        set along $x
    } elseif {$x < 0.1} {
        set edge west
        set along $y
    } elseif {$x > $source_width - 0.1} {
        set edge east
        set along $y
    } else {
        error "pin $name of $pin_order_source is on no west, east or south edge"
    }
    dict lappend by_edge $edge [list $along $name $layer $size_x $size_y [expr {$edge eq "south" ? $y : $x}]]
}
close $channel

# mapped, on the pin grid, and at least the spacing apart in release 1.0's order
set placed 0
dict for {edge pins} $by_edge {
    set last -1.0
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin along name layer size_x size_y across
        if {$edge eq "south"} {
            set mapped [map_piecewise $along $south_from $south_to]
        } else {
            set mapped [map_piecewise $along $side_from $side_to]
        }
        set mapped [expr {$pin_offset + $pin_pitch * round(($mapped - $pin_offset) / $pin_pitch)}]
        if {$mapped < $last + $pin_spacing - 1e-6} {
            set mapped [expr {$pin_offset + $pin_pitch * ceil(($last + $pin_spacing - $pin_offset) / $pin_pitch - 1e-6)}]
        }
        set last $mapped
        switch $edge {
            south { set location [list [format %.3f $mapped] $across] }
            west { set location [list $across [format %.3f $mapped]] }
            east { set location [list [format %.3f [expr {$die_x1 - ($source_width - $across)}]] [format %.3f $mapped]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed pins of $pin_order_source for [llength [$block getBTerms]] ports"
}
