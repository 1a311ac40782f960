source [file join [file dirname [info script]] settings.tcl]

# the route stage's global route replayed from the tree stage in a session of its own, with each gcell edge that its
# report marks measured layer by layer: the router's live usage and capacity, the tracks, what takes the layer there
# and the nets that cross it. The route stage itself is not touched.
set out_dir $::env(TRACE_DIR)
file mkdir $out_dir
load_stage cts {slow fast}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# the stage's first global route, as the route script runs it
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out_dir/congestion_first.rpt -verbose

# markers of the report: direction, box, capacity, usage and the nets it names
proc read_markers {file} {
    set markers {}
    if {![file exists $file]} { return $markers }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*(Horizontal|Vertical) congestion} $block -> direction]} { error "unparsed marker: $block" }
        if {![regexp {capacity:(\d+) usage:(\d+)} $block -> capacity usage]} { error "no capacity in marker: $block" }
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $block -> x0 y0 x1 y1]} {
            error "no box in marker: $block"
        }
        set nets {}
        if {[regexp {srcs:([^\n]*)} $block -> sources]} {
            foreach source $sources { lappend nets [string range $source 4 end] }
        }
        lappend markers [dict create direction $direction capacity $capacity usage $usage box [list $x0 $y0 $x1 $y1] nets $nets]
    }
    return $markers
}

proc gcell_index {lines value} {
    set index 0
    foreach line $lines {
        if {$line > $value} break
        incr index
    }
    return [expr {max(0, $index - 1)}]
}

# the unit of an instance is its first level of hierarchy; registers are the flops and the clock gates
proc unit_of {name} {
    set parts [split $name .]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}
proc is_register {inst} {
    return [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}
proc is_macro {inst} { return [[$inst getMaster] isBlock] }

proc describe_net {net} {
    set pins {}
    set units {}
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set role [expr {[$iterm isOutputSignal] ? "drives" : "reads"}]
        lappend units [unit_of $name]
        if {[is_register $inst] || [is_macro $inst]} {
            lappend registers "$role $name/[[$iterm getMTerm] getName]"
        }
        lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend units "port [$bterm getName]" }
    set rule [$net getNonDefaultRule]
    dict create pins [llength $pins] units [lsort -unique $units] registers $registers \
        clock [expr {[$net getSigType] eq "CLOCK"}] ndr [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
}

# every guide of every net, by layer, for the gcells of interest
proc guides_in {layer box} {
    lassign $box x0 y0 x1 y1
    set nets {}
    foreach net [$::block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} continue
            set g [$guide getBox]
            if {[$g xMax] <= $x0 || [$g xMin] >= $x1 || [$g yMax] <= $y0 || [$g yMin] >= $y1} continue
            lappend nets $net
            break
        }
    }
    return $nets
}

# supply shapes on a layer or with a cut to it, inside a box
proc supply_shapes {layer box} {
    lassign $box x0 y0 x1 y1
    set shapes {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    if {$layer ne [$via getTopLayer] && $layer ne [$via getBottomLayer]} continue
                    set kind "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                } else {
                    if {[$sbox getTechLayer] ne $layer} continue
                    set kind "strap"
                }
                lappend shapes [format "%s %s %s %s %s %s" [$net getName] $kind [um [$sbox xMin]] [um [$sbox yMin]] \
                    [um [$sbox xMax]] [um [$sbox yMax]]]
            }
        }
    }
    return [lsort -unique $shapes]
}

proc macro_near {box} {
    lassign $box x0 y0 x1 y1
    set near {}
    foreach inst [$::block getInsts] {
        if {![is_macro $inst]} continue
        set b [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo xMax])}]
        if {[$b xMax] + $margin < $x0 || [$b xMin] - $margin > $x1 || [$b yMax] + $margin < $y0 || [$b yMin] - $margin > $y1} continue
        set layers {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            set l [$obstruction getTechLayer]
            if {$l ne "NULL"} { lappend layers [$l getName] }
        }
        lappend near [format "%s %s %s %s-%s %s-%s halo %s, obstructs %s" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um [$b xMin]] [um [$b xMax]] [um [$b yMin]] [um [$b yMax]] [um $margin] \
            [join [lsort -unique $layers] ,]]
    }
    return $near
}

proc tracks_in {layer low high axis} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set count 0
    foreach line $lines { if {$line >= $low && $line < $high} { incr count } }
    return $count
}

