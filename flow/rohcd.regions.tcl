# rohcd placement regions that hold registers. flow/scan.tcl sources this after its flop swap, since a swapped
# register joins no group, and before the rough placement that orders the chains, so that the chains follow it.

# A region of one box with a group of the given cells
proc add_register_region {block name x_min y_min x_max y_max insts} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Collect the header slots (their flops and clock gates), the head group registers and the payload staging registers
# in one pass over the instances
set header_cells {}
set staging_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ingress\.(g_slot\\\[[0-9]\\\]\.(word_n\\\[[0-9]+\\\]_reg|u_slot_gate\..*)|head_group\\\[[0-9]+\\\]_reg)$} $name]} {
    dict set header_cells $name $inst
  } elseif {[regexp {^u_buffer\.(low|high)_data_n\\\[[0-9]+\\\]_reg$} $name]} {
    lappend staging_cells $inst
  }
}

# Keep the header slots and the bus mux in the west strip at the central channel's mouth. Placed freely on the
# slew-limited lane views, 89 slot flops sat in the clock channel's window on either side of the crossing, with about
# 220 buffers on the scan chain nets between them and about 125 repeaters for the payload halves that feed them, and
# the header nets could no longer enter the central channel at the crossing (run 27, counted over the window's own
# rows). From the mouth, the mux reaches the west lanes' header pins directly and leaves the crossing's rows to the
# repeaters for the east lanes and the lanes' clock pin buffers.
# The bus mux: the AND-OR cell that drives each header bit at the lanes' pins
set mux_cells 0
foreach iterm [[$block findInst u_lane0] getITerms] {
  if {![string match comp_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match AO22* [[[$driver getInst] getMaster] getName]]} {
      dict set header_cells [[$driver getInst] getName] [$driver getInst]
      incr mux_cells
    }
  }
}
if {$mux_cells != 296} {
  error "regions: expected 296 header bus mux cells, found $mux_cells"
}
set slot_flops [llength [lsearch -all -regexp [dict keys $header_cells] {word_n.*_reg$}]]
if {$slot_flops != 592} {
  error "regions: expected 2 x 296 header slot flops, found $slot_flops"
}

# The detailed placer keeps every cell outside a group out of the group's region, so each region is sized for its own
# cells alone, at about 55% of its area: spread over the west strip 30 um either side of the central channel's middle
# (17% full), the header region pushed 38 repair buffers for the header bus 20 to 35 um from their sites at the mouth
# (run 29, first try). The header region takes 16 um of the west strip, 15 um either side of the channel's middle.
# The rest of the strip's width, beside the lanes, takes the bus's drivers, the hold buffers on scan inputs and
# clock cells.
set header_region_width 16.0
set header_region_half_height 15.0
set dbu [$block getDbUnitsPerMicron]
set lane_south [[[$block findInst u_lane0] getBBox] yMax]
set lane_north [[[$block findInst u_lane1] getBBox] yMin]
set middle [expr {($lane_south + $lane_north) / 2}]
set core [$block getCoreArea]
add_register_region $block header_slots [$core xMin] [expr {$middle - round($header_region_half_height * $dbu)}] \
  [expr {[$core xMin] + round($header_region_width * $dbu)}] [expr {$middle + round($header_region_half_height * $dbu)}] \
  [dict values $header_cells]
puts "regions: [dict size $header_cells] header slot and bus mux cells kept at the central channel's mouth"

# Keep the payload staging registers beside the lower part of the lower payload SRAM. Each half_data bit runs from the
# payload mux in the south-west corner up the west strip to the header slots and east to both staging registers. With
# the staging registers beside the upper SRAM, the bits' cheapest trees ran on from the slots through the central
# channel, and 179 repeaters for them stood in the window beside the crossing (run 29, first try). The east branch is
# shorter along the south strip than from the slots through the channel while a register stands below about 106 um,
# halfway between the mux region's top and the channel's middle, so the column ends at 95 um; over the whole SRAM's
# height, 27 bits still took the channel (run 29).
if {[llength $staging_cells] != 512} {
  error "regions: expected 512 payload staging registers, found [llength $staging_cells]"
}
# A column 7 um wide from the lower SRAM's bottom edge to 95 um, sized for its own cells
set staging_region_width 7.0
set staging_region_top 95.0
set lower_sram [[$block findInst u_buffer.u_payload0.u_macro] getBBox]
set staging_west [expr {[$lower_sram xMax] + round($macro_halo * $dbu)}]
add_register_region $block payload_staging $staging_west [$lower_sram yMin] \
  [expr {$staging_west + round($staging_region_width * $dbu)}] [expr {round($staging_region_top * $dbu)}] $staging_cells
puts "regions: [llength $staging_cells] payload staging registers kept beside the lower payload SRAM"
