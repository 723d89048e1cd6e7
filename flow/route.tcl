# Routing

source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
open_stage cts

# A level's own routing settings, where it has a file of them: route_threads and droute_end_iter
set route_settings $flow_dir/$design.route.tcl
if {[file exists $route_settings]} {
  source $route_settings
}
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
set droute_args {}
if {[info exists droute_end_iter]} {
  lappend droute_args -droute_end_iter $droute_end_iter
}

set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Repair slew, setup and hold, then route globally from scratch. A partition repairs against the estimate of a
# first global route; its incremental route after repair stopped on congestion that a full route of the same
# placement does not have (GRT-0116). The top repairs against placement estimates and is routed once: its hold
# repair on a global-route estimate did not finish a pass in over 10 minutes (run 17).
if {[llength $blocks]} {
  estimate_parasitics -placement
} else {
  global_route -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage route_global
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
# Allow the top 40% of its cells as hold buffers, since its ports and scan inputs took more than the tool's 20% after
# its tree (run 16); a partition keeps the 20%
set hold_buffer_percent [expr {[llength $blocks] ? 40 : 20}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legalize_displacement
check_placement
global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt
if {[llength $blocks]} {
  estimate_parasitics -global_routing
  report_stage route_global
}

# Report the congestion of each strip and channel between the lanes
if {[llength $blocks]} {
  source $flow_dir/../scripts/strip_congestion.tcl
  report_strip_congestion $build_dir/reports/strip_congestion.txt
}

# Fill the rows with decaps ahead of detailed routing, which then routes around their M1 shapes, and fill the gaps
# that no decap fits with filler cells, in each flavour so that every gap can match its neighbours' implant
set fill_masters {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 {*}$droute_args
write_stage route
