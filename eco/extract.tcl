source [file join [file dirname [info script]] settings.tcl]

# parasitics of a stage's layout as sign-off extracts them, kept in the stage's folder
set stage $::env(TIMING_STAGE)
load_libraries slow
read_db [stage_db $stage]
extract_for_signoff $build_dir/$stage/signoff.spef.new
file rename -force $build_dir/$stage/signoff.spef.new $build_dir/$stage/signoff.spef
