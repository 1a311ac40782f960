source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch

# port buffers
# sign-off asks for a buffer between every port that switches and its logic. The buffering skips a port under case
# analysis, so the flow's own cases are lifted around it.
foreach {port value} $flow_case { unset_case_analysis [get_ports $port] }
buffer_ports -inputs -outputs
foreach {port value} $flow_case { set_case_analysis $value [get_ports $port] }

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/detail_place
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/detail_place/worst_paths.rpt
report_timing_by_unit $build_dir/detail_place/units.rpt 47
report_vt_share $build_dir/detail_place/vt.rpt
report_checks -path_delay max -group_path_count 300 -format end > $build_dir/detail_place/endpoints.rpt
report_worst_slack -max > $build_dir/detail_place/wns.rpt
report_tns >> $build_dir/detail_place/wns.rpt
report_design_area >> $build_dir/detail_place/wns.rpt

save_stage detail_place
