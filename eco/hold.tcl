source [file join [file dirname [info script]] settings.tcl]

# the swapped layout at FF in functional mode, which times the scan-in pins as shift mode does; the swaps left
# every wire as it was, so the start's parasitics hold
set stage eco_hold
file mkdir $build_dir/$stage
load_eco_stage eco_setup fast func $build_dir/eco_setup/start.spef
unset_dont_use $delay_cells

set block [ord::get_db_block]
set log [open $build_dir/$stage/eco.rpt w]
set cells_log [open $build_dir/$stage/delay_cells.rpt w]

proc pin_port {pin} { lindex [split [get_full_name $pin] /] end }

proc early_paths {margin} {
    find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -slack_max $margin -sort_by_slack
}

proc count_early {margin} {
    set ends 0
    set scan_in 0
    foreach path [early_paths $margin] {
        incr ends
        if {[regexp {/SI$} [get_full_name [get_property $path endpoint]]]} {
            incr scan_in
        }
    }
    list $ends $scan_in
}

proc log_early {step} {
    lassign [count_early $::hold_target] ends scan_in
    lassign [count_early $::hold_aim] aim_ends aim_scan_in
    set worst [get_property [lindex [early_paths 1e6] 0] slack]
    puts $::log [format "%-28s worst %7.2f ps  under %g ps: %4d (scan-in %4d)  under %g ps: %4d (scan-in %4d)" \
        $step $worst $::hold_target $ends $scan_in $::hold_aim $aim_ends $aim_scan_in]
    flush $::log
}

log_early "after the swaps"

# setup slack of each endpoint at SS after the swaps: a delay cell goes only where setup can pay for it
set setup_slack [dict create]
set channel [open $build_dir/eco_setup/func_slow.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] check slack end
    if {$check eq "setup"} { dict set setup_slack $end $slack }
}
close $channel

# delay cells
# each goes on the branch of the endpoint's own pin, so the driver's other loads keep their timing and a chain
# keeps its order. Endpoints on a port or a macro get none.
set placed_before [dict create]
foreach inst [$block getInsts] { dict set placed_before $inst [list [$inst getPlacementStatus] {*}[$inst getLocation]] }

global_route -start_incremental

set added {}
set touched [dict create]
set skipped 0
set index 0
foreach path [early_paths $hold_aim] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[$end is_top_level_port]} {
        puts $cells_log "skipped $name: a port"
        incr skipped
        continue
    }
    set inst [sta::sta_to_db_inst [$end instance]]
    if {[[$inst getMaster] isBlock]} {
        puts $cells_log "skipped $name: a macro input"
        incr skipped
        continue
    }
    if {![dict exists $setup_slack $name] || [dict get $setup_slack $name] < $hold_least_setup} {
        puts $cells_log "skipped $name: setup slack [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : {unknown}}] ps"
        incr skipped
        continue
    }
    set iterm [$inst findITerm [pin_port $end]]
    set net [$iterm getNet]
    dict set touched $net 1
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no position for $name" }
    set dbu [$block getDbUnitsPerMicron]
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $end] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    incr index
    lappend added [list $cell $end [get_property $path slack]]
}
log_early "after one delay cell each"

# a larger delay cell where the first was not enough
foreach size [lrange $delay_cells 1 end] {
    set grown 0
    foreach entry $added {
        lassign $entry inst end
        set paths [find_timing_paths -path_delay min -to $end -group_path_count 1]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $hold_aim} continue
        if {![replace_cell $inst $size]} { error "cannot resize [get_full_name $inst] to $size" }
        incr grown
    }
    log_early "after $grown grown to $size"
    if {$grown == 0} break
}

# legalizing moves only the new cells: every other cell is locked for the step and then takes its own status back,
# so that the fixed slice registers stay fixed
foreach inst [$block getInsts] {
    if {[dict exists $placed_before $inst]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $placed_before $inst]} { $inst setPlacementStatus [lindex [dict get $placed_before $inst] 0] }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $placed_before $inst]} continue
    lassign [dict get $placed_before $inst] status x y
    if {$status ne [$inst getPlacementStatus] || [list $x $y] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "$moved cells of the start moved or changed their status" }

# the delay cells and how far each stands from its pin
set dbu [$block getDbUnitsPerMicron]
set far 0.0
foreach entry $added {
    lassign $entry cell end slack
    set inst [sta::sta_to_db_inst $cell]
    set iterm [[sta::sta_to_db_inst [$end instance]] findITerm [pin_port $end]]
    lassign [$iterm getAvgXY] found x y
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu)}]
    set far [expr {max($far, $distance)}]
    puts $cells_log [format "%-24s %-22s %7.2f ps %6.2f um  %s" [$inst getName] [[$inst getMaster] getName] $slack $distance [get_full_name $end]]
    dict set touched [[$inst findITerm A] getNet] 1
    dict set touched [[$inst findITerm Y] getNet] 1
}

# every net whose pins changed loses its wires and is routed again
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -output_drc $build_dir/$stage/drc.rpt -verbose 1
set channel [open $build_dir/$stage/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set counts [dict create]
foreach entry $added { dict incr counts [get_property [lindex $entry 0] ref_name] }
puts $log "delay cells [llength $added] ([join [lmap {master count} $counts { list $master $count }] {, }]), skipped $skipped"
puts $log "farthest delay cell from its pin [format %.2f $far] um, start cells moved $moved"
puts $log "nets routed again [dict size $touched], router violations $markers"
close $cells_log
close $log

save_stage $stage
