source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_tree.tcl

# worst paths of a stage by class: into each SRAM's data pins, from each SRAM to its read registers, and between
# registers by unit
set stage $::env(PATH_STAGE)
load_stage $stage {slow fast}
if {[file exists $build_dir/$stage/$design.spef]} {
    read_spef $build_dir/$stage/$design.spef
} elseif {[file exists $build_dir/$stage/global_route.odb]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}
set report [open $build_dir/$stage/path_classes.rpt w]
puts $report [format "%-28s %12s %12s %12s %12s" SRAM "in setup" "in hold FF" "out setup" "out hold FF"]
proc worst {delay scene args} {
    set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}
foreach sram [sram_macros [ord::get_db_block]] {
    set name [plain_name $sram]
    set inputs [sram_data_pins $sram]
    set clock [get_pins $name/clk]
    puts $report [format "%-28s %12s %12s %12s %12s" $name \
        [worst max slow -to $inputs] [worst min fast -to $inputs] \
        [worst max slow -through [get_pins $name/rd_out*]] [worst min fast -through [get_pins $name/rd_out*]]]
}
close $report
report_timing_by_unit $build_dir/$stage/path_units.rpt 47
