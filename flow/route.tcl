# Detailed routing

source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
open_stage groute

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

# Route in the global route's guides, from M2 and the clock from M4, up to the level's top layer
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 {*}$droute_args
write_stage route
