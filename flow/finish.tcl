source [file join [file dirname [info script]] settings.tcl]

load_stage route {slow fast}

file mkdir $build_dir/finish

# fill
# plain filler cells of each threshold voltage match the implant of their neighbours, and no decap cells, which can
# break spacing to the wires when placed after routing
filler_placement $fill_cells
check_placement

# supplies of the fill and of every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage finish
write_verilog -remove_cells $fill_cells $build_dir/finish/$design.v

# timing of the finished layout
time_routed finish
report_group_slacks $build_dir/finish/slack.rpt {slow fast}
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/finish/worst_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack > $build_dir/finish/hold_paths.rpt
report_vt_share $build_dir/finish/vt.rpt
report_design_area > $build_dir/finish/area.rpt
