# Post-route fixes

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/post_edit.tcl
set clock_tree_built 1
open_stage $::env(POSTROUTE_FROM)
source $flow_dir/$design.postroute.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Move macros off their neighbours
# Only a move along the M5 straps is supported. The macro grid's straps end at the outermost supply pins, so each
# strap is lengthened by the move and each supply via moves with its pin; a via that would still leave its strap
# stops the stage.
foreach {master_name dx dy} $macro_moves {
  if {$dx != 0} {
    error "postroute: a macro move across the M5 straps is not supported"
  }
  set shift [expr {round($dy * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max

    # Collect the macro grid's straps and M4-M5 vias over the macro
    set straps {}
    set vias {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            if {[[$sbox getTechLayer] getName] eq "M5" && [$sbox xMin] >= $x_min && [$sbox xMax] <= $x_max
                && [$sbox yMin] >= $y_min && [$sbox yMax] <= $y_max} {
              lappend straps [list $swire $sbox [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
                [$sbox getWireShapeType] [$sbox getDirection]]
            }
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
            continue
          }
          lassign [$sbox getViaXY] x y
          if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            lappend vias [list $swire $sbox $via $x $y [$sbox getWireShapeType]]
          }
        }
      }
    }

    # Move the macro, its straps and its vias
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    foreach record $straps {
      lassign $record swire sbox layer strap_x_min strap_y_min strap_x_max strap_y_max shape direction
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer $strap_x_min [expr {$strap_y_min + min(0, $shift)}] $strap_x_max \
        [expr {$strap_y_max + max(0, $shift)}] $shape $direction
    }
    foreach record $vias {
      lassign $record swire sbox via x y shape
      set new_y [expr {$y + $shift}]
      set on_strap 0
      foreach strap [$swire getWires] {
        if {![$strap isVia] && [[$strap getTechLayer] getName] eq "M5" && $x > [$strap xMin] && $x < [$strap xMax]
            && $new_y > [$strap yMin] && $new_y < [$strap yMax]} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        error "postroute: supply via at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) leaves its M5 strap"
      }
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via $x $new_y $shape
    }
    puts "postroute: moved [$inst getName] by $dy um with [llength $vias] supply vias and [llength $straps] straps"
    incr moved
  }
  if {!$moved} {
    error "postroute: no instance of $master_name to move"
  }
}
check_placement

# Route every net again after a macro move
# The detailed router does not route a few nets incrementally here: with the other nets' wires kept, it routed every
# net again beside them (over 500,000 violations in its first pass), with their old guides or new ones.
set routed_db $build_dir/$::env(POSTROUTE_FROM).odb
if {[llength $macro_moves]} {
  set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $build_dir/reports/postroute_congestion.rpt
  detailed_route -output_drc $build_dir/reports/postroute_drc.rpt -verbose 1
  set routed_db $build_dir/postroute_routed.odb
  write_db $routed_db
}

# Time the new route from its SPEF
read_routed_spef $routed_db $build_dir/postroute_routed.spef
report_stage postroute_routed

# Worst slack of an instance's pins, slack_min for hold or slack_max for setup
proc worst_pin_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap cells on short paths to SLVT
# The SLVT cells share footprint and pins with the LVT and RVT ones, so no wire moves. The resizer is not used: on a
# routed database it estimated the nets it changed by incremental global routing from the stored guides, which
# failed here (GRT-0304 and RSZ-0074, or a segmentation fault in GlobalRouter::addDirtyNet).
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster]} {
    return NULL
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $faster]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $faster]
}

set slow [sta::find_scene ss]
set swaps {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set short [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $swap_setup_margin]
  if {![llength $short]} {
    break
  }
  set round_swaps {}
  foreach path_end $short {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $swaps [$inst getName]]} {
        continue
      }
      set faster [slvt_master $inst]
      if {$faster eq "NULL"} {
        continue
      }
      dict set swaps [$inst getName] [[$inst getMaster] getName]
      lappend round_swaps $inst
      $inst swapMaster $faster
    }
  }

  # Take back swaps that leave a hold slack under the floor
  set taken_back 0
  foreach inst $round_swaps {
    if {[worst_pin_slack $inst slack_min] < $swap_hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swaps [$inst getName]]]
      incr taken_back
    }
  }
  puts [format "postroute: round %d, %d paths under %.0f ps, %d cells to SLVT, %d taken back for hold, worst setup %.1f ps" \
    $round [llength $short] $swap_setup_margin [llength $round_swaps] $taken_back \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
  if {[llength $round_swaps] == $taken_back} {
    break
  }
}

# Swap the drivers of pins over the slew limit at SS to SLVT
# Routed wires left the top 240 pins over the cells' 320 ps limit that repair on the global route had met (run 32).
# A faster flavour of the same footprint sharpens its driver's edge and moves no wire. A swap that leaves its cell
# under the hold floor at FF is taken back.
proc slew_violators {} {
  set file $::build_dir/reports/postroute_slew.rpt
  report_check_types -max_slew -violators -scenes ss > $file
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set slew_swaps {}
set over [slew_violators]
puts "postroute: [llength $over] pins over the slew limit at SS"
if {$slew_swap && [llength $over]} {
  set round_swaps {}
  foreach name $over {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$inst getMaster] isBlock] || [dict exists $slew_swaps [$inst getName]]} {
        continue
      }
      set faster [slvt_master $inst]
      if {$faster eq "NULL"} {
        continue
      }
      dict set slew_swaps [$inst getName] [[$inst getMaster] getName]
      lappend round_swaps $inst
      $inst swapMaster $faster
    }
  }
  set taken_back 0
  foreach inst $round_swaps {
    if {[worst_pin_slack $inst slack_min] < $swap_hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $slew_swaps [$inst getName]]]
      dict unset slew_swaps [$inst getName]
      incr taken_back
    }
  }
  puts "postroute: [llength $round_swaps] drivers to SLVT for slew, $taken_back taken back for hold,\
    [llength [slew_violators]] pins over the slew limit at SS"
}

# Swap cells on hold-short paths to a slower flavour
# The same footprints let the swap move no wire. A swap that leaves its cell under the setup floor at SS is taken back.
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower] && ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower]} {
    return NULL
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $slower]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $slower]
}

set fast [sta::find_scene ff]
set hold_swaps {}
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
  set short [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_swap_margin]
  if {![llength $short]} {
    break
  }
  set round_swaps {}
  foreach path_end $short {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set slower [slower_master $inst]
      if {$slower eq "NULL" || [dict exists $hold_swaps [$inst getName]] || [dict exists $slew_swaps [$inst getName]]} {
        continue
      }
      dict set hold_swaps [$inst getName] [[$inst getMaster] getName]
      lappend round_swaps $inst
      $inst swapMaster $slower
    }
  }

  set taken_back 0
  foreach inst $round_swaps {
    if {[worst_pin_slack $inst slack_max] < $hold_swap_setup_floor} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $hold_swaps [$inst getName]]]
      incr taken_back
    }
  }
  puts [format "postroute: hold round %d, %d paths under %.0f ps, %d cells slower, %d taken back for setup, worst hold %.1f ps" \
    $round [llength $short] $hold_swap_margin [llength $round_swaps] $taken_back \
    [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
  if {[llength $round_swaps] == $taken_back} {
    break
  }
}
report_stage postroute_swapped

write_stage postroute
