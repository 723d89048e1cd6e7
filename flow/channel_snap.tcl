# Repair cells onto their paths round the blocks

namespace eval channel_snap {
  # Names of the instances before repair, and of the new cells already handled
  variable old_cells
  variable seen
  # Boxes {x0 y0 x1 y1} in dbu of the blocks that a path crosses only vertically, those with obstructions up to the
  # layer under the top one, and of every macro and placement region, where no new cell may stand
  variable blocks {}
  variable macros {}
  # Rows: start y -> list of {x0 x1 orientation}, and the sorted start y values
  variable rows
  variable row_ys {}
  variable row_height 0
  # Moves made: {name distance_um from_x from_y to_x to_y saved_um}
  variable moves {}
  # Distances from a block edge of the candidate points beside it, in dbu
  variable margins {1000 4000 10000}
  # Loads sampled per cell when a cell drives many
  variable max_loads 8
  # Path length by which a cell on a row must gain to be moved, in dbu, and the weight of a move against path length
  variable tolerance 5000
  variable move_weight 0.5
  # Distance in dbu that the legalizer may carry a moved cell from its site
  variable max_carry 20000
  # Placement bins: size in dbu, the share of their row area that moved cells may fill, and the areas
  variable bin_size 5400
  variable max_bin_fill 0.85
  variable bin_rows
  variable bin_cells
}

proc channel_snap::init {} {
  variable old_cells
  variable seen
  variable blocks
  variable rows
  variable row_ys
  variable row_height
  variable macros
  variable moves
  set block [ord::get_db_block]
  set top_layer [[ord::get_db_tech] findLayer $::max_routing_layer]
  set below_top [expr {[$top_layer getRoutingLevel] - 1}]
  set old_cells [dict create]
  set seen [dict create]
  set blocks {}
  set macros {}
  set moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set old_cells [$inst getName] [$master getName]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getRoutingLevel] == $below_top} {
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  if {![llength $blocks]} {
    error "channel_snap: [$block getName] has no hardened block"
  }

  # Keep new cells out of placement regions too, since they join no group and the legalizer would carry them out
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set direction [$top_layer getDirection]
  if {$direction ne "VERTICAL"} {
    error "channel_snap: the path model needs a vertical top layer over the blocks, and $::max_routing_layer is $direction"
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  if {![llength $row_ys]} {
    error "channel_snap: [$block getName] has no rows"
  }
  puts "channel_snap: [llength $blocks] blocks to route round, [llength $macros] macros and regions, [llength $row_ys] row positions,\
    [dict size $old_cells] instances before repair"
}

# Measure the shortest path from a to b in dbu. A path crosses a block only in the direction of the top routing layer,
# the one layer over the blocks, and goes round it in the other.
proc channel_snap::path_length {ax ay bx by} {
  variable blocks
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set low [expr {min($ay, $by)}]
  set high [expr {max($ay, $by)}]
  set spans {}
  foreach box $blocks {
    lassign $box block_x0 block_y0 block_x1 block_y1
    if {$block_x1 > $x0 && $block_x0 < $x1} {
      lappend spans [list $block_y0 $block_y1]
    }
  }
  if {![llength $spans]} {
    return [expr {$x1 - $x0 + $high - $low}]
  }
  # Merge the blocks' y spans; the horizontal leg runs at a y outside all of them
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_y0 span_y1
    if {[llength $merged] && $span_y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $span_y1)}]
    } else {
      lappend merged $span
    }
  }
  set best -1
  foreach y [concat $low $high {*}$merged] {
    set free 1
    foreach span $merged {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      set length [expr {$x1 - $x0 + abs($ay - $y) + abs($by - $y)}]
      if {$best < 0 || $length < $best} {
        set best $length
      }
    }
  }
  return $best
}

