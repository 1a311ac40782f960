# the ECO's aims for the part at 1.2 GHz (GRADE=1200), read after eco/settings.tcl

# targets and aims
# the part's goal is setup at least 0 at SS; the ECO aims 20 ps above it, since its own timing reads up to 19 ps
# below sign-off's near the target (runs/r20) and the spare stage reroutes nets after it
set setup_target 20
set setup_aim 22

# hold
# at 833 ps the sample and sounding buffers' data pins, fed from the input ports, hold 11 to 15 ps at FF with 91 to
# 165 ps of setup at SS, so a delay cell goes where setup keeps 80 ps for it
set hold_least_setup 80
