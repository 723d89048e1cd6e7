# Global routing and timing repair

source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
open_stage cts

# A level's own routing settings, where it has a file of them: groute_threads, route_threads and grt_ceiling_layer
set route_settings $flow_dir/$design.route.tcl
if {[file exists $route_settings]} {
  source $route_settings
}
if {[info exists groute_threads]} {
  set_thread_count $groute_threads
} elseif {[info exists route_threads]} {
  set_thread_count $route_threads
}

set_dont_use $dont_use

# Route from M2, and the clock from M4, up to the level's top layer. With grt_ceiling_layer, global routing also gets
# the layer above at no capacity: FastRoute closes the top routing layer over a block whose obstructions reach the
# layer below it, so the top's M7, its one layer over the lanes, carried 3,080 of its 65,509 um there (run 22).
set grt_top_layer $max_routing_layer
if {[info exists grt_ceiling_layer]} {
  set grt_top_layer $grt_ceiling_layer
}
set_routing_layers -signal M2-$grt_top_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {$grt_top_layer ne $max_routing_layer} {
  set_global_routing_layer_adjustment $grt_top_layer 1.0
}

# Time scan_en's hold as mode shift does, from the registers' mean clock arrival, so that hold repair covers it. The
# functional constraints hold it at 0 by case analysis and give it no input delay, so it was never repaired, and it
# missed hold by 181.8 ps in mode shift at SS on the tree's late registers (run 22).
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

if {![llength $blocks]} {
  # A partition repairs against the estimate of a first global route; its incremental route after repair stopped on
  # congestion that a full route of the same placement does not have (GRT-0116)
  global_route -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage route_global_initial
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement -max_displacement $legalize_displacement
  check_placement
  global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt
} else {
  # The top repairs first on placement estimates and moves each new cell onto its net's path round the lanes before
  # the legalizer sees it. Repair put its long-wire buffers on the straight line over the lanes, the legalizer moved
  # 183 of them by more than 20 um into the strips, and the routes to them missed setup by 401 ps (run 22).
  source $flow_dir/channel_snap.tcl
  source $flow_dir/hold_repair.tcl
  estimate_parasitics -placement
  channel_snap::init
  repair_design -max_wire_length $max_wire_length
  channel_snap::place_new_cells $legalize_displacement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  channel_snap::place_new_cells $legalize_displacement
  estimate_parasitics -placement

  # Allow the top 40% of its cells as hold buffers, since its ports and scan inputs took more than the tool's 20%
  # after its tree (run 16)
  repair_hold_repeated $hold_margin 40
  channel_snap::place_new_cells $legalize_displacement
  global_route -congestion_report_file $build_dir/reports/congestion_placed.rpt
  estimate_parasitics -global_routing
  report_stage route_global_placed
  channel_snap::report_displacement $build_dir/reports/channel_snap_placed.txt

  # Then it repairs again on the global-route estimate. Each repair runs outside any incremental route, since inside
  # one opened by global_route -start_incremental every repair_timing on this database stopped with an edge usage of
  # 65535 (GRT-0228, 9 of 9 tries in run 23). An incremental route is opened only round the moves and the legalizer,
  # as the stock flow does; a full route after the repair instead gave back most of its gain (-246.4 against -216.5
  # ps, run 23). The cells of the first repair count as old from here, so that the legalizer holds them.
  #
  # Setup is repaired twice. The first repair's new nets are estimated from their placement until the incremental
  # route lays them, and round the lanes their routes are longer: it ended at +1.3 ps on its estimate and at -50.2 ps
  # once they were routed (stored_count[6]_reg, run 41). The second repairs on those routes. Hold repair follows, since
  # it needs setup met to keep its buffers (flow/hold_repair.tcl).
  channel_snap::init
  foreach step {design setup setup_routed hold} {
    switch $step {
      design {
        repair_design -max_wire_length $max_wire_length
      }
      setup - setup_routed {
        repair_timing -setup -setup_margin $setup_margin
      }
      hold {
        # The level's delay cells serve this repair only (hold_delay_cells in its route settings)
        if {[info exists hold_delay_cells]} {
          unset_dont_use $hold_delay_cells
        }
        repair_hold_repeated $hold_margin 40
        if {[info exists hold_delay_cells]} {
          set_dont_use $hold_delay_cells
        }
      }
    }
    global_route -start_incremental
    channel_snap::place_new_cells $legalize_displacement
    # Keep the database of an incremental route that fails, so that its congestion can be read
    if {[catch {global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$step.rpt} message]} {
      write_db $build_dir/groute_failed.odb
      error "groute: the incremental global route after the $step repair failed, database kept as groute_failed.odb: $message"
    }
    estimate_parasitics -global_routing
    report_stage route_global_$step
  }
  check_placement
  channel_snap::report_displacement $build_dir/reports/channel_snap.txt
}

# Fail on a global route above the level's top layer
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set above 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr above
      break
    }
  }
}
if {$above} {
  error "$above nets have global routes above $max_routing_layer"
}
estimate_parasitics -global_routing
report_stage route_global

# Report the congestion of each strip and channel between the lanes
if {[llength $blocks]} {
  source $flow_dir/../scripts/strip_congestion.tcl
  report_strip_congestion $build_dir/reports/strip_congestion.txt
}
write_stage groute
