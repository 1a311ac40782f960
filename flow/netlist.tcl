source [file join [file dirname [info script]] settings.tcl]

set stage $::env(NETLIST_STAGE)
load_stage $stage
write_verilog $build_dir/$stage/$design.v
