# the same three messages pass as in a layout stage
check_run -allow {STA-1122 STA-1556 DRT-9890} $::env(STAGE_CHECKS)
source eco/[expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : [string range $::env(STAGE) 4 end]}].tcl
