source [file join [file dirname [info script]] settings.tcl]

# a metal-only stage finished for sign-off and the views: its layout as it stands, in a folder of its own
set stage $::env(STAGE)
set input $::env(FINISH_INPUT)
file mkdir $build_dir/$stage
load_eco_stage $input slow func

save_stage $stage
write_verilog -remove_cells $fill_cells $build_dir/$stage/$design.v

# the parasitics of the hand-off, extracted as sign-off extracts them
extract_for_signoff $build_dir/$stage/$design.spef
file copy -force $build_dir/$stage/$design.spef $build_dir/$stage/signoff.spef
read_spef $build_dir/$stage/$design.spef
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/$stage/worst_paths.rpt
report_vt_share $build_dir/$stage/vt.rpt
report_design_area > $build_dir/$stage/area.rpt