# Cost of a cell at (x, y): the longest driver leg plus the longest load leg
proc channel_snap::cost {x y drivers loads} {
  set driver_leg 0
  foreach point $drivers {
    set driver_leg [expr {max($driver_leg, [path_length [lindex $point 0] [lindex $point 1] $x $y])}]
  }
  set load_leg 0
  foreach point $loads {
    set load_leg [expr {max($load_leg, [path_length $x $y [lindex $point 0] [lindex $point 1]])}]
  }
  return [expr {$driver_leg + $load_leg}]
}

# Manhattan cost of a cell at (x, y), with no block in the way
proc channel_snap::straight_cost {x y drivers loads} {
  set driver_leg 0
  foreach point $drivers {
    set driver_leg [expr {max($driver_leg, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  set load_leg 0
  foreach point $loads {
    set load_leg [expr {max($load_leg, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return [expr {$driver_leg + $load_leg}]
}

# Length of the row stretch from x0 to x1 that no macro or region covers
proc channel_snap::free_length {x0 x1 row_y} {
  variable macros
  variable row_height
  set covered {}
  foreach box $macros {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$x0 < $macro_x1 && $x1 > $macro_x0 && $row_y < $macro_y1 && $row_y + $row_height > $macro_y0} {
      lappend covered [list [expr {max($x0, $macro_x0)}] [expr {min($x1, $macro_x1)}]]
    }
  }
  set free [expr {$x1 - $x0}]
  set reach $x0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span start end
    set start [expr {max($start, $reach)}]
    if {$end > $start} {
      set free [expr {$free - ($end - $start)}]
      set reach $end
    }
  }
  return $free
}

# Whether any part of the row stretch from x0 to x1 at row_y lies under a macro or region
proc channel_snap::under_macro {x0 x1 row_y} {
  return [expr {[free_length $x0 $x1 $row_y] < $x1 - $x0}]
}

# Nearest row site for a cell of the given width whose lower-left corner would be at (x, y), within 8 rows and 2 um;
# returns {x y orientation} or an empty list
proc channel_snap::row_site {x y width} {
  variable rows
  variable row_ys
  set index [lsearch -bisect -integer $row_ys $y]
  set best {}
  set best_distance -1
  for {set k [expr {$index - 8}]} {$k <= $index + 9} {incr k} {
    if {$k < 0 || $k >= [llength $row_ys]} {
      continue
    }
    set row_y [lindex $row_ys $k]
    foreach span [dict get $rows $row_y] {
      lassign $span span_x0 span_x1 orientation
      if {$span_x1 - $span_x0 < $width} {
        continue
      }
      set site_x [expr {min(max($x, $span_x0), $span_x1 - $width)}]
      if {[under_macro $site_x [expr {$site_x + $width}] $row_y]} {
        continue
      }
      set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if {abs($site_x - $x) <= 2000 && ($best_distance < 0 || $distance < $best_distance)} {
        set best [list $site_x $row_y $orientation]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Pin points of a cell's nets: drivers of its inputs and loads of its outputs
proc channel_snap::pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc channel_snap::net_points {inst} {
  variable max_loads
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [$iterm isInputSignal]
    set output [$iterm isOutputSignal]
    if {!$input && !$output} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {$input && [$other isOutputSignal]} {
        lappend drivers [pin_point $other]
      } elseif {$output && [$other isInputSignal]} {
        lappend loads [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$input} {
          lappend drivers $point
        } else {
          lappend loads $point
        }
        break
      }
    }
  }
  # Keep the extreme loads of a wide fanout: the furthest in each direction and a spread of the rest
  if {[llength $loads] > $max_loads} {
    set keep {}
    foreach index {0 1} {
      set sorted [lsort -integer -index $index $loads]
      lappend keep [lindex $sorted 0] [lindex $sorted end]
    }
    set step [expr {[llength $loads] / ($max_loads - 4)}]
    for {set i 0} {$i < [llength $loads]} {incr i $step} {
      lappend keep [lindex $loads $i]
    }
    set loads [lsort -unique $keep]
  }
  return [list $drivers $loads]
}

# Fill of the placement bins: row area and cell area per bin of bin_size dbu, so that moved cells do not crowd one spot
proc channel_snap::bin_key {x y} {
  variable bin_size
  return "[expr {$x / $bin_size}],[expr {$y / $bin_size}]"
}

proc channel_snap::count_bins {} {
  variable rows
  variable bin_size
  variable row_height
  variable bin_rows
  variable bin_cells
  array unset bin_rows
  array unset bin_cells
  # Row area per bin, less the macros over the rows
  dict for {row_y spans} $rows {
    foreach span $spans {
      lassign $span span_x0 span_x1
      for {set x $span_x0} {$x < $span_x1} {set x [expr {($x / $bin_size + 1) * $bin_size}]} {
        set x_end [expr {min($span_x1, ($x / $bin_size + 1) * $bin_size)}]
        set free [free_length $x $x_end $row_y]
        if {$free > 0} {
          set key [bin_key $x $row_y]
          if {![info exists bin_rows($key)]} {
            set bin_rows($key) 0.0
          }
          set bin_rows($key) [expr {$bin_rows($key) + double($free) * $row_height}]
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![info exists bin_cells($key)]} {
      set bin_cells($key) 0.0
    }
    set bin_cells($key) [expr {$bin_cells($key) + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Whether a cell of the given area fits in the bin at (x, y) under a fill limit
proc channel_snap::bin_fits {x y area fill} {
  variable bin_rows
  variable bin_cells
  set key [bin_key $x $y]
  if {![info exists bin_rows($key)]} {
    return 0
  }
  set cells [expr {[info exists bin_cells($key)] ? $bin_cells($key) : 0.0}]
  return [expr {$cells + $area <= $fill * $bin_rows($key)}]
}

proc channel_snap::bin_move {from_x from_y to_x to_y area} {
  variable bin_cells
  set from [bin_key $from_x $from_y]
  set to [bin_key $to_x $to_y]
  if {[info exists bin_cells($from)]} {
    set bin_cells($from) [expr {$bin_cells($from) - $area}]
  }
  if {![info exists bin_cells($to)]} {
    set bin_cells($to) 0.0
  }
  set bin_cells($to) [expr {$bin_cells($to) + $area}]
}

# Move every new cell that stands off the rows, or off its shortest path round the blocks, to a row site on that
# path, then legalize with the unchanged cells held in place. A site scores its path length plus half its distance
# from the cell, and a site whose bin is full is passed over.
proc channel_snap::place_new_cells {displacement} {
  variable old_cells
  variable seen
  variable blocks
  variable moves
  variable margins
  variable tolerance
  variable move_weight
  variable max_carry
  variable max_bin_fill
  set block [ord::get_db_block]
  count_bins
  set checked 0
  set stuck 0
  set targets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} {
      continue
    }
    incr checked
    lassign [net_points $inst] drivers loads
    if {![llength $drivers] && ![llength $loads]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set area [expr {double($width) * $height}]
    set x [$box xMin]
    set y [$box yMin]
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    set here [row_site $x $y $width]
    set on_row [expr {[llength $here] && [lindex $here 0] == $x && [lindex $here 1] == $y}]
    set here_cost [cost $centre_x $centre_y $drivers $loads]
    if {$on_row && $here_cost <= [straight_cost $centre_x $centre_y $drivers $loads]} {
      continue
    }
    # Candidate points: the cell's own coordinates, its pins', and just outside each block edge
    set xs [list $centre_x]
    set ys [list $centre_y]
    foreach point [concat $drivers $loads] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    foreach box $blocks {
      lassign $box block_x0 block_y0 block_x1 block_y1
      foreach offset $margins {
        lappend xs [expr {$block_x0 - $offset - $width / 2}] [expr {$block_x1 + $offset + $width / 2}]
        lappend ys [expr {$block_y0 - $offset - $height / 2}] [expr {$block_y1 + $offset + $height / 2}]
      }
    }
    set sites {}
    foreach cx [lsort -integer -unique $xs] {
      foreach cy [lsort -integer -unique $ys] {
        set site [row_site [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] $width]
        if {![llength $site]} {
          continue
        }
        lassign $site site_x site_y
        set site_centre_x [expr {$site_x + $width / 2}]
        set site_centre_y [expr {$site_y + $height / 2}]
        # Let a cell stay beside its own spot while its bin has room at all, since a full bin elsewhere sent cells
        # from the clock channel's window 110 um into the west strip
        set fill [expr {$cx == $centre_x && $cy == $centre_y ? 1.0 : $max_bin_fill}]
        if {![bin_fits $site_centre_x $site_centre_y $area $fill]} {
          continue
        }
        set site_cost [cost $site_centre_x $site_centre_y $drivers $loads]
        lappend sites [list $site $site_cost [expr {abs($site_x - $x) + abs($site_y - $y)}]]
      }
    }
    if {![llength $sites]} {
      incr stuck
      continue
    }
    # Weigh the move at half the path length, so that a cell keeps its place along its net where it can
    set best {}
    set best_score -1
    foreach candidate $sites {
      lassign $candidate site site_cost move
      set score [expr {$site_cost + $move_weight * $move}]
      if {$best_score < 0 || $score < $best_score} {
        set best $site
        set best_score $score
        set best_move $move
        set chosen_cost $site_cost
      }
    }
    # Move a cell on a row only where its path gets shorter by more than the tolerance
    if {$on_row && $chosen_cost > $here_cost - $tolerance} {
      continue
    }
    lassign $best site_x site_y orientation
    bin_move $centre_x $centre_y [expr {$site_x + $width / 2}] [expr {$site_y + $height / 2}] $area
    $inst setOrient $orientation
    $inst setLocation $site_x $site_y
    dict set targets $name [list $site_x $site_y]
    lappend moves [list $name [expr {$best_move / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] [expr {($here_cost - $chosen_cost) / 1000.0}]]
  }

  # Fail on a new cell that found no free site on its path, which the legalizer would carry to the nearest row
  if {$stuck} {
    error "channel_snap: $stuck new cells found no free row site"
  }

  # Legalize with every cell that repair left unchanged locked, so that only new and resized cells move and the clock
  # tree and its sinks stay where the tree put them
  set held {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [$master getName]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement -max_displacement $displacement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "channel_snap: legalization with the unchanged cells held failed: $message"
  }

  # Fail on a new cell carried far from its site by the legalizer
  set carried 0
  dict for {name site} $targets {
    lassign $site site_x site_y
    lassign [[$block findInst $name] getLocation] x y
    if {abs($x - $site_x) + abs($y - $site_y) > $max_carry} {
      incr carried
      puts [format "channel_snap: %s carried %.3f um, from (%.1f, %.1f) to (%.1f, %.1f)" $name \
        [expr {(abs($x - $site_x) + abs($y - $site_y)) / 1000.0}] [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  if {$carried} {
    error "channel_snap: the legalizer carried $carried new cells more than [expr {$max_carry / 1000.0}] um from their sites"
  }
  puts "channel_snap: $checked new cells checked, [dict size $targets] moved onto their paths, [llength $held] unchanged cells held"
}

# Write the moves, longest first
proc channel_snap::report_displacement {file} {
  variable moves
  set out [open $file w]
  puts $out "Repair cells moved onto their paths round the blocks: [llength $moves]"
  puts $out [format "%-40s %9s %20s %20s %9s" cell "move um" from to "saved um"]
  foreach move [lsort -real -decreasing -index 1 $moves] {
    lassign $move name distance x0 y0 x1 y1 saved
    puts $out [format "%-40s %9.1f %9.2f,%9.2f  %9.2f,%9.2f %9.1f" $name $distance $x0 $y0 $x1 $y1 $saved]
  }
  close $out
}
