# Global-route congestion by floorplan region
#
# In a session: source this file after global_route, then call report_strip_congestion with a report file.
# On its own: DB=route_global.odb REPORT=strip_congestion.txt openroad -exit -no_init scripts/strip_congestion.tcl

# Pick the cut with the highest share of its tracks used, counting wires without tracks as the worst
proc fullest_cut {tracks_name wires_name horizontal edge_x edge_y dbu} {
  upvar $tracks_name tracks $wires_name wires
  set fullest -1.0
  set text "-"
  foreach cut [array names tracks] {
    if {$wires($cut) == 0} {
      continue
    }
    set share [expr {$tracks($cut) > 0 ? double($wires($cut)) / $tracks($cut) : 1e9}]
    if {$share > $fullest} {
      set fullest $share
      if {$horizontal} {
        set where [format "x %.2f" [expr {[lindex $edge_x $cut] / double($dbu)}]]
      } else {
        set where [format "y %.2f" [expr {[lindex $edge_y $cut] / double($dbu)}]]
      }
      set text [format "%d/%d at %s" $wires($cut) $tracks($cut) $where]
    }
  }
  return $text
}

proc report_strip_congestion {{report_file ""}} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "strip congestion: no database is loaded"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Require the router's grid and guides on every signal net
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "strip congestion: [$block getName] has no global route (no gcell grid); run global_route first"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set columns [llength $grid_x]
  set rows [llength $grid_y]
  if {$columns < 2 || $rows < 2} {
    error "strip congestion: the gcell grid of [$block getName] is empty; run global_route first"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "strip congestion: $unrouted signal nets of [$block getName] have no route guides; run global_route again"
  }

  # Take the routing layers with capacity along the middle row or column of the grid
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    set sample 0.0
    for {set x 0} {$x < $columns} {incr x} {
      set sample [expr {$sample + [$grid getCapacity $layer $x [expr {$rows / 2}]]}]
    }
    for {set y 0} {$y < $rows} {incr y} {
      set sample [expr {$sample + [$grid getCapacity $layer [expr {$columns / 2}] $y]}]
    }
    if {$sample > 0.0} {
      lappend layers $layer
    }
  }
  if {[llength $layers] == 0} {
    error "strip congestion: the gcell grid of [$block getName] has no routing capacity"
  }
  puts "strip congestion: $columns x $rows gcells, layers [lmap layer $layers {$layer getName}]"

  # Find the lanes
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rohcd_lane"} {
      set box [$inst getBBox]
      dict set lanes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $lanes] != 4} {
    error "strip congestion: expected 4 rohcd_lane instances, found [dict size $lanes]"
  }
  set array_west [tcl::mathfunc::min {*}[lmap box [dict values $lanes] {lindex $box 0}]]
  set array_south [tcl::mathfunc::min {*}[lmap box [dict values $lanes] {lindex $box 1}]]
  set array_east [tcl::mathfunc::max {*}[lmap box [dict values $lanes] {lindex $box 2}]]
  set array_north [tcl::mathfunc::max {*}[lmap box [dict values $lanes] {lindex $box 3}]]

  # Find the channels as the gaps between the lane rows and columns
  set middle_x [expr {($array_west + $array_east) / 2}]
  set middle_y [expr {($array_south + $array_north) / 2}]
  set channel_south $array_south
  set channel_north $array_north
  set clock_west $array_west
  set clock_east $array_east
  foreach box [dict values $lanes] {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $middle_y} {
      set channel_south [expr {max($channel_south, $y1)}]
    } elseif {$y0 >= $middle_y} {
      set channel_north [expr {min($channel_north, $y0)}]
    } else {
      error "strip congestion: the lanes do not form two rows"
    }
    if {$x1 <= $middle_x} {
      set clock_west [expr {max($clock_west, $x1)}]
    } elseif {$x0 >= $middle_x} {
      set clock_east [expr {min($clock_east, $x0)}]
    } else {
      error "strip congestion: the lanes do not form two columns"
    }
  }

  # Name the regions; the strips reach the die edge and both channels hold the gcells where they cross
  set regions [list \
    "west strip" [list [$die xMin] $array_south $array_west $array_north] \
    "east region" [list $array_east $array_south [$die xMax] $array_north] \
    "south strip" [list [$die xMin] [$die yMin] [$die xMax] $array_south] \
    "north strip" [list [$die xMin] $array_north [$die xMax] [$die yMax]] \
    "central channel" [list $array_west $channel_south $array_east $channel_north] \
    "clock channel" [list $clock_west $array_south $clock_east $array_north]]
  foreach name [lsort [dict keys $lanes]] {
    lappend regions "over $name" [dict get $lanes $name]
  }
  lappend regions "whole die" [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Load capacity and usage of every gcell
  set cells [expr {$columns * $rows}]
  foreach layer $layers {
    set name [$layer getName]
    set capacity($name) {}
    set usage($name) {}
    for {set y 0} {$y < $rows} {incr y} {
      for {set x 0} {$x < $columns} {incr x} {
        lappend capacity($name) [$grid getCapacity $layer $x $y]
        lappend usage($name) [$grid getUsage $layer $x $y]
      }
    }
    set wires($name) [lrepeat $cells 0]
  }

  # Count wires from the guides, one for each gcell edge that a guide spans along its layer. The grid's usage
  # also holds the blockages and the layer adjustment, so the difference is the capacity taken away.
  puts "strip congestion: counting wires from the route guides"
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![info exists wires($name)]} {
        continue
      }
      set box [$guide getBox]
      set x0 [$grid getXIdx [$box xMin]]
      set x1 [$grid getXIdx [expr {[$box xMax] - 1}]]
      set y0 [$grid getYIdx [$box yMin]]
      set y1 [$grid getYIdx [expr {[$box yMax] - 1}]]
      if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
        for {set y $y0} {$y <= $y1} {incr y} {
          for {set x $x0} {$x < $x1} {incr x} {
            set index [expr {$y * $columns + $x}]
            lset wires($name) $index [expr {[lindex $wires($name) $index] + 1}]
          }
        }
      } else {
        for {set x $x0} {$x <= $x1} {incr x} {
          for {set y $y0} {$y < $y1} {incr y} {
            set index [expr {$y * $columns + $x}]
            lset wires($name) $index [expr {[lindex $wires($name) $index] + 1}]
          }
        }
      }
    }
  }

  # Place the gcell centres and the edges between gcells, the last row and column reaching the die edge
  set edge_x [concat [lrange $grid_x 1 end] [$die xMax]]
  set edge_y [concat [lrange $grid_y 1 end] [$die yMax]]
  set centre_x [lmap low $grid_x high $edge_x {expr {($low + $high) / 2.0 / $dbu}}]
  set centre_y [lmap low $grid_y high $edge_y {expr {($low + $high) / 2.0 / $dbu}}]

  set tile [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]
  set lines {}
  lappend lines "Global-route congestion of [$block getName] by floorplan region"
  lappend lines ""
  lappend lines [format "Tracks and wires are counted in gcell edges, %.3f um of one track. Tracks are the capacity left" $tile]
  lappend lines "after blockages and the layer adjustment. The fullest cut is the line between two gcell columns"
  lappend lines "(horizontal layers) or rows (vertical layers) of the region with the highest share of its tracks"
  lappend lines "used. The worst gcell has the most overflow, or else the highest share used. Overflow sums the"
  lappend lines "wires beyond the tracks of each gcell. Rows H and V add up the horizontal and the vertical layers."
  set format "  %-6s %9s %9s %7s   %-28s %-30s %8s"
  set total_overflow 0

  foreach {region box} $regions {
    lassign $box region_west region_south region_east region_north
    set xs {}
    for {set x 0} {$x < $columns} {incr x} {
      if {[lindex $centre_x $x] * $dbu >= $region_west && [lindex $centre_x $x] * $dbu < $region_east} {
        lappend xs $x
      }
    }
    set ys {}
    for {set y 0} {$y < $rows} {incr y} {
      if {[lindex $centre_y $y] * $dbu >= $region_south && [lindex $centre_y $y] * $dbu < $region_north} {
        lappend ys $y
      }
    }
    if {[llength $xs] == 0 || [llength $ys] == 0} {
      error "strip congestion: the $region holds no gcell centre"
    }
    lappend lines ""
    lappend lines [format "%s: (%.3f, %.3f) to (%.3f, %.3f) um, %d x %d gcells" $region \
      [expr {$region_west / double($dbu)}] [expr {$region_south / double($dbu)}] \
      [expr {$region_east / double($dbu)}] [expr {$region_north / double($dbu)}] [llength $xs] [llength $ys]]
    lappend lines [format $format Layer Tracks Wires Used "Fullest cut" "Worst gcell" Overflow]

    foreach direction {HORIZONTAL VERTICAL} {
      set horizontal [expr {$direction eq "HORIZONTAL"}]
      set direction_tracks 0.0
      set direction_wires 0
      set direction_overflow 0
      array unset direction_cut_tracks
      array unset direction_cut_wires
      foreach layer $layers {
        if {[$layer getDirection] ne $direction} {
          continue
        }
        set name [$layer getName]
        set tracks 0.0
        set used 0
        set overflow 0
        set worst {-1 -1.0}
        set worst_text "-"
        array unset cut_tracks
        array unset cut_wires

        # Sum the gcells; the router has no edge beyond the last column or row
        foreach y $ys {
          if {!$horizontal && $y == $rows - 1} {
            continue
          }
          foreach x $xs {
            if {$horizontal && $x == $columns - 1} {
              continue
            }
            set index [expr {$y * $columns + $x}]
            set wire [lindex $wires($name) $index]
            set blocked [expr {max(0.0, [lindex $usage($name) $index] - $wire)}]
            set free [expr {int(max(0.0, [lindex $capacity($name) $index] - $blocked))}]
            set excess [expr {max(0, $wire - $free)}]
            set tracks [expr {$tracks + $free}]
            incr used $wire
            incr overflow $excess
            set cut [expr {$horizontal ? $x : $y}]
            if {![info exists cut_tracks($cut)]} {
              set cut_tracks($cut) 0
              set cut_wires($cut) 0
            }
            incr cut_tracks($cut) $free
            incr cut_wires($cut) $wire
            if {$wire == 0} {
              continue
            }
            set rank [list $excess [expr {$free > 0 ? double($wire) / $free : $wire}]]
            if {[lindex $rank 0] > [lindex $worst 0] || ([lindex $rank 0] == [lindex $worst 0] && [lindex $rank 1] > [lindex $worst 1])} {
              set worst $rank
              set worst_text [format "%d/%d at (%.2f, %.2f)" $wire $free [lindex $centre_x $x] [lindex $centre_y $y]]
            }
          }
        }

        # Add the layer's cuts to those of its direction
        foreach cut [array names cut_tracks] {
          if {![info exists direction_cut_tracks($cut)]} {
            set direction_cut_tracks($cut) 0
            set direction_cut_wires($cut) 0
          }
          incr direction_cut_tracks($cut) $cut_tracks($cut)
          incr direction_cut_wires($cut) $cut_wires($cut)
        }
        set cut_text [fullest_cut cut_tracks cut_wires $horizontal $edge_x $edge_y $dbu]

        set share [expr {$tracks > 0 ? [format "%.1f%%" [expr {100.0 * $used / $tracks}]] : "-"}]
        lappend lines [format $format $name [format %.0f $tracks] $used $share $cut_text $worst_text $overflow]
        set direction_tracks [expr {$direction_tracks + $tracks}]
        incr direction_wires $used
        incr direction_overflow $overflow
      }
      set share [expr {$direction_tracks > 0 ? [format "%.1f%%" [expr {100.0 * $direction_wires / $direction_tracks}]] : "-"}]
      set cut_text [fullest_cut direction_cut_tracks direction_cut_wires $horizontal $edge_x $edge_y $dbu]
      lappend lines [format $format [expr {$horizontal ? "H" : "V"}] [format %.0f $direction_tracks] $direction_wires $share $cut_text "" $direction_overflow]
      if {$region eq "whole die"} {
        incr total_overflow $direction_overflow
      }
    }
    puts "strip congestion: $region done"
  }

  # Print and write the report
  lappend lines ""
  lappend lines "Total overflow: $total_overflow"
  set text [join $lines "\n"]
  puts $text
  if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel $text
    close $channel
    puts "strip congestion: wrote $report_file"
  }
  return $total_overflow
}

# Report on a database file when run on its own
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  report_strip_congestion [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
}
