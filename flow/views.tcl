source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set views_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir

if {$view eq "abstract"} {
    read_db [stage_db finish]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]

    # abstract
    # every layer in use is blocked over the whole die, with the pins on M4 and M5 and the supplies on M9
    write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef

    # reserved M7 bands
    # the abstract blocks M7 over the bands too, since the block routes M7 elsewhere, so its one M7 rectangle is
    # replaced by the strips between the bands. Nothing of the block lies in a band, because the floorplan's
    # obstructions keep the router and the grid out of them.
    set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} { lappend bands [list [$box xMin] [$box xMax]] }
    }
    if {![llength $bands]} { error "no reserved $reserved_layer bands in the finished layout" }
    set strips {}
    set x [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band x0 x1
        if {$x0 > $x} { lappend strips [list $x $x0] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} { lappend strips [list $x [$die xMax]] }
    set strip_rects [join [lmap strip $strips {
        format "     RECT %.3f %.3f %.3f %.3f ;" [expr {double([lindex $strip 0]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double([lindex $strip 1]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
    }] \n]

    set channel [open $work_dir/$design.lef]
    set text [read $channel]
    close $channel
    set obs_at [string first "\n  OBS\n" $text]
    if {$obs_at < 0} { error "the abstract has no obstructions" }
    set obs [string range $text $obs_at end]
    set layer_pattern "\n    LAYER $reserved_layer ;\n((?:\[ \]+RECT\[^\n\]*\n)+)"
    if {![regexp -indices $layer_pattern $obs -> rects_range]} { error "the abstract has no $reserved_layer obstruction" }
    set rects [string trim [string range $obs {*}$rects_range]]
    set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $rects -> left bottom right top]
        || [tcl::mathfunc::max {*}[lmap a [list $left $bottom $right $top] b $die_um { expr {abs($a - $b)} }]] > 0.0005} {
        error "the abstract's $reserved_layer obstruction is not the whole die: $rects"
    }
    set obs [string replace $obs {*}$rects_range "$strip_rects\n"]
    set channel [open $views_dir/$design.lef w]
    puts -nonewline $channel "[string range $text 0 [expr {$obs_at - 1}]]$obs"
    close $channel
} else {
    # timing model of one corner
    # a session holds one corner only, because with the slow corner loaded as well the fast model takes its minimum
    # periods
    if {$view ni {SS TT FF}} { error "VIEW is abstract, SS, TT or FF, not $view" }
    dict set corner_tags $view $view
    load_libraries $view
    read_db [stage_db finish]
    source $platform_dir/setRC.tcl
    set_layer_rc_top
    read_spef $build_dir/finish/$design.spef

    # the port budgets count from the mean clock arrival on the extracted trees
    set clock_tree_built 1
    read_sdc $work_dir/sdc/func.sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
}
