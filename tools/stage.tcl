check_run $::env(STAGE_CHECKS)
source flow/$::env(STAGE).tcl