# one marker: the gcell and its neighbours along the wires, layer by layer, then what fills the marked layer
proc trace_marker {report marker label} {
    set grid [$::block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    lassign [dict get $marker box] x0 y0 x1 y1
    set ix [gcell_index $grid_x [expr {round(($x0 + 0.01) * $::dbu)}]]
    set iy [gcell_index $grid_y [expr {round(($y0 + 0.01) * $::dbu)}]]
    set horizontal [expr {[dict get $marker direction] eq "Horizontal"}]
    set cell_box [list [lindex $grid_x $ix] [lindex $grid_y $iy] [lindex $grid_x [expr {$ix + 1}]] [lindex $grid_y [expr {$iy + 1}]]]
    puts $report "== $label: [dict get $marker direction] congestion at gcell ($ix, $iy), [dict get $marker box] um"
    puts $report "marker: adjusted capacity [dict get $marker capacity], usage [dict get $marker usage]"
    puts $report "gcell usage/capacity as the router holds them, gcells [expr {$horizontal ? "west to east" : "south to north"}] around it"
    set wanted [expr {$horizontal ? "HORIZONTAL" : "VERTICAL"}]
    set marked_layers {}
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [$::tech findLayer $layer_name]
        set row {}
        for {set step -2} {$step <= 2} {incr step} {
            lassign [expr {$horizontal ? [list [expr {$ix + $step}] $iy] : [list $ix [expr {$iy + $step}]]}] x y
            set usage [$grid getUsage $layer $x $y]
            set capacity [$grid getCapacity $layer $x $y]
            lappend row [format "%4.0f/%-4.0f" $usage $capacity]
            if {$step == 0 && [$layer getDirection] eq $wanted && $usage > $capacity} { lappend marked_layers $layer }
        }
        set span [expr {$horizontal ? [list [lindex $cell_box 1] [lindex $cell_box 3] y] : [list [lindex $cell_box 0] [lindex $cell_box 2] x]}]
        set tracks [tracks_in $layer {*}$span]
        puts $report [format "%-3s %-10s tracks %2d  %s" $layer_name [string tolower [$layer getDirection]] $tracks [join $row " "]]
    }
    if {![llength $marked_layers]} {
        foreach layer_name {M6 M4 M2} {
            set layer [$::tech findLayer $layer_name]
            if {[$layer getDirection] eq $wanted} { lappend marked_layers $layer; break }
        }
    }
    foreach layer $marked_layers {
        set name [$layer getName]
        puts $report "-- $name in gcell ($ix, $iy)"
        # the router holds the tracks that it takes off a gcell as usage, so the wires are the usage less those
        set whole [expr {int([$grid getCapacity $layer $ix $iy])}]
        set adjusted [dict get $marker capacity]
        set wires [expr {int([$grid getUsage $layer $ix $iy]) - ($whole - $adjusted)}]
        puts $report "whole tracks $whole, of which the layer adjustment of $::route_adjustment alone leaves [expr {int(floor($whole * (1 - $::route_adjustment)))}]"
        puts $report "the marker's adjusted capacity $adjusted, so [expr {$whole - $adjusted}] tracks are taken off; live usage [expr {int([$grid getUsage $layer $ix $iy])}] less those gives $wires wires (marker: [dict get $marker usage])"
        if {$wires != [dict get $marker usage]} { error "the wires in gcell ($ix, $iy) do not add up to the marker's usage" }
        # the wider box covers the gcells on both sides of the edge
        set wide [list [expr {[lindex $cell_box 0] - ($horizontal ? 570 : 0)}] [expr {[lindex $cell_box 1] - ($horizontal ? 0 : 570)}] \
            [expr {[lindex $cell_box 2] + ($horizontal ? 570 : 0)}] [expr {[lindex $cell_box 3] + ($horizontal ? 0 : 570)}]]
        puts $report "supply shapes on $name or cut to it, this gcell and its neighbours along the wires:"
        set shapes [supply_shapes $layer $wide]
        if {![llength $shapes]} { puts $report "  none" }
        foreach shape $shapes { puts $report "  $shape" }
        puts $report "block obstructions on $name:"
        set found 0
        foreach obstruction [$::block getObstructions] {
            set b [$obstruction getBBox]
            if {[$b getTechLayer] ne $layer} continue
            lassign $wide a0 b0 a1 b1
            if {[$b xMax] <= $a0 || [$b xMin] >= $a1 || [$b yMax] <= $b0 || [$b yMin] >= $b1} continue
            puts $report "  [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]"
            incr found
        }
        if {!$found} { puts $report "  none" }
        puts $report "macros within their halo of the gcells:"
        set near [macro_near $wide]
        if {![llength $near]} { puts $report "  none" }
        foreach line $near { puts $report "  $line" }
        # the gcells across the wires from this one: the straps that cut into some rows show as lower capacity
        puts $report "gcells across the wires at the same [expr {$horizontal ? "column" : "row"}]: live usage/capacity, nets with a $name guide, supply straps"
        for {set step -4} {$step <= 4} {incr step} {
            lassign [expr {$horizontal ? [list $ix [expr {$iy + $step}]] : [list [expr {$ix + $step}] $iy]}] x y
            set box [list [lindex $grid_x $x] [lindex $grid_y $y] [lindex $grid_x [expr {$x + 1}]] [lindex $grid_y [expr {$y + 1}]]]
            set straps {}
            foreach shape [supply_shapes $layer $box] {
                if {[lindex $shape 1] eq "strap"} { lappend straps "[lindex $shape 0] [lindex $shape [expr {$horizontal ? 3 : 2}]]-[lindex $shape [expr {$horizontal ? 5 : 4}]]" }
            }
            puts $report [format "  (%d, %d) %s-%s um: %4.0f/%-4.0f nets %2d  %s" $x $y [um [lindex $box [expr {$horizontal ? 1 : 0}]]] \
                [um [lindex $box [expr {$horizontal ? 3 : 2}]]] [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y] \
                [llength [guides_in $layer $box]] [join $straps ", "]]
        }
        puts $report "nets with a $name guide in the gcell:"
        set nets [guides_in $layer $cell_box]
        foreach net $nets {
            set info [describe_net $net]
            puts $report [format "  %-40s pins %3d  clock %d  rule %-10s units %s" [$net getName] [dict get $info pins] \
                [dict get $info clock] [dict get $info ndr] [join [dict get $info units] ,]]
            foreach register [lrange [dict get $info registers] 0 7] { puts $report "      $register" }
            if {[llength [dict get $info registers]] > 8} { puts $report "      ... [expr {[llength [dict get $info registers]] - 8}] more" }
        }
    }
    puts $report "nets the marker names:"
    foreach name [dict get $marker nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { puts $report "  $name: not in the database"; continue }
        set info [describe_net $net]
        puts $report [format "  %-40s pins %3d  clock %d  rule %-10s units %s" $name [dict get $info pins] \
            [dict get $info clock] [dict get $info ndr] [join [dict get $info units] ,]]
        foreach register [lrange [dict get $info registers] 0 7] { puts $report "      $register" }
    }
    return [list $ix $iy $marked_layers]
}

