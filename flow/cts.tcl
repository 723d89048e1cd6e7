# Clock tree

source [file join [file dirname [info script]] open.tcl]
open_stage place

set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Take the SRAMs and lanes off the tree while it is built. The tree builder would hang the SRAMs on its tree of clock
# gates, whose balancing then delayed every register of the top by about 190 ps; the lanes' own trees follow their
# clock pins and get a branch of their own below.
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

# Drive every gated branch from a strong clock gate, since an ICGx1 took about 200 ps at SS into the wire to its
# subtree, and the tree builder then delayed the free registers to match
set clock_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $clock_gate_master
  }
}

# Split each clock gate whose registers spread wider than 20 um into one gate for each stretch of 20 um, placed among
# its registers, so that every gated subtree stays short and its gate's enable keeps most of the cycle
set split_span 20.0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set parts [expr {int(ceil(max($span_x, $span_y) / $split_span))}]
  if {$parts <= 1} {
    continue
  }
  set sinks [lsort -real -index $axis $sinks]
  set size [expr {int(ceil([llength $sinks] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} {
      continue
    }
    set x_mean [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y_mean [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_split$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    $copy setLocation [expr {round($x_mean * $dbu)}] [expr {round($y_mean * $dbu)}]
    $copy setPlacementStatus PLACED
  }
  puts [format "cts: %s split in %d for %d registers over %.0f um" [$gate getName] $parts [llength $sinks] [expr {max($span_x, $span_y)}]]
}
global_connect
detailed_placement -max_displacement $legalize_displacement

# Build the tree from the clock pin, and note its root buffer's input. The tree builder's own balancing of the gates
# against the registers is left out (no_insertion_delay): it counted the split gates' subtrees as far longer than
# they are and put 86 delay buffers ahead of the registers, so the step below balances the tree by measurement.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -no_insertion_delay
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set register_root $iterm
  }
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
      } elseif {[$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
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

# Balance the tree: each unit of registers that arrives more than 10 ps before the unit at the 90th percentile of the
# first round is delayed by clock buffers ahead of its root, rounded down, since each buffer also loads the net above
# it. The gated units sit a gate and a subtree below the free ones, so a lower target leaves half of them late.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 18.0
proc delay_root {root_iterm name count} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins [iterm_name $root_iterm]] -buffer_cell $::clock_delay_buffer \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
  }
}

# Split the tree into units of balancing: each clock gate with its registers, and each highest branch below which
# there are registers and no gate
proc tree_units {net} {
  set has_gate 0
  set registers {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend children $iterm [tree_units $output]
      }
    } elseif {[string match ICG* $master]} {
      set has_gate 1
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  set branches {}
  foreach {input child} $children {
    lassign $child child_gate child_registers child_branches
    if {$child_gate} {
      set has_gate 1
      lappend branches {*}$child_branches
    } elseif {[llength $child_registers]} {
      lappend branches [list $input $child_registers]
    }
    lappend registers {*}$child_registers
  }
  return [list $has_gate $registers $branches]
}

