source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_tree.tcl

load_stage detail_place {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set scenes {slow fast}
file mkdir $build_dir/cts

# SRAM clock gates off the trees
# the tree builder would balance the gates with the registers, so each gate's clock pin is hung on the tree by hand
# below. The gate stays between the tree and the macro: its output net is the macro's clock.
set srams [sram_macros $block]
set sram_roots [dict create]
foreach sram $srams {
    set gate [sram_gate $sram]
    set gate_clock [$gate findITerm CLK]
    dict set sram_roots [$sram getName] [$gate_clock getNet]
    $gate_clock disconnect
}

# trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew

# taps, the nets that the buffers of each ungated tree drive
estimate_parasitics -placement
set taps [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
    dict lappend taps [[clock_root $net] getName] $net
}

# SRAM clock branches
# each SRAM gets a branch of its own: a buffer beside an earlier tap of the tree, the gate and a pin buffer beside the
# macro's clock pin, since the gate cell alone can't drive the pin's load within its slew limit. Of the nearest taps
# whose arrival lies in a window ahead of the G0 registers less the lead, the tap and pin buffer drive are kept that
# come nearest the lead at the slow corner and keep the least lead at the fast one.
set lead_report {}
set branches [dict create]
set branch_cells {}
foreach sram $srams {
    set registers [sram_g0_registers $sram]
    set clock_pin [$sram findITerm clk]
    set gate [sram_gate $sram]
    set gated [$clock_pin getNet]
    set root [[dict get $sram_roots [$sram getName]] getName]
    set target [expr {[mean [lmap reg $registers { clock_arrival "[plain_name $reg]/CLK" slow }]] - $sram_lead}]
    set place [iterm_centre $clock_pin]
    lassign $place pin_x pin_y
    set near {}
    foreach net [dict get $taps $root] {
        set driver [$net getFirstOutput]
        set at [clock_arrival "[plain_name [$driver getInst]]/Y" slow]
        if {$at < $target - [lindex $sram_tap_window 1] || $at > $target - [lindex $sram_tap_window 0]} continue
        lassign [[$driver getInst] getLocation] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    if {![llength $near]} { error "no tap of $root for [plain_name $sram] near [format %.1f $target] ps" }

    set name [string map {. _ [ "" ] ""} [plain_name $sram]]
    set tap_buffer [odb::dbInst_create $block [$db findMaster $sram_tap_cell] ${name}_clktap]
    set pin_buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_lead_cells 0]] ${name}_clkbuf]
    set branch [odb::dbNet_create $block ${name}_clkbranch]
    set net [odb::dbNet_create $block ${name}_clk]
    $branch setSigType CLOCK
    $net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $branch
    [$gate findITerm CLK] connect $branch
    $clock_pin disconnect
    [$pin_buffer findITerm A] connect $gated
    [$pin_buffer findITerm Y] connect $net
    $clock_pin connect $net
    # the gate and pin buffer start just outside the macro's halo on the pin's side, where legalizing moves them least
    set box [$sram getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set beside [expr {[$box xMin] - round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    } else {
        set beside [expr {[$box xMax] + round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
    }
    foreach cell [list $gate $pin_buffer] { $cell setLocation $beside $pin_y }
    foreach cell [list $tap_buffer $gate $pin_buffer] { $cell setPlacementStatus PLACED }

    set best ""
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$sram_tap_tries - 1}]] {
        set tap [lindex $entry 1]
        [$tap_buffer findITerm A] disconnect
        [$tap_buffer findITerm A] connect $tap
        $tap_buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
        foreach cell $sram_lead_cells {
            $pin_buffer swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            lassign [sram_lead_of $sram $registers slow] slow_mean
            lassign [sram_lead_of $sram $registers fast] fast_mean fast_least
            set score [expr {$fast_least >= $sram_lead_fast ? abs($slow_mean - $sram_lead) : 1000 - $fast_least}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $tap $cell $slow_mean $fast_least] }
        }
    }
    lassign $best score tap cell slow_mean fast_least
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $tap
    $tap_buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
    $pin_buffer swapMaster [$db findMaster $cell]
    dict set branches [$sram getName] [list $registers $tap $pin_buffer]
    lappend lead_report [format "%-24s %3d G0  tap %-24s gate %-30s %-20s slow mean %5.1f ps, fast least %5.1f ps" \
        [plain_name $sram] [llength $registers] [$tap getName] [plain_name $gate] $cell $slow_mean $fast_least]
    lappend branch_cells [$tap_buffer getName] [plain_name $gate] [$pin_buffer getName]
}
# legalizing moves the gates and pin buffers off their first spots, so each pin buffer's drive is chosen again
detailed_placement
lappend lead_report "" "after legalizing"
foreach sram $srams {
    lassign [dict get $branches [$sram getName]] registers tap pin_buffer
    set best ""
    foreach cell $sram_lead_cells {
        $pin_buffer swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        lassign [sram_lead_of $sram $registers slow] slow_mean
        lassign [sram_lead_of $sram $registers fast] fast_mean fast_least
        set score [expr {$fast_least >= $sram_lead_fast ? abs($slow_mean - $sram_lead) : 1000 - $fast_least}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $cell $slow_mean $fast_least] }
    }
    lassign $best score cell slow_mean fast_least
    $pin_buffer swapMaster [$db findMaster $cell]
    lappend lead_report [format "%-24s %-20s slow mean %5.1f ps, fast least %5.1f ps" [plain_name $sram] $cell \
        $slow_mean $fast_least]
}
detailed_placement
set_dont_touch [get_cells $branch_cells]
estimate_parasitics -placement
set report [open $build_dir/cts/sram_lead.rpt w]
puts $report [join $lead_report \n]
close $report

# port budgets against the trees
# the scan controls carry a delay of each clock, and the ring's goes first so that reading the file again ousts
# nothing
set ::clock_tree_built 1
unset_input_delay -clock [get_clocks clk_ring] [get_ports {scan_en scan_mode}]
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_timing -setup
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [added_instances $before]
set sram_hold_buffers 0
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $hold_buffers [[$driver getInst] getName]]} { incr sram_hold_buffers }
    }
}
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_tree $build_dir/cts/clock_tree.rpt $scenes [dict size $hold_buffers] $sram_hold_buffers
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/cts/worst_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack > $build_dir/cts/hold_paths.rpt
report_timing_by_unit $build_dir/cts/units.rpt 47
report_vt_share $build_dir/cts/vt.rpt
report_worst_slack -max > $build_dir/cts/wns.rpt
report_tns >> $build_dir/cts/wns.rpt
report_worst_slack -min >> $build_dir/cts/wns.rpt
report_tns -min >> $build_dir/cts/wns.rpt
report_design_area >> $build_dir/cts/wns.rpt

save_stage cts
