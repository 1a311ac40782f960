source [file join [file dirname [info script]] settings.tcl]

# masks that a metal-only change holds: M6 to M9 and every via above M5 keep release 1.3's shapes, so the changed
# nets are routed on M2 to M5 and keep what they had above
set held_layers {V5 M6 V6 M7 V7 M8 V8 M9 V9}
set metal_bottom_layer M2
set metal_top_layer M5
set metal_clock_layers M4-M5

proc metal_file {name} { return $::build_dir/$::env(STAGE)/$name }

proc listing {label items} { string trimright "$label ([llength $items]): [join $items { }]" ": " }

# a step whose design this session cannot hold runs in a session of its own, on as many threads
proc run_session {script log} {
    set command [list [info nameofexecutable] -threads [thread_count] -no_splash -log $log -exit $script]
    if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} { error "[file tail $script] stopped, see $log" }
}

proc run_python {args} {
    if {[catch {exec python3 {*}$args 2>@1} output]} {
        error [string trim [regsub {child process exited abnormally} $output ""]]
    }
    return $output
}
