# settings of the part at 1.2 GHz (GRADE=1200), read after flow/settings.tcl, whose values hold where this file
# sets none. The constraints take the core period of 833 ps from CORE_PERIOD_PS, which make sets for this part.
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != 833} {
    error "the part at 1.2 GHz runs with CORE_PERIOD_PS=833"
}

# constraints
# scan_mode is static: 0 in functional mode, where sign-off holds it so, and free only in shift mode, whose clocks run
# at 10 ns. Left free in the flow, its reset bypass to rpt_valid, smp_ready and srs_ready is timed against the 833 ps
# core period, a case of no mode, and that path leads every repair by 100 ps. The flow holds it at 0, and scan_en
# stays free so that shift paths still get their hold repair.
set flow_case {scan_mode 0}
