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
report_clock_tree $build_dir/$stage/clock_tree.rpt {slow fast}
puts [read [open $build_dir/$stage/clock_tree.rpt]]
