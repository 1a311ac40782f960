# the ECO's aims for the part with 128-word memories (GRADE=ram128), read after eco/settings.tcl: the targets of
# release 1.4's part at 1.0625 GHz, so the frozen aims hold
set setup_target 40
set setup_aim 42
