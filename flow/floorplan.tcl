source [file join [file dirname [info script]] settings.tcl]

load_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $build_dir/synth/$design.v
link_design $design
read_flow_sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# the core is the standard-cell area after the scan swap over the target utilization, plus the macros
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
    dict lappend unit_area [lindex [split [plain_name $inst] .] 0] $area
}
set core_area [expr {$scan_cell_area / $target_utilization + $macro_area}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
if {[llength $frozen_core]} { lassign $frozen_core core_width core_height }
set sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# macros by name
set grid_banks [find_banks $block]
set lanes [dict size $grid_banks]
if {![info exists bank_layout_$lanes]} { error "no bank layout for $lanes grid banks" }
set layout [set bank_layout_$lanes]
set estimate_banks [dict create]
foreach inst $macros {
    if {[outer_half [plain_name $inst]]} continue
    if {[regexp {u_(snd|est)_bank} [plain_name $inst] -> kind]} { dict set estimate_banks $kind $inst }
}
if {[dict size $estimate_banks] != 2} { error "found [dict size $estimate_banks] estimate banks" }

set sample_master [[dict get $grid_banks 0] getMaster]
set bank_width [expr {double([$sample_master getWidth]) / $dbu}]
set bank_height [expr {double([$sample_master getHeight]) / $dbu}]
# a column holds each memory's halves stacked, one macro where a memory is one
set stack [expr {[info exists half_order] ? [llength $half_order] : 1}]
set column_height [expr {$stack * $bank_height}]

# the pins lie on M4 tracks (pitch 0.048, offset 0.012) when an upright macro stands on a multiple of the pitch
# and a flipped one half a pitch off it
proc snap {value phase direction} {
    set pitch 0.048
    expr {$phase + $pitch * ($direction eq "down" ? floor(($value - $phase) / $pitch + 1e-6) : ceil(($value - $phase) / $pitch - 1e-6))}
}

# a memory's macros from the core edge inward: the outer one flush with the edge, each further one mirrored and
# half_spacing inside it. The pins lie on M4 tracks (pitch 0.048, offset 0.012) when an upright macro stands on a
# multiple of the pitch and a flipped one half a pitch off it.
proc stack_spacing {} { expr {[info exists ::half_spacing] ? $::half_spacing : 0.0} }
proc place_stack {inst row x orient} {
    set mirror {R0 MX MX R0 MY R180 R180 MY}
    set halves {}
    foreach half [concat [list $inst] [outer_halves $::block $inst]] {
        lappend halves [list $half $orient]
        set orient [dict get $mirror $orient]
    }
    set edge [expr {$row eq "north" ? $::core_y1 : $::core_y0}]
    foreach entry [lreverse $halves] {
        lassign $entry half half_orient
        set phase [expr {$half_orient in {MX R180} ? 0.024 : 0.0}]
        if {$row eq "north"} {
            set y [snap [expr {$edge - $::bank_height}] $phase down]
            set edge [expr {$y - [stack_spacing]}]
        } else {
            set y [snap $edge $phase up]
            set edge [expr {$y + $::bank_height + [stack_spacing]}]
        }
        place_macro -macro_name [$half getName] -location [list $x $y] -orientation $half_orient -exact
    }
}

# west and east strips
# each holds its units at the target utilization, the east one beside the estimate banks
proc units_area {units} {
    set total 0.0
    foreach unit $units {
        if {[dict exists $::unit_area $unit]} { set total [expr {$total + [tcl::mathop::+ {*}[dict get $::unit_area $unit]]}] }
    }
    return $total
}
set west_width [expr {max($least_strip, [units_area $west_units] / $target_utilization / $core_height)}]
set east_width [expr {([units_area $east_units] / $target_utilization + 2 * $bank_width * $column_height) / $core_height}]

# bank columns
# facing pins share a gap between two columns, backs stand together
proc faces_east {orient} { expr {$orient in {MY R180}} }
set north_row [dict get $layout north]
set columns [expr {[llength $north_row] / 2}]
set gap_after {}
for {set column 0} {$column < $columns - 1} {incr column} {
    set here [lindex $north_row [expr {2 * $column + 1}]]
    set next [lindex $north_row [expr {2 * $column + 3}]]
    lappend gap_after [expr {[faces_east $here] || ![faces_east $next]}]
}
set gaps [tcl::mathop::+ 0 {*}$gap_after]
set gap [expr {($core_width - $west_width - $east_width - $columns * $bank_width) / $gaps}]
if {$frozen_gap ne ""} { set gap $frozen_gap }
if {$gap < $least_gap} { error "bank gaps of [format %.2f $gap] um are too narrow" }
set column_x [list [snap [expr {$core_x0 + $west_width}] 0.0 up]]
foreach spaced $gap_after {
    lappend column_x [snap [expr {[lindex $column_x end] + $bank_width + ($spaced ? $gap : 0)}] 0.0 up]
}
set north_y [snap [expr {$core_y1 - $column_height}] 0.0 down]
set south_y [snap $core_y0 0.024 up]
foreach row {north south} {
    set column 0
    foreach {bank orient} [dict get $layout $row] {
        place_stack [dict get $grid_banks $bank] $row [lindex $column_x $column] $orient
        incr column
    }
}

# estimate banks against the east edge, pins facing west
set east_x [snap [expr {$core_x1 - $bank_width}] 0.0 down]
place_stack [dict get $estimate_banks est] north $east_x R0
place_stack [dict get $estimate_banks snd] south $east_x MX

foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
}
proc on_south_edge {inst} { expr {[[$inst getBBox] yMin] < [[$::block getCoreArea] yMin] + $::dbu} }

