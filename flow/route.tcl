source [file join [file dirname [info script]] settings.tcl]

load_stage cts {slow fast}

set block [ord::get_db_block]
set scenes {slow fast}
file mkdir $build_dir/route

# reserved M7 bands
# the floorplan's M7 obstructions keep the router out of them, and the stage stops without them
set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
set bands 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr bands }
}
if {$bands == 0} { error "no reserved $reserved_layer bands in the floorplan" }

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_group_slacks $build_dir/route/global_route_before.rpt $scenes

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [dict size [added_instances $before]]
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_group_slacks $build_dir/route/global_route.rpt $scenes
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/route/global_route_paths.rpt
write_db $build_dir/route/global_route.odb

# every clock nearly met at global route, else no detailed routing
foreach clock [all_clocks] {
    set slack [dict get [group_slacks slow max] [get_name $clock]]
    if {$slack < $route_wns_limit} {
        error "[get_name $clock] misses setup by [expr {-$slack}] ps at global route, past the limit of [expr {-$route_wns_limit}] ps"
    }
}

# detailed route, and the router's own count of what is left
# no antenna repair comes first, because the kit's technology LEF states no antenna rule and the platform has no
# diode cell, and sign-off's antenna check reads the same LEF
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
set channel [open $build_dir/route/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open $build_dir/route/route_counts.rpt w]
puts $channel "router violations $markers"
puts $channel "hold buffers at global route $hold_buffers"
close $channel

save_stage route

# routed timing
time_routed route
report_group_slacks $build_dir/route/route.rpt $scenes
report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $build_dir/route/worst_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack > $build_dir/route/hold_paths.rpt
report_vt_share $build_dir/route/vt.rpt
