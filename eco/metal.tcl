source [file join [file dirname [info script]] metal_settings.tcl]

set stage $::env(STAGE)
set base $::env(METAL_BASE)
file mkdir $build_dir/$stage
foreach name [list $design.odb $design.def $design.v eco.rpt patched.def touched.txt pruned.def scratch.def parts.json \
        routed.def route_drc.rpt spliced.def drc.rpt metal_diff.rpt] {
    file delete -force [metal_file $name]
}

# the patch
# it runs on the base database in a session of its own, since this one reads the result back from DEF
run_session $root_dir/eco/metal_patch.tcl [metal_file patch.log]

# the scratch layout
# the changed nets keep the wiring that still serves their pins, and every other net, clocks and supplies
# included, becomes special with its shapes as special wires, which the router leaves as they are
set lefs [concat $cell_lefs $macro_lefs]
set held [join $held_layers]
set scratch [run_python $root_dir/scripts/metal_def.py scratch [stage_def $base] [metal_file patched.def] \
    [metal_file touched.txt] --tech $tech_lef --lef {*}$lefs --hold $held --pruned [metal_file pruned.def] \
    -o [metal_file scratch.def] --parts [metal_file parts.json] --report [metal_file scratch.rpt]]

# the changed nets routed there, and their wiring spliced into the patched layout
run_session $root_dir/eco/metal_route.tcl [metal_file route.log]
set spliced [run_python $root_dir/scripts/metal_def.py splice [metal_file pruned.def] [metal_file routed.def] \
    --parts [metal_file parts.json] --tech $tech_lef --lef {*}$lefs -o [metal_file spliced.def]]

# the spliced layout read back
load_libraries slow
read_lef $tech_lef
foreach lef $lefs { read_lef $lef }
read_def [metal_file spliced.def]
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
source $platform_dir/setRC.tcl
set_layer_rc_top
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the router's count in the scratch layout, and a check of the whole spliced layout
proc markers {report} {
    set channel [open [metal_file $report]]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
drt::check_drc -output_file [metal_file drc.rpt]
set route_markers [markers route_drc.rpt]
set spliced_markers [markers drc.rpt]

set block [ord::get_db_block]
set channel [open [metal_file touched.txt]]
set touched [split [string trim [read $channel]] \n]
close $channel
set rerouted {}
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend rerouted $name
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}

# every instance, supply net and untouched net as in the base, and the masks that the change needs
write_def [stage_def $stage]
set compared [catch {run_python $root_dir/scripts/metal_diff.py [stage_def $base] [stage_def $stage] \
    [metal_file touched.txt] --tech $tech_lef --hold $held --report [metal_file metal_diff.rpt]} difference]

set log [open [metal_file eco.rpt] a]
set channel [open [metal_file scratch.rpt]]
puts $log "\nthe changed nets' wiring, with $held held\n[string trim [read $channel]]\n$scratch\n$spliced"
close $channel
puts $log "\n[listing {nets routed again} [lsort $rerouted]]"
puts $log "router violations $route_markers in the scratch layout, $spliced_markers in the spliced layout"
puts $log [listing "rerouted nets without wires" $unrouted]
puts $log "\ncomparison with $base\n[string trim $difference]"
close $log

if {$route_markers || $spliced_markers} {
    error "router violations: $route_markers, and $spliced_markers in the spliced layout"
}
if {[llength $unrouted]} { error "rerouted nets without wires: [llength $unrouted]" }
if {$compared} { error "the layout differs from $base beyond the patch, see [metal_file metal_diff.rpt]" }

write_db [stage_db $stage]
write_verilog -remove_cells $fill_cells $build_dir/$stage/$design.v
