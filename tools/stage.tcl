# Three messages pass. The kit's FF libraries lack a few XOR and XNOR arcs of the SS ones, which the timer passes by
# at that corner, a stage with both corners loaded runs its own checks on the first, and the router holds no step for
# the technology LEF's density rules, which the metal fill of a full chip serves.
check_run -allow {STA-1122 STA-1556 DRT-9890} $::env(STAGE_CHECKS)
source flow/$::env(STAGE).tcl
