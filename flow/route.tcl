# Routing

source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
open_stage cts

set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Route the top with CUGR. FastRoute ran payload nets straight over lanes 0 and 2, which leave no track on M2 to M6,
# and overflowed by 90,029 after three iterations while the south strip stood at 48% (run 13). CUGR leaves the lowest
# signal layer to pin access, so it is given M1 to keep M2, and it ends with some overflow at the channels' crossing,
# which the strip report below gives and the detailed router takes on.
set global_route_options {}
if {[llength $blocks]} {
  set_routing_layers -signal M1-$max_routing_layer -clock M4-$max_routing_layer
  set global_route_options {-use_cugr -allow_congestion}
}

# Repair slew, setup and hold, then route globally from scratch. A partition repairs against the estimate of a
# first global route; its incremental route after repair stopped on congestion that a full route of the same
# placement does not have (GRT-0116). The top repairs against placement estimates and is routed by CUGR once,
# because a second CUGR route in the same session, with nothing changed, overflowed by 35,517 instead of 2,468 and
# stopped on a clock net without guides (GRT-0076), and its hold repair on the CUGR estimate did not finish a pass
# in over 10 minutes (run 17).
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
global_route {*}$global_route_options -congestion_report_file $build_dir/reports/congestion_repaired.rpt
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

# Route in detail from M2 at both levels; the top gave CUGR M1 only for pin access, and its guides leave M1 empty
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
write_stage route