# gcells whose live usage passes their whole-track capacity, by layer
proc over_capacity {} {
    set grid [$::block getGCellGrid]
    set counts {}
    set nx [expr {[llength [$grid getGridX]] - 1}]
    set ny [expr {[llength [$grid getGridY]] - 1}]
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [$::tech findLayer $layer_name]
        set over 0
        for {set x 0} {$x < $nx} {incr x} {
            for {set y 0} {$y < $ny} {incr y} {
                if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} { incr over }
            }
        }
        lappend counts "$layer_name $over"
    }
    return $counts
}

set report [open $out_dir/trace.rpt w]
puts $report "replay of the route stage's global route from [stage_db cts], layer adjustment $route_adjustment on $signal_layers"
puts $report "gcells over their whole-track capacity after the first global route: [over_capacity]"
set markers [read_markers $out_dir/congestion_first.rpt]
puts $report "markers of the first global route: [llength $markers]"
set traced {}
set number 0
foreach marker $markers {
    lappend traced [trace_marker $report $marker "first global route, marker [incr number]"]
}

# the repair on global routes, as the route script runs it, and the same gcells after its incremental route
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
puts $report ""
puts $report "gcells over their whole-track capacity after the incremental route: [over_capacity]"
set grid [$block getGCellGrid]
foreach cell $traced {
    lassign $cell ix iy layers
    foreach layer $layers {
        puts $report "after the incremental route, [$layer getName] at gcell ($ix, $iy): [$grid getUsage $layer $ix $iy]/[$grid getCapacity $layer $ix $iy]"
    }
}
close $report
