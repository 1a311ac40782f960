source [file join [file dirname [info script]] settings.tcl]

# a stage's layout timed as sign-off times it: one corner and one mode, on parasitics extracted with the via
# resistances, which the stage's folder keeps as signoff.spef
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out_dir [expr {[info exists ::env(TIMING_OUT)] ? $::env(TIMING_OUT) : "$build_dir/$stage/timing"}]
file mkdir $out_dir

set spef $build_dir/$stage/signoff.spef
if {![file exists $spef]} { error "no $spef: extract the stage first" }
load_eco_stage $stage $corner $mode $spef

write_endpoint_slacks $out_dir/${mode}_$corner.tsv $out_dir/${mode}_$corner.summary ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $out_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $out_dir/${mode}_${corner}_hold.rpt
