# the ECO's aims for the compact part (GRADE=compact), read after eco/settings.tcl: the targets of the part that it
# replaces, so the frozen aims hold
set setup_target 40
set setup_aim 42
