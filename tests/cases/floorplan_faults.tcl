# Planted floorplan faults: scripts/check_floorplan_selftest.sh runs this on a copy of a placed database (openroad -no_init -exit tests/cases/floorplan_faults.tcl, with FAULT_LEVEL, FAULT_INPUT, FAULT_OUTPUT and FAULT_KEYS set)

set level $::env(FAULT_LEVEL)
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set keys {}

proc find_inst {master pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no $master matching $pattern"
}

# Turn an instance in place, keeping its lower-left corner where it was
proc turn {inst orient} {
  set status [$inst getPlacementStatus]
  set before [$inst getBBox]
  set left [$before xMin]
  set bottom [$before yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  set after [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
  $inst setPlacementStatus $status
}

# Pick a standard cell that no check looks at by name
proc some_cell {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match {*x[12]_ASAP7*} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no standard cell found"
}

# Pick a standard cell outside every group
proc loose_cell {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      return $inst
    }
  }
  error "no standard cell outside the groups found"
}

if {$level eq "rohcd_lane"} {
  # Turn the static SRAM's pins away from the logic
  set static [find_inst fakeram_256x128 *static*]
  turn $static R0
  lappend keys "orientation/[$static getName]" "pin_facing/[$static getName]"

  # Move a header pin to the south edge
  place_pin -pin_name comp_valid -layer M5 -location {50.0 0.0} -pin_size {0.024 0.4}
  lappend keys "pin_side/comp_*"

  # Push a cell into the current SRAM's pin keep-out
  set current [find_inst fakeram_256x128 *current*]
  set box [$current getBBox]
  set cell [some_cell]
  $cell setLocation [expr {[$box xMin] - round(1.5 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend keys "keepout/[$current getName]/west"
} else {
  # Mirror a lane the wrong way
  set lane [$block findInst u_lane2]
  turn $lane R0
  lappend keys "orientation/u_lane2" "lane_pins/u_lane2/clk"

  # Move an ingress pin to the north edge
  set die [$block getDieArea]
  place_pin -pin_name in_tvalid -layer M5 -location [list 60.0 [expr {[$die yMax] / double($dbu)}]] -pin_size {0.024 0.4}
  lappend keys "pin_side/in_*"

  # Widen the vertical channel by moving the east column of lanes
  foreach name {u_lane2 u_lane3} {
    set inst [$block findInst $name]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(8 * $dbu)}] $y
    $inst setPlacementStatus $status
  }
  lappend keys "channel/vertical"

  # Move a header slot cell 40 um north, out of its region
  set header_region [$block findRegion header_slots]
  set header_box [lindex [$header_region getBoundaries] 0]
  set member [lindex [[$block findGroup header_slots] getInsts] 0]
  lassign [$member getLocation] x y
  $member setLocation $x [expr {$y + round(40 * $dbu)}]
  lappend keys "region/header_slots/placement"

  # Give the header region a second box, clear of the moved cell
  odb::dbBox_create $header_region [$header_box xMin] [expr {[$header_box yMax] + round(60 * $dbu)}] \
    [$header_box xMax] [expr {[$header_box yMax] + round(70 * $dbu)}]
  lappend keys "region/header_slots/group"

  # Drop a cell from the payload mux group
  set mux_group [$block findGroup payload_mux]
  $mux_group removeInst [lindex [$mux_group getInsts] 0]
  lappend keys "region/payload_mux/members"

  # Shift the staging column 5 um east and add a cell that the flow leaves out. The region is drawn anew,
  # because a box of a region can be neither moved nor destroyed.
  set staging_region [$block findRegion payload_staging]
  set staging_group [$block findGroup payload_staging]
  set staging_box [lindex [$staging_region getBoundaries] 0]
  set shift [expr {round(5 * $dbu)}]
  set corners [list [expr {[$staging_box xMin] + $shift}] [$staging_box yMin] [expr {[$staging_box xMax] + $shift}] \
    [$staging_box yMax]]
  $staging_region removeGroup $staging_group
  odb::dbRegion_destroy $staging_region
  set staging_region [odb::dbRegion_create $block payload_staging]
  odb::dbBox_create $staging_region {*}$corners
  $staging_region addGroup $staging_group
  $staging_group addInst [loose_cell]
  lappend keys "region/payload_staging/position" "region/payload_staging/members"

  # Add a region that the plan does not have
  set spare_region [odb::dbRegion_create $block spare_cells]
  odb::dbBox_create $spare_region [$header_box xMin] [expr {round(300 * $dbu)}] [$header_box xMax] \
    [expr {round(310 * $dbu)}]
  lappend keys "region/unplanned"
}

# Swap the ends of chains 3 and 4
set first [$block findBTerm {scan_out[3]}]
set second [$block findBTerm {scan_out[4]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
lappend keys "scan/chain3" "scan/chain4"

# Route a signal net above the level's top layer
set high_layer [expr {$level eq "rohcd_lane" ? "M7" : "M8"}]
set net [[$block findBTerm {scan_in[2]}] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer $high_layer] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
$encoder addPoint [expr {20 * $dbu}] [expr {40 * $dbu}]
$encoder end
lappend keys "routing/signal_wires"

write_db $::env(FAULT_OUTPUT)
set record [open $::env(FAULT_KEYS) w]
puts $record [join $keys \n]
close $record
puts "floorplan_faults: planted [llength $keys] faults in $::env(FAULT_OUTPUT)"
