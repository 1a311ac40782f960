source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage global_place
