source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_tree.tcl

# a stage's trees, on its extracted parasitics once routed
set stage $::env(CLOCK_STAGE)
load_stage $stage {slow fast}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists $build_dir/$stage/$design.spef]} {
    read_spef $build_dir/$stage/$design.spef
} else {
    estimate_parasitics -placement
}
# faults for the report's own checks: the first SRAM's clock pin moved onto its gate's clock, so that the macro runs
# from the free tree, or the driver of its write enable named as a hold buffer
set report $build_dir/$stage/clock_tree.rpt
set fault [expr {[info exists ::env(CLOCK_FAULT)] ? $::env(CLOCK_FAULT) : ""}]
if {$fault ne ""} {
    set sram [lindex [sram_macros [ord::get_db_block]] 0]
    set report $build_dir/$stage/clock_tree_fault.rpt
}
if {$fault eq "ungated"} {
    set tree [[[sram_gate $sram] findITerm CLK] getNet]
    [$sram findITerm clk] disconnect
    [$sram findITerm clk] connect $tree
} elseif {$fault eq "held"} {
    [[[[$sram findITerm we_in] getNet] getFirstOutput] getInst] rename hold_fault
} elseif {$fault ne ""} {
    error "unknown clock report fault $fault"
}
report_clock_tree $report {slow fast}
puts [read [open $report]]
