# Timing ECO on the routed layout

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/post_edit.tcl
set clock_tree_built 1
open_stage route
set block [ord::get_db_block]

set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# Extract the routed layout and time it from the written SPEF, since the annotation that extraction leaves in
# the session read 43 ps of setup better than the same SPEF read back
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef

# Time the scan enable's hold as mode shift does, so that its tree to the SE pins gets hold repair here
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
report_stage eco_start

# Take out the fill, so that new and resized cells find room
remove_fillers
set cells_before [cell_signatures]

# Collect the port registers: those that a functional input reaches and those that drive a functional output
set functional_in [get_ports {comp_* rebuilt_ready feedback_ready reg_in_*}]
set functional_out [get_ports {comp_ready rebuilt_valid rebuilt_data* rebuilt_len* rebuilt_strip* rebuilt_status* feedback_valid feedback_data* reg_out_*}]
proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}
set port_cells {}
foreach path [find_timing_paths -from $functional_in -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [owner [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $functional_out -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [owner [get_property $path startpoint]]
}
set port_clocks {}
foreach cell [lsort -unique $port_cells] {
  set pin [get_pins -quiet $cell/CLK]
  if {[llength $pin]} {
    lappend port_clocks $pin
  }
}

# Delay the clock of each port register that arrives more than 40 ps before their mean, by clock buffers ahead of
# its own pin, since the top budgets the ports against that mean and allows 62.5 ps either side
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 24.0
set delayed 0
for {set round 0} {$round < 2} {incr round} {
  set sum 0.0
  foreach pin $port_clocks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $port_clocks]}]
  set late 0
  foreach pin $port_clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $mean + 40.0} {
      incr late
    }
    set count [expr {int(($mean - $arrival - 10.0) / $clock_delay_step)}]
    if {$mean - $arrival <= 40.0 || $count < 1} {
      continue
    }
    set name port_delay_[incr delayed]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $pin -buffer_cell $clock_delay_buffer -buffer_name ${name}_$index -net_name ${name}_net_$index
    }
  }
  puts "eco: round $round, [llength $port_clocks] port registers at [format %.1f $mean] ps mean (ss), $delayed delayed so far, $late more than 40 ps late"
}

# Repair slew and load, then setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_stage eco_repaired

# Legalize only the new and resized cells: hold every unchanged placed cell where it is meanwhile
set unchanged {}
dict for {name signature} [cell_signatures] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $signature && [lindex $signature end] eq "PLACED"} {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement -max_displacement $legalize_displacement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# Fill the rows again, as the route stage does
filler_placement -prefix ECO_FILL_ [fill_masters]
global_connect

# Route every signal net again from a fresh global route. The detailed router kept the old wires of the nets
# that the ECO did not touch and routed them a second time beside them (498,000 violations at 30% of its
# first pass), so no wire is kept.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
write_stage eco
