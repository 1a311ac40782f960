source [file join [file dirname [info script]] settings.tcl]

load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]

set banks [find_banks $block]
set lanes [dict size $banks]

# slice registers of each lane, in bit order
proc lane_registers {pattern lane bits} {
    set regex [string map [list LANE $lane] $pattern]
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp $regex [plain_name $inst] -> bit]} { dict set found $bit $inst }
    }
    if {[dict size $found] != $bits} {
        error "lane $lane: $bits registers expected for /$regex/, [dict size $found] found"
    }
    lmap bit [lsort -integer [dict keys $found]] { dict get $found $bit }
}

# free sites, row by row, around the taps and endcaps
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
    set orient ""
    foreach segment [dict get $::rows $y] {
        lassign $segment left right row_orient
        if {$x0 >= $left && $x1 <= $right} { set orient $row_orient }
    }
    if {$orient eq ""} { return "" }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span left right
            if {$x0 < $right && $x1 > $left} { return "" }
        }
    }
    return $orient
}

proc place_register {inst x y} {
    set width [[$inst getMaster] getWidth]
    set origin [[$::block getCoreArea] xMin]
    set x [expr {$origin + $::site * round(double($x - $origin) / $::site)}]
    for {set step 0} {$step < 200} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::site}]
        set orient [free_at $y [expr {$x + $offset}] [expr {$x + $offset + $width}]]
        if {$orient ne ""} {
            $inst setOrient $orient
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus LOCKED
            dict lappend ::taken $y [list [expr {$x + $offset}] [expr {$x + $offset + $width}]]
            return
        }
    }
    error "no free site for [$inst getName] near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
}

# columns in front of the facing bank
# each 16-bit field of the crossbar word sits beside the 12-bit field that the lane rounds it to, bit 0 nearest
# the bank, one register every slice_row_step rows so that the logic between them finds room
set row_pitch [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
file mkdir $build_dir/slice_place
set slice_report [open $build_dir/slice_place/slices.txt w]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set xbar [lane_registers $xbar_pattern $lane $xbar_bits]
    set input [lane_registers $input_pattern $lane $input_bits]
    set bank [dict get $banks [facing_bank $lane $lanes]]
    set box [$bank getBBox]
    set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    if {$north} {
        set first_row [expr {[$core yMin] + $row_pitch * (([$box yMin] - $halo - [$core yMin]) / $row_pitch - 1)}]
        set direction -1
    } else {
        set first_row [expr {[$core yMin] + $row_pitch * (([$box yMax] + $halo - [$core yMin] + $row_pitch - 1) / $row_pitch)}]
        set direction 1
    }
    set columns [expr {$slice_columns_xbar + $slice_columns_input}]
    set column_pitch [expr {([$box xMax] - [$box xMin]) / $columns}]
    set xbar_height [expr {$xbar_bits / $slice_columns_xbar}]
    set input_height [expr {$input_bits / $slice_columns_input}]
    for {set field 0} {$field < $slice_columns_xbar} {incr field} {
        foreach {kind registers height column} [list \
                xbar $xbar $xbar_height [expr {2 * $field}] \
                input $input $input_height [expr {2 * $field + 1}]] {
            set x [expr {[$box xMin] + $column * $column_pitch}]
            if {[info exists slice_inset]} { set x [expr {$x + round($slice_inset * $column_pitch)}] }
            for {set bit 0} {$bit < $height} {incr bit} {
                set inst [lindex $registers [expr {$field * $height + $bit}]]
                set y [expr {$first_row + $direction * $bit * $slice_row_step * $row_pitch}]
                place_register $inst $x $y
                puts $slice_report "$lane $kind [$inst getName] [$inst getLocation]"
            }
        }
    }
}
close $slice_report

save_stage slice_place
