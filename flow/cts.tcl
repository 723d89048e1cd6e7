# Clock tree

source [file join [file dirname [info script]] open.tcl]
open_stage place

set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Take the SRAMs and lanes off the tree while it is built, so that it balances the registers alone instead of
# putting every macro on a tree of its own
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macros $master] < 0 && [lsearch -exact $blocks $master] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      if {[lsearch -exact $macros $master] >= 0} {
        lappend sram_clocks $iterm [$iterm getNet]
      } else {
        lappend block_clocks $iterm [$iterm getNet]
      }
      $iterm disconnect
    }
  }
}

if {[llength $blocks] && ![llength $block_clocks]} {
  error "no clock pin found on the blocks $blocks"
}

# Build the tree from the clock pin, and note its root buffer's input
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set register_root $iterm
  }
}

# Find every net of a register tree, through its buffers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc arrival_at {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

# Collect the registers below a clock net through its buffers, and the clock gates met on the way
proc registers_below {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $master]} {
        lappend gates [$iterm getInst]
      } elseif {[$iterm isClocked]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival_at $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# Delay every clock gate whose registers arrive more than 10 ps before the free registers, so that the gated
# branches, which the tree builder balances coarsely, meet the rest of the tree
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 18.0
proc delay_root {root_iterm name count} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins [iterm_name $root_iterm]] -buffer_cell $::clock_delay_buffer \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
  }
}
for {set round 0} {$round < 2} {incr round} {
  lassign [registers_below [[$block findBTerm clk] getNet]] free_registers gates
  set free_mean [mean_arrival $free_registers]
  puts [format "cts: %d free registers at %.1f ps mean at ss, %d clock gates" [llength $free_registers] $free_mean [llength $gates]]
  set delayed 0
  foreach gate $gates {
    set gate_registers [lindex [registers_below [[$gate findITerm GCLK] getNet]] 0]
    set short [expr {$free_mean - [mean_arrival $gate_registers]}]
    set count [expr {int(round($short / $clock_delay_step))}]
    if {$short > 10.0 && $count > 0} {
      puts [format "cts: %s, %d registers %.1f ps early, %d buffers" [$gate getName] [llength $gate_registers] $short $count]
      delay_root [$gate findITerm CLK] gate_delay_${round}_[incr delayed] $count
    }
  }
  if {!$delayed} {
    break
  }
  global_connect
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
}

# Give each SRAM clock pin a buffer of its own beside it, fed from the nearby tree net whose arrival brings the
# pin closest to the free registers' mean late arrival at SS, so that its read and write paths see no skew of
# the tree's levels. A buffer adds about 22 ps, and the branch to it about 0.25 ps a micron.
set register_mean [mean_arrival [lindex [registers_below [[$block findBTerm clk] getNet]] 0]]
puts [format "cts: free registers at %.1f ps late arrival at ss" $register_mean]
set sram_clock_buffer BUFx4_ASAP7_75t_L
set net_arrivals {}
proc feeding_net {iterm root bias} {
  upvar #0 net_arrivals net_arrivals
  if {![dict exists $net_arrivals $root]} {
    set arrivals {}
    foreach net [tree_nets $root] {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend arrivals $net [arrival_at $load]
          break
        }
      }
    }
    dict set net_arrivals $root $arrivals
  }
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_cost inf
  set best_expected 0.0
  foreach {net arrival} [dict get $net_arrivals $root] {
    set distance inf
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq [$iterm getInst]} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {min($distance, (abs($pin_x - $x) + abs($pin_y - $y)) / double($::dbu))}]
    }
    set expected [expr {$arrival + 22.0 + 0.25 * $distance + $bias}]
    set cost [expr {abs($expected - $::register_mean) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_expected $expected
    }
  }
  return [list $best $best_expected]
}

