source [file join [file dirname [info script]] spare_settings.tcl]
source $flow_dir/clock_tree.tcl

set stage eco_spare
set out_dir $build_dir/$stage
file mkdir $out_dir
load_libraries {slow fast}
read_db [stage_db $spare_start]
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
source $platform_dir/setRC.tcl
set_layer_rc_top
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $out_dir/eco.rpt w]

proc hold_slacks {} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 100] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

set placed_before [dict create]
foreach inst [$block getInsts] { dict set placed_before $inst [list [$inst getPlacementStatus] {*}[$inst getLocation]] }

# worst hold at FF in release 1.2's sign-off of the registers under the first floor, and the registers whose clock
# a spare flop may not share: the SRAM lead check's G0 registers and the slice registers
set barred [dict create]
set hold_before [dict create]
set channel [open $spare_hold_file]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match register\t* $line]} continue
    lassign [split $line \t] register func shift
    dict set hold_before $register [expr {min($func eq "-" ? 1e9 : $func, $shift eq "-" ? 1e9 : $shift)}]
}
close $channel
set hold_listed [dict size $hold_before]
foreach sram [sram_macros $block] {
    foreach reg [sram_g0_registers $sram] { dict set barred [plain_name $reg] sram_lead }
}
set slice_pattern "[string map {LANE \\d+} $xbar_pattern]|[string map {LANE \\d+} $input_pattern]"
foreach inst [$block getInsts] {
    if {[regexp $slice_pattern [plain_name $inst]]} { dict set barred [plain_name $inst] slice }
}

# clk_core leaves: nets of the core tree that drive register clock pins and nothing else
proc is_register {master} { regexp {^(SDF|DFF)} [$master getName] }

set leaves [dict create]
set todo [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && $name eq "A"} {
            lappend todo [[$inst findITerm Y] getNet]
            incr other
        } elseif {[string match ICG* [$master getName]] && $name eq "CLK"} {
            lappend todo [[$inst findITerm GCLK] getNet]
            incr other
        } elseif {[is_register $master] && $name eq "CLK"} {
            lappend sinks $inst
        } else {
            incr other
        }
    }
    if {[llength $sinks] && !$other} { dict set leaves $net $sinks }
}

# each leaf's worst sink hold at FF in release 1.2's sign-off; registers off the list hold at least the first floor
set eligible [dict create]
set reasons [dict create]
dict for {net sinks} $leaves {
    set reason ""
    set worst 1e9
    foreach inst $sinks {
        set name [plain_name $inst]
        if {[dict exists $barred $name]} {
            set reason [dict get $barred $name]
            break
        }
        if {[dict exists $hold_before $name]} { set worst [expr {min($worst, [dict get $hold_before $name])}] }
    }
    if {$reason eq "" && $worst < [lindex $spare_clock_floors end]} { set reason hold }
    if {$reason eq ""} {
        dict set eligible $net [list $worst [lmap inst $sinks { $inst getLocation }]]
    } else {
        dict incr reasons $reason
    }
}
foreach floor $spare_clock_floors {
    set count 0
    dict for {net entry} $eligible { if {[lindex $entry 0] >= $floor} { incr count } }
    lappend floor_counts "$count at $floor ps"
}
puts $log [format "clk_core leaves %d, eligible %d ([join $floor_counts {, }]), barred by hold %d, by the SRAM lead %d, by slice registers %d" \
    [dict size $leaves] [dict size $eligible] [expr {[dict exists $reasons hold] ? [dict get $reasons hold] : 0}] \
    [expr {[dict exists $reasons sram_lead] ? [dict get $reasons sram_lead] : 0}] \
    [expr {[dict exists $reasons slice] ? [dict get $reasons slice] : 0}]]
puts $log "registers under [lindex $spare_clock_floors 0] ps at FF in release 1.2's sign-off: $hold_listed"
if {![dict size $eligible]} { error "no clk_core leaf may take a spare flop" }

# the nearest leaf at the highest floor that has one within reach and room for another spare flop; past the last
# floor, the nearest leaf at any distance
proc spare_leaf {x y} {
    set reach [expr {$::spare_clock_reach * $::dbu}]
    set nearest ""
    foreach floor $::spare_clock_floors {
        set best ""
        dict for {net entry} $::eligible {
            lassign $entry worst places
            if {$worst < $floor} continue
            if {[dict exists $::leaf_use $net] && [llength [dict get $::leaf_use $net]] >= $::spare_clock_most} continue
            foreach place $places {
                set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $floor $worst] }
            }
        }
        if {$best ne "" && [lindex $best 1] <= $reach} { return $best }
        if {$best ne ""} { set nearest $best }
    }
    if {$nearest eq ""} { error "no leaf has room for a spare flop at $x $y" }
    return $nearest
}

global_route -start_incremental

# the groups of the plan
set channel [open $out_dir/spares.tsv]
gets $channel
set groups [dict create]
set spares {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group kind name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set groups $group $kind $inst
    lappend spares $inst
}
close $channel

