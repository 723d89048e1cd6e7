# Post-route patch on the routed layout, with only the changed nets routed again: clock repeaters on long clock
# wires and clock delays for early port registers (patch_clock.tcl), then slew repair and hold buffers
# (patch_timing.tcl), all timed on the routed SPEF. The nets that the clock edits add are not in the SPEF, so each
# gets a pi model and Elmore delays from its pins' places before the repairs time the tree; without them the
# repeated sinks read as on ideal wires (a repeated launch register 130 ps ahead of its capture at FF, run 33).

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/post_edit.tcl
set clock_tree_built 1
open_stage $::env(PATCH_FROM)
source $flow_dir/$design.patch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Time the routed layout from its SPEF
read_routed_spef $build_dir/$::env(PATCH_FROM).odb $build_dir/patch_start.spef
report_stage patch_start

# New cells stand on their nets' paths round the lanes (channel_snap.tcl), as at global route. The slew repair put its
# buffers on the straight line over the lanes, the legalizer carried them up to 136.2 um into the strips, and 78 pins
# were then over the slew limit at SS, the worst on nets of about 210 um from those buffers (run 42). With every net
# routed again, the fill is taken out of every row and placed again after the edits, since channel_snap's bins count
# placed cells and would find every row full.
source $flow_dir/channel_snap.tcl
if {$patch_reroute eq "all"} {
  set fill_taken_out 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
      incr fill_taken_out
    }
  }
  puts "patch: $fill_taken_out fill cells taken out of every row"
}
channel_snap::init

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
proc pin_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc slew_ps {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "patch: no slew at [get_full_name $pin]"
  }
  return $slew
}

# Give a net that the SPEF lacks a pi model and Elmore delays from its pins' places, at the clock layers' resistance
# and capacitance per um and a typical input pin's capacitance
proc estimate_net {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "patch: [get_full_name $net] has [llength $driver] drivers"
  }
  set driver_at [location [pin_inst $driver]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lassign $driver_at x_min y_min
  lassign $driver_at x_max y_max
  set load_cap 0.0
  foreach load $loads {
    lassign [location [pin_inst $load]] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    set load_cap [expr {$load_cap + $::patch_pin_cap}]
  }
  set length [expr {($x_max - $x_min + $y_max - $y_min) / double($::dbu)}]
  set wire_cap [expr {$length * $::patch_wire_cap}]
  set wire_res [expr {max($length * $::patch_wire_res, 0.001)}]
  sta::set_pi_model [get_full_name $driver] [expr {max($wire_cap / 2.0, 0.001)}] $wire_res [expr {max($wire_cap / 2.0, 0.001)}]
  foreach load $loads {
    set run [expr {[distance [location [pin_inst $load]] $driver_at] / double($::dbu)}]
    set elmore [expr {max($run * $::patch_wire_res * ($run * $::patch_wire_cap / 2.0 + $load_cap), 0.001)}]
    sta::set_elmore [get_full_name $driver] [get_full_name $load] $elmore
  }
  return $length
}

# Give the output net of every cell added since the start a pi model, once
set estimated {}
proc estimate_new_nets {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] || [dict exists $::estimated $name]} {
      continue
    }
    dict set ::estimated $name 1
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {[llength $net] && $net ne "NULL"} {
        estimate_net $net
        incr count
      }
    }
  }
  return $count
}
proc changed_cells {before} {
  set changed {}
  dict for {name signature} [cell_signatures] {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $signature 0 2]} {
      lappend changed $name
    }
  }
  return $changed
}
set cells_before [cell_signatures]
global_route -start_incremental