# keep-outs
# a placement blockage over each macro's halo, so that global placement leaves the pin side clear as well as
# the legalizer, which finds no rows there
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# reserved M7 bands over the bank columns
# the top level owns these tracks, so the block draws nothing on M7 there; columns that stand back to back make
# one band, and where the bands fall short of a third of the core they widen into the gaps
set reserved_need [expr {$core_width / 3 + $reserved_margin_tracks * $reserved_pitch}]
set bands [list [list [lindex $column_x 0] [expr {[lindex $column_x 0] + $bank_width}]]]
foreach spaced $gap_after x [lrange $column_x 1 end] {
    if {$spaced} {
        lappend bands [list $x [expr {$x + $bank_width}]]
    } else {
        lset bands end 1 [expr {$x + $bank_width}]
    }
}
proc bands_width {bands} { tcl::mathop::+ {*}[lmap band $bands { expr {[lindex $band 1] - [lindex $band 0]} }] }
set short [expr {$reserved_need - [bands_width $bands]}]
if {$short > 0} {
    set widen [expr {$short / (2 * $gaps) + $reserved_pitch}]
    if {2 * $widen > $gap} {
        error [format "the bands need %.2f um of each %.2f um gap" [expr {2 * $widen}] $gap]
    }
    for {set index 0} {$index < [llength $bands]} {incr index} {
        lassign [lindex $bands $index] x0 x1
        if {$index > 0} { set x0 [expr {$x0 - $widen}] }
        if {$index < [llength $bands] - 1} { set x1 [expr {$x1 + $widen}] }
        lset bands $index [list $x0 $x1]
    }
}
set reserved_width [bands_width $bands]
set m7 [[$db getTech] findLayer $reserved_layer]
# each band runs the die's full height, since the top level crosses the block from edge to edge and the router
# would otherwise use the margins outside the core
foreach band $bands {
    lassign $band x0 x1
    odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] [$die yMin] [expr {round($x1 * $dbu)}] [$die yMax]
}

# pins
# later releases keep the pins of release 1.0, so that the top level's wiring to the block stands
if {$frozen_pins ne ""} {
    source $flow_dir/$frozen_pins
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no pin in $frozen_pins"
        }
    }
} elseif {[info exists pin_order_source] && $pin_order_source ne ""} {
    source $flow_dir/pins_respace.tcl
} else {
    set centre_x [expr {$die_x1 / 2}]
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $dbu - $macro_halo}]
        set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
        if {[on_south_edge $inst] && $centre_x > $x0 && $centre_x < $x1} {
            set centre_x [expr {$centre_x - $x0 < $x1 - $centre_x ? $x0 : $x1}]
        }
    }
    set track_pitch 0.048
    set centre_x [expr {0.012 + $track_pitch * round(($centre_x - 0.012) / $track_pitch)}]
    place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $centre_x 0] -force_to_die_boundary

    set west_names {}
    set east_names {}
    set south_names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq "clk_core"} continue
        if {[matches_any $west_ports $name]} {
            lappend west_names $name
        } elseif {[matches_any $east_ports $name]} {
            lappend east_names $name
        } else {
            lappend south_names $name
        }
    }
    set_io_pin_constraint -pin_names $west_names -region left:*
    set_io_pin_constraint -pin_names $east_names \
        -region right:[expr {$south_y + $bank_height + $macro_halo}]-[expr {$north_y - $macro_halo}]
    set_io_pin_constraint -pin_names $south_names -region bottom:*

    # no south pin under a macro
    set excluded {}
    foreach inst $macros {
        if {![on_south_edge $inst]} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $dbu - $macro_halo}]
        lappend excluded -exclude bottom:$x0-[expr {double([$box xMax]) / $dbu + $macro_halo}]
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
        {*}$excluded
}

# figures
file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/outline.rpt w]
puts $report [format "cell area %.1f um2, after scan swap %.1f um2, macros %.1f um2" $cell_area $scan_cell_area $macro_area]
puts $report [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_x1 $die_y1]
puts $report [format "utilization %.3f of the core less macros, %.3f of the whole core" \
    [expr {$scan_cell_area / ($core_width * $core_height - $macro_area)}] \
    [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%d grid banks, west strip %.2f um, bank gaps %.2f um, east region %.2f um" $lanes $west_width $gap $east_width]
if {$stack > 1} {
    set band_bottom [expr {double([[[dict get $grid_banks [lindex [dict get $layout south] 0]] getBBox] yMax]) / $dbu}]
    set band_top [expr {double([[[dict get $grid_banks [lindex [dict get $layout north] 0]] getBBox] yMin]) / $dbu}]
    puts $report [format "%d macros, %d a memory stacked from the lane band outward (%s), lane band %.3f um" \
        [llength $macros] $stack [join $half_order " "] [expr {$band_top - $band_bottom}]]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    puts $report [format "rows %.1f um2, cells after scan swap fill %.3f of them; placement density %s over the rows, floorplan check %.2f to %.2f of the core less macros" \
        $row_area [expr {$scan_cell_area / $row_area}] $place_density [expr {$target_utilization - 0.02}] [expr {$target_utilization + 0.08}]]
}
puts $report [format "reserved M7 %.2f um against %.2f um needed, bands %s" $reserved_width $reserved_need \
    [lmap band $bands { format "%.3f-%.3f" {*}$band }]]
close $report

save_stage floorplan