# ties: every input low through a tie cell of the group, the flops clocked
set touched [dict create]
set leaf_use [dict create]
set floor_use [dict create]
set far 0.0
dict for {group cells} $groups {
    foreach {tie suffix} $spare_tie_of {
        set net [odb::dbNet_create $block ${group}_$suffix]
        [[dict get $cells $tie] findITerm L] connect $net
        set tie_net($suffix) $net
    }
    dict for {kind inst} $cells {
        if {[dict exists $spare_tie_of $kind]} continue
        set suffix [expr {$kind in $spare_lo1_kinds ? "lo1" : "lo0"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                lassign [$inst getLocation] x y
                lassign [spare_leaf $x $y] leaf best floor worst
                $iterm connect $leaf
                dict set touched $leaf 1
                dict lappend leaf_use $leaf [$inst getName]
                set far [expr {max($far, double($best) / $dbu)}]
                dict incr floor_use $floor
                set held [expr {$worst < 1e9 ? [format %.1f $worst] : "[lindex $spare_clock_floors 0] or more"}]
                puts $log [format "%-16s clock %-32s %6.2f um to its nearest sink, worst sink hold %s ps (floor %g ps)" \
                    [$inst getName] [plain_name $leaf] [expr {double($best) / $dbu}] $held $floor]
            } else {
                $iterm connect $tie_net($suffix)
            }
        }
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the start stays where it was
check_placement
set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $placed_before $inst]} continue
    lassign [dict get $placed_before $inst] status x y
    if {$status ne [$inst getPlacementStatus] || [list $x $y] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "$moved cells of the start moved or changed their status" }

# each leaf that gained a pin is routed again whole, with the new tie nets
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

proc router_markers {file} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
set markers [router_markers $out_dir/drc.rpt]

# hold at FF, against release 1.2's sign-off: an endpoint that the spare clocks took under the aim gets a delay cell on its own branch, as the
# ECO's hold step gives one, where its setup slack at SS can pay for it
extract_for_signoff $out_dir/routed.spef
read_spef $out_dir/routed.spef
set hold_after [hold_slacks]
set fallen {}
dict for {end slack} $hold_after {
    if {$slack >= $hold_aim} continue
    set register [join [lrange [split $end /] 0 end-1] /]
    if {[dict exists $hold_before $register] && [dict get $hold_before $register] - $slack < 0.5} continue
    lappend fallen $end $slack
}
puts $log "endpoints that fell under the hold aim of $hold_aim ps at FF: [expr {[llength $fallen] / 2}]"

set delay_cells_added {}
set skipped 0
if {[llength $fallen]} {
    unset_dont_use $delay_cells
    set placed_before [dict create]
    foreach inst [$block getInsts] { dict set placed_before $inst [list [$inst getPlacementStatus] {*}[$inst getLocation]] }
    global_route -start_incremental
    set hold_touched [dict create]
    set index 0
    foreach {name slack} $fallen {
        set pin [get_pins $name]
        set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -to $pin] 0] slack]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || $setup < $hold_least_setup} {
            puts $log [format "skipped %s: hold %.2f ps, setup %.2f ps" $name $slack $setup]
            incr skipped
            continue
        }
        set iterm [$inst findITerm [lindex [split $name /] end]]
        dict set hold_touched [$iterm getNet] 1
        lassign [$iterm getAvgXY] found x y
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_spare_hold_$index -net_name eco_spare_hold_net_$index]
        set db_cell [sta::sta_to_db_inst $cell]
        dict set hold_touched [[$db_cell findITerm A] getNet] 1
        dict set hold_touched [[$db_cell findITerm Y] getNet] 1
        lappend delay_cells_added $db_cell
        incr index
        puts $log [format "delay cell %s at %s: hold %.2f ps, setup %.2f ps" [$db_cell getName] $name $slack $setup]
    }
    foreach inst [$block getInsts] {
        if {[dict exists $placed_before $inst]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $placed_before $inst]} { $inst setPlacementStatus [lindex [dict get $placed_before $inst] 0] }
    }
    check_placement
    foreach net [dict keys $hold_touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set touched $net 1
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc_hold.rpt -verbose 1
    incr markers [router_markers $out_dir/drc_hold.rpt]
}

# what the stage did
set counts [dict create]
foreach inst $spares { dict incr counts [[$inst getMaster] getName] }
puts $log "spare groups [dict size $groups], spare cells [llength $spares]"
dict for {master count} [lsort -stride 2 $counts] { puts $log [format "  %-24s %4d" $master $count] }
set most 0
dict for {leaf names} $leaf_use { set most [expr {max($most, [llength $names])}] }
puts $log [format "leaves given a spare flop %d (at most %d on one), farthest spare flop from a sink of its leaf %.2f um" \
    [dict size $leaf_use] $most $far]
puts $log "spare flops by floor: [join [lmap {floor count} $floor_use { list $count at $floor ps }] {, }]"
puts $log "delay cells [llength $delay_cells_added], skipped $skipped"
puts $log "nets routed again [expr {[dict size $touched] + 2 * [dict size $groups]}] (leaves [dict size $leaf_use], tie nets [expr {2 * [dict size $groups]}]), router violations $markers"
close $log
if {$markers} { error "the router left $markers violations, see $out_dir/drc.rpt" }

save_stage $stage
