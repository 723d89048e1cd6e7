# Routing

source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
open_stage cts

set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Route globally and repair against the routed estimate
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage route_global
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalize_displacement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

# Fill the gaps with decaps ahead of detailed routing, which then routes around their M1 shapes
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer -verbose 1
write_stage route