# Give the registers on a net above a clock gate a buffer of their own, so that they form a unit too
proc gate_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [gate_below $output]} {
        return 1
      }
    }
  }
  return 0
}
set isolated 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set register_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[$iterm isClocked] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend register_pins [iterm_name $iterm]
    }
  }
  if {[llength $register_pins] && [gate_below $net]} {
    incr isolated
    insert_buffer -load_pins [get_pins $register_pins] -buffer_cell $clock_delay_buffer \
      -buffer_name register_branch_$isolated -net_name register_branch_net_$isolated
  }
}
puts "cts: $isolated nets above clock gates had registers moved to a buffer of their own"
global_connect
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# At the top, each round delays a unit by 60% of what it lacks, and by one buffer at least where it lacks a whole step.
# With the full count in one round, the top's 182 units spread from 577.2 to 705.0 ps against the 606.8 ps target
# after the first round (run 41), up to 98.2 ps late, since the chains' buffers took more than the 18 ps step and a
# round only adds delay. A partition delays by the full count, as before.
set delay_share [expr {[llength $blocks] ? 0.6 : 1.0}]
for {set round 0} {$round < 3} {incr round} {
  lassign [tree_units [[$block findBTerm clk] getNet]] has_gate free_registers branches
  if {!$has_gate} {
    set branches [list [list $register_root $free_registers]]
  }
  set units {}
  foreach branch $branches {
    lassign $branch root registers
    lappend units $root [mean_arrival $registers] [llength $registers]
  }
  set gates [lindex [registers_below [[$block findBTerm clk] getNet]] 1]
  foreach gate $gates {
    set gate_registers [lindex [registers_below [[$gate findITerm GCLK] getNet]] 0]
    if {[llength $gate_registers]} {
      lappend units [$gate findITerm CLK] [mean_arrival $gate_registers] [llength $gate_registers]
    }
  }
  set means [lsort -real [lmap {root mean size} $units {set mean}]]
  if {$round == 0} {
    set target [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
  }
  puts [format "cts: %d units (%d gates), from %.1f to %.1f ps, target %.1f ps at ss" [expr {[llength $units] / 3}] \
    [llength $gates] [lindex $means 0] [lindex $means end] $target]
  set delayed 0
  foreach {root mean size} $units {
    set short [expr {$target - $mean}]
    set count [expr {max(int($delay_share * $short / $clock_delay_step), int($short >= $clock_delay_step))}]
    if {$short > 10.0 && $count > 0} {
      delay_root $root unit_delay_${round}_[incr delayed] $count
    }
  }
  foreach {root mean size} $units {
    if {$mean > $target + 25.0} {
      puts [format "cts: %s, %d registers, %.1f ps late" [iterm_name $root] $size [expr {$mean - $target}]]
    }
  }
  puts "cts: round $round, $delayed units delayed"
  if {!$delayed} {
    break
  }
  global_connect
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
}

# Delay the top's registers that the unit balance leaves early. A unit's mean hides registers hung high on its tree:
# with the units balanced to 613.4 ps at SS, 58 of 7,139 registers still arrived 20 to 231.8 ps before it (run 41),
# among them rebuilt_ready[1]_reg at 429.7 ps, whose capture from out_tready missed setup by 70.3 ps after repair on
# the global route, and u_feedback.slot_data at 411 ps, whose launch into fb_data missed hold by 47.1 ps. The early
# registers of one clock net that are short by the same number of delay steps share one chain of clock buffers ahead
# of their pins, placed at their centre. A partition's tree meets its checks without this step (run 36), so it is the
# top's alone.
proc delay_pins {iterms name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum [expr {round($x)}]
    incr y_sum [expr {round($y)}]
  }
  set x [expr {$x_sum / [llength $iterms]}]
  set y [expr {$y_sum / [llength $iterms]}]
  for {set index 0} {$index < $count} {incr index} {
    set driver_net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
if {[llength $blocks]} {
  for {set round 0} {$round < 3} {incr round} {
    lassign [registers_below [[$block findBTerm clk] getNet]] registers gates
    foreach gate $gates {
      lappend registers {*}[lindex [registers_below [[$gate findITerm GCLK] getNet]] 0]
    }
    set groups [dict create]
    set early 0
    set earliest 0.0
    foreach iterm $registers {
      set short [expr {$target - [arrival_at $iterm]}]
      set count [expr {int($short / $clock_delay_step)}]
      if {$short > 20.0 && $count > 0} {
        dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
        incr early
        set earliest [expr {max($earliest, $short)}]
      }
    }
    puts [format "cts: round %d, %d of %d registers more than 20 ps before %.1f ps, up to %.1f ps, in %d groups" \
      $round $early [llength $registers] $target $earliest [dict size $groups]]
    if {![dict size $groups]} {
      break
    }
    set group 0
    dict for {key iterms} $groups {
      delay_pins $iterms early_delay_${round}_[incr group] [lindex $key 1]
    }
    global_connect
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
  }
}

# Feed each SRAM clock pin from a buffer of its own beside it, hung on the nearest net of the register tree that
# arrives 40 to 150 ps before the registers' target, then delay it to the target with clock buffers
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
set free_mean $target
set sram_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set sram_pins {}
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach net [tree_nets $root] {
    set load ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        set load $pin
        break
      }
    }
    if {$load eq ""} {
      continue
    }
    set early [expr {$free_mean - [arrival_at $load]}]
    if {$early < 40.0 || $early > 150.0} {
      continue
    }
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set name [string map {. _ / _} [iterm_name $iterm]]
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lappend sram_pins $iterm
  puts [format "cts: %s fed from %s, %.1f um away" [iterm_name $iterm] [$best getName] $best_distance]
}
global_connect
detailed_placement -max_displacement $legalize_displacement

# Estimate again after editing the nets, since the resizer stops on parasitics from before the edits (EST-0104)
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  foreach iterm $sram_pins {
    set arrival [arrival_at $iterm]
    set short [expr {$free_mean - $arrival}]
    set count [expr {int($short / $clock_delay_step)}]
    puts [format "cts: %s at %.1f ps, registers at %.1f ps" [iterm_name $iterm] $arrival $free_mean]
    if {$short > 10.0 && $count > 0} {
      delay_root $iterm sram_delay_${round}_[incr delayed] $count
    }
  }
  if {!$delayed} {
    break
  }
  global_connect
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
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

  # Give each lane pin a buffer of its own beside it, since one buffer for the four pins (22.4 fF each) left them
  # 120 ps of slew at SS
  foreach {iterm net} $block_clocks {
    set lane [[$iterm getInst] getName]
    set pin_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${lane}_clock_buffer]
    lassign [$iterm getAvgXY] found x y
    $pin_buffer setLocation $x $y
    $pin_buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${lane}_clock]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $lane_net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
  }
  global_connect
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement

  # Delay each side until it reaches the target, or the lanes until they reach the top's registers where those are later
  set lane_root_input [$lane_root findITerm A]
  set clock_target [expr {max($clock_target, [mean_clock_arrival clk ss])}]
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
      delay_root $register_root register_delay_$round [expr {max(1, int(0.8 * $register_short / $clock_delay_step))}]
    }
    if {$lane_short > 15.0} {
      delay_root $lane_root_input lane_delay_$round [expr {max(1, int(0.8 * $lane_short / $clock_delay_step))}]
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
# Allow the top 40% of its cells as hold buffers, since its ports and scan inputs took more than the tool's 20% after
# its tree (run 16); a partition keeps the 20%
set hold_buffer_percent [expr {[llength $blocks] ? 40 : 20}]
if {[llength $blocks]} {
  source $flow_dir/hold_repair.tcl
  repair_hold_repeated $hold_margin $hold_buffer_percent
} else {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement -max_displacement $legalize_displacement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
write_stage cts
