source [file join [file dirname [info script]] settings.tcl]

# release 1.1's routed layout at SS in functional mode, on parasitics extracted as sign-off extracts them
set stage eco_setup
file mkdir $build_dir/$stage
load_eco_stage $start_stage slow func
extract_for_signoff $build_dir/$stage/start.spef
read_spef $build_dir/$stage/start.spef
write_endpoint_slacks $build_dir/$stage/start_func_slow.tsv

set block [ord::get_db_block]
set log [open $build_dir/$stage/eco.rpt w]
set swaps [open $build_dir/$stage/swaps.rpt w]
puts $log [format "%-14s %5s %9s %9s %7s" class round "late ends" "worst ps" swapped]

proc late_paths {} {
    find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -slack_max $::setup_aim -sort_by_slack
}

proc vt_of {master_name} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} { return "" }
    return $vt
}

# the same cell at another threshold voltage, which shares the footprint and the pins
proc vt_twin {master_name vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name _ASAP7_75t_$vt twin
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# the cells of a path after its startpoint, each with its own delay
proc path_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {$previous ne "" && [sta::pin_direction $pin] eq "output" && $cell eq [lindex $previous 0]} {
            lappend cells [list $cell [expr {$arrival - [lindex $previous 1]}]]
        }
        set previous [list $cell $arrival]
    }
    return $cells
}

proc swappable {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$inst isDoNotTouch] && ![$master isSequential]}
}

# one class of swaps, in rounds: each late path gets the fastest-gaining cells of the class until their estimated
# gain covers its deficit, and the paths are timed again after each round
set gain_share 0.15
set swapped_total 0

proc swap_class {class from to} {
    global log swaps gain_share swapped_total
    for {set round 1} {$round <= $::swap_rounds} {incr round} {
        set paths [late_paths]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set chosen [dict create]
        foreach path $paths {
            set deficit [expr {$::setup_aim - [get_property $path slack]}]
            set gain 0.0
            set candidates {}
            if {$class eq "capture_flops"} {
                set end [get_property $path endpoint]
                if {[$end is_top_level_port]} continue
                set cell [$end instance]
                set inst [sta::sta_to_db_inst $cell]
                if {[[$inst getMaster] isSequential] && [vt_of [[$inst getMaster] getName]] eq $from && ![$inst isDoNotTouch]} {
                    lappend candidates [list $cell 0]
                }
            } else {
                foreach cell [lsort -real -decreasing -index 1 [path_cells $path]] {
                    lassign $cell inst delay
                    if {[dict exists $chosen $inst]} {
                        set gain [expr {$gain + $gain_share * $delay}]
                    } elseif {[swappable $inst] && [vt_of [get_property $inst ref_name]] eq $from} {
                        lappend candidates $cell
                    }
                }
            }
            foreach cell $candidates {
                if {$class ne "capture_flops" && $gain >= $deficit} break
                lassign $cell inst delay
                dict set chosen $inst 1
                set gain [expr {$gain + $gain_share * $delay}]
            }
        }
        set count 0
        foreach inst [dict keys $chosen] {
            set old [get_property $inst ref_name]
            set new [vt_twin $old $to]
            if {$new eq ""} continue
            if {![replace_cell $inst $new]} { error "cannot swap [get_full_name $inst] to $new" }
            puts $swaps "$class [get_full_name $inst] $old $new"
            incr count
        }
        puts $log [format "%-14s %5d %9d %9s %7d" $class $round [llength $paths] $worst $count]
        flush $log
        incr swapped_total $count
        if {$count == 0} break
    }
}

foreach {class vts} $swap_classes {
    swap_class $class {*}$vts
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} > $build_dir/$stage/after_$class.rpt
}
set paths [late_paths]
puts $log "swapped $swapped_total cells, [llength $paths] endpoints left under $setup_aim ps"
close $swaps
close $log

save_stage $stage
write_endpoint_slacks $build_dir/$stage/func_slow.tsv
report_vt_share $build_dir/$stage/vt.rpt
