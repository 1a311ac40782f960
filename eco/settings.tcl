source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# targets and aims
# on release 1.1's layout the ECO's own timing read every endpoint near the targets 4.5 to 19 ps below sign-off's in
# setup at SS, and up to 3.5 ps above it in hold at FF (runs/r20). The setup aim adds a guard for the nets that the
# delay cells reroute, the hold aim that difference and a guard.
set setup_target 40
set hold_target 15
set setup_aim 42
set hold_aim 19

# the start: release 1.1's routed layout, before fill
set start_stage route

# setup
# each class swaps the cells of the late cones to the next faster threshold voltage of the same footprint
set swap_classes {
    logic_lvt {L SL}
    logic_rvt {R L}
    capture_flops {R L}
}
set swap_rounds 12

# hold
# the kit's delay cells, which the flow bars with every *xp* cell, are freed for the ECO: one cell on a scan-in
# branch adds what a chain of small buffers would, on one or two sites. RVT gives the most delay for its leakage.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# least setup slack at SS, in ps, of an endpoint that takes a delay cell
set hold_least_setup 200

# the platform's via resistances, in kOhm a cut, which the extraction reads from the technology layers
proc set_via_resistances {} {
    set channel [open $::platform_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    set found 0
    foreach {line layer kilohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
        [[[ord::get_db] getTech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr found
    }
    if {$found == 0} { error "no via resistance in $::platform_dir/setRC.tcl" }
}

# parasitics as sign-off extracts them: the technology's via resistances and the kit's extraction rules
proc extract_for_signoff {spef} {
    set_via_resistances
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

# one corner and one mode a session, as sign-off times them
proc load_eco_stage {stage corner mode {spef ""}} {
    load_libraries $corner
    read_db [stage_db $stage]
    set ::clock_tree_built 1
    read_sdc $::root_dir/constraints/$mode.sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    source $::platform_dir/setRC.tcl
    set_layer_rc_top
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
    if {$spef ne ""} { read_spef $spef }
}

# the worst slack of every endpoint, setup and hold, in ps, and a line of counts under the targets
proc write_endpoint_slacks {file {summary ""} {label ""}} {
    set out [open $file w]
    puts $out "check\tslack_ps\tendpoint"
    set worst [dict create setup inf hold inf]
    set under [dict create setup 0 hold 0 scan_in 0]
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set end [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {$slack eq "INF"} continue
            puts $out [format "%s\t%.2f\t%s" $check $slack $end]
            dict set worst $check [expr {min([dict get $worst $check], $slack)}]
            if {$slack < [set ::${check}_target]} {
                dict incr under $check
                if {$check eq "hold" && [string match */SI $end]} { dict incr under scan_in }
            }
        }
    }
    close $out
    if {$summary eq ""} return
    set out [open $summary w]
    puts $out [format "%-11s setup %9.2f ps  hold %7.2f ps  under %g ps setup %4d  under %g ps hold %4d (scan-in %4d)" \
        $label [dict get $worst setup] [dict get $worst hold] $::setup_target [dict get $under setup] \
        $::hold_target [dict get $under hold] [dict get $under scan_in]]
    close $out
}

# the part at 1.2 GHz (GRADE=1200) takes its own aims and classes from eco/settings_GRADE.tcl over the ones above
if {$grade ne ""} {
    source [file join $root_dir eco settings_$grade.tcl]
}