set sram_buffers {}
foreach {iterm root} $sram_clocks {
  lassign [feeding_net $iterm $root 0.0] net expected
  lassign [$iterm getAvgXY] found x y
  set name [string map {. _ / _} [iterm_name $iterm]]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_buffer]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lappend sram_buffers $iterm $root $buffer $expected
  puts [format "cts: %s fed from %s, expected at %.1f ps" [iterm_name $iterm] [$net getName] $expected]
}
global_connect
detailed_placement -max_displacement $legalize_displacement

# Estimate again after editing the nets, since the resizer stops on parasitics from before the edits (EST-0104)
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Correct each choice once by the error of the estimate, now that the buffers stand
set net_arrivals {}
foreach {iterm root buffer expected} $sram_buffers {
  set arrival [arrival_at $iterm]
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  $input disconnect
  lassign [feeding_net $iterm $root [expr {$arrival - $expected}]] net corrected
  $input connect $net
  puts [format "cts: %s at %.1f ps, fed again from %s, expected at %.1f ps" [iterm_name $iterm] $arrival [$net getName] $corrected]
}
estimate_parasitics -placement
foreach {iterm root buffer expected} $sram_buffers {
  puts [format "cts: %s at %.1f ps" [iterm_name $iterm] [arrival_at $iterm]]
}

# Balance the lanes with the top's own registers. The lanes hang on a branch of their own from the clock pin,
# and each side is delayed by a chain of clock buffers ahead of its root until its registers (for a lane, its pin
# plus its own insertion from its timing view) reach 575 ps at SS, within the 560 to 600 ps at which the port
# registers line up with the neighbours' trees
set clock_target 575.0
if {[llength $block_clocks]} {
  set clock_net [lindex $block_clocks 1]
  set lane_latency 0.0
  foreach lane $blocks {
    set arrival_file $build_root/$lane/views/${lane}_SS.arrival
    set lane_latency [expr {max($lane_latency, [string trim [read [set channel [open $arrival_file]]]])}]
    close $channel
  }
  puts [format "cts: lanes' own insertion %.1f ps at ss" $lane_latency]

  # Drive the lane pins from one buffer at their centre
  set x_sum 0
  set y_sum 0
  foreach {iterm net} $block_clocks {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [expr {[llength $block_clocks] / 2}]
  set lane_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] lane_clock_root]
  $lane_root setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $lane_root setPlacementStatus PLACED
  set lane_net [odb::dbNet_create $block lane_clock]
  $lane_net setSigType CLOCK
  [$lane_root findITerm Y] connect $lane_net
  [$lane_root findITerm A] connect $clock_net
  foreach {iterm net} $block_clocks {
    $iterm connect $lane_net
  }
  global_connect
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement

  # Delay each side until it reaches the target
  set lane_root_input [$lane_root findITerm A]
  for {set round 0} {$round < 8} {incr round} {
    set register_mean [mean_clock_arrival clk ss]
    set lane_mean [expr {[arrival_at [lindex $block_clocks 0]] + $lane_latency}]
    puts [format "cts: round %d, top's registers at %.1f ps, lanes' at %.1f ps, target %.1f ps" $round $register_mean $lane_mean $clock_target]
    set register_short [expr {$clock_target - $register_mean}]
    set lane_short [expr {$clock_target - $lane_mean}]
    if {$register_short <= 15.0 && $lane_short <= 15.0} {
      break
    }
    if {$register_short > 15.0} {
      delay_root $register_root register_delay_$round [expr {max(1, int($register_short / $clock_delay_step))}]
    }
    if {$lane_short > 15.0} {
      delay_root $lane_root_input lane_delay_$round [expr {max(1, int($lane_short / $clock_delay_step))}]
    }
    global_connect
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
  }
}

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew
report_stage cts_tree

# Repair setup, then hold with a margin for the OCV between the corners
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
report_checks -path_delay min -scenes ff -group_path_count 10000 -slack_max 0 -format end > $build_dir/reports/cts_hold_endpoints.txt
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalize_displacement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
write_stage cts