# Clock nets: from each clock port through buffers, inverters and clock gates
proc clock_nets {} {
  set nets {}
  set todo [lmap port {clk ring_clk} {get_nets $port}]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[$load is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB|ICG)} $master] && !([string match ICG* $master] && [get_property $load lib_pin_name] ne "CLK")} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          # The tree's dummy loads leave their outputs open
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] && $next ne "NULL"} {
            lappend todo $next
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# The edits
source $flow_dir/patch_clock.tcl
source $flow_dir/patch_timing.tcl
report_stage patch_edited
channel_snap::report_displacement $build_dir/reports/patch_channel_snap.txt

# With patch_reroute "changed", take the fill out only round the new and resized cells, so that the routed wires
# elsewhere keep the fill that they were routed beside. Filling every row again changed 531 of the route's fill
# cells, and the first trial's detailed router then kept 171 M1 and 388 M2 spacing violations through two passes, of
# unknown place (run 33). With "all", the fill is already out of every row (above), and this finds none. With
# "changed", channel_snap's bins would count the fill that stays and find no free row site, so the edits above
# would fail (read from channel_snap.tcl; that mode was not run with channel_snap).
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x $inst]
  }
}
set row_height_dbu [expr {round($row_height * $dbu)}]
proc take_out_fill {names clearance rows} {
  set clear_x [expr {round($clearance * $::dbu)}]
  set taken_out 0
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    set x_min [expr {[$box xMin] - $clear_x}]
    set x_max [expr {[$box xMax] + $clear_x}]
    set y_min [expr {[$box yMin] - $rows * $::row_height_dbu}]
    set y_max [expr {[$box yMax] + $rows * $::row_height_dbu}]
    dict for {y cells} $::fill_rows {
      if {$y < $y_min || $y >= $y_max} {
        continue
      }
      set kept {}
      foreach record $cells {
        lassign $record x inst
        if {$x >= $x_min && $x < $x_max} {
          odb::dbInst_destroy $inst
          incr taken_out
        } else {
          lappend kept $record
        }
      }
      dict set ::fill_rows $y $kept
    }
  }
  return $taken_out
}

# Legalize only the new and resized cells: hold every other placed cell, fill included, where it is meanwhile. A
# cell that finds no hole within reach, such as a repeater that repair put in a channel without rows, gets a wider
# clearance on the next try.
set legal 0
foreach clearance $patch_fill_clearance rows $patch_fill_rows {
  set moving {}
  foreach name [changed_cells $cells_before] {
    dict set moving $name 1
  }
  puts "patch: [take_out_fill [dict keys $moving] $clearance $rows] fill cells taken out within $clearance um and\
    $rows rows of [dict size $moving] changed cells"
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $legalize_displacement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    set legal 1
    break
  }
  puts "patch: legalization failed within $clearance um ($message)"
}
if {!$legal} {
  error "patch: the changed cells found no legal place"
}
check_placement

# Index the placed cells by row, for the search of the changed cells' neighbours
proc row_index {} {
  set rows {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# The nets to route again: every net of a new, resized or moved cell, and every net of the cells beside one, whose
# pin access the router works out again. The first trial's route stopped in its third pass on DRT-1231, a pin
# without an access point, at a register that the patch had not touched (run 33).
set rows [row_index]
set near_x [expr {round($patch_neighbour_distance * $dbu)}]
set changed [changed_cells $cells_before]
set reroute_cells {}
foreach name $changed {
  set box [[$block findInst $name] getBBox]
  dict set reroute_cells $name 1
  foreach y [list [expr {[$box yMin] - $row_height_dbu}] [$box yMin] [expr {[$box yMin] + $row_height_dbu}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach record [dict get $rows $y] {
      lassign $record x_min x_max inst
      if {$x_max >= [$box xMin] - $near_x && $x_min <= [$box xMax] + $near_x} {
        dict set reroute_cells [$inst getName] 1
      }
    }
  }
}
set changed_nets {}
foreach name [dict keys $reroute_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
# With patch_reroute "all", every signal net is routed again in the guides that it has, the clock's too. In the
# router's first three passes a net that keeps its wire is not ripped up; routed beside the kept wires, the changed
# nets of the second and third trials left 1,292 violations after two passes, most of them on clock nets that the
# patch had not touched, and stopped on DRT-1231 at a neighbour whose kept wire meets its pin away from the access
# points worked out again (run 33). The route from the guides of run 32 ended clean.
if {$patch_reroute eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
} elseif {$patch_reroute ne "changed"} {
  error "patch: patch_reroute is \"$patch_reroute\", not all or changed"
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "patch: [llength $changed] cells new, resized or moved, [dict size $reroute_cells] with their neighbours,\
  [dict size $changed_nets] nets to route again ($patch_reroute), $destroyed wires taken out"

# Fill the holes round the changed cells
filler_placement -prefix PATCH_FILL_ [fill_masters]
global_connect
check_placement

# Route the changed nets globally in the incremental session, then in detail every net without a wire, with the
# violations written after each pass
global_route -end_incremental -congestion_report_file $build_dir/reports/patch_congestion.rpt
set_thread_count $patch_route_threads
detailed_route -output_drc $build_dir/reports/patch_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $patch_droute_end_iter
write_stage patch
