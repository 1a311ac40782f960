source [file join [file dirname [info script]] settings.tcl]

# the stage and the one it finishes, release 1.2's by default
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco_finish"}]
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco_hold"}]
file mkdir $build_dir/$stage
load_eco_stage $input slow func

# fill and supplies, as the flow's own finish places them
filler_placement $fill_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage $stage
write_verilog -remove_cells $fill_cells $build_dir/$stage/$design.v

# the parasitics of the hand-off, extracted as sign-off extracts them
extract_for_signoff $build_dir/$stage/$design.spef
file copy -force $build_dir/$stage/$design.spef $build_dir/$stage/signoff.spef
read_spef $build_dir/$stage/$design.spef
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/$stage/worst_paths.rpt
report_vt_share $build_dir/$stage/vt.rpt
report_design_area > $build_dir/$stage/area.rpt
