# rohcd floorplan

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Size the die around the 2 x 2 lanes, the channels between them and the strips
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster rohcd_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set die_width [snap [expr {$west_strip + 2 * $lane_width + $clock_channel + $east_strip}] $site_width]
set die_height [snap [expr {$south_strip + 2 * $lane_height + $central_channel + $north_strip}] $row_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $kit_dir/openRoad/make_tracks.tcl
lassign $core_area core_llx core_lly core_urx core_ury
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, lanes [format %.3f $lane_width] x [format %.3f $lane_height] um"

# Place the lanes so that every header edge faces the central channel and every clock pin the centre
set block [ord::get_db_block]
set west_x [snap $west_strip $site_width]
set east_x [snap [expr {$west_x + $lane_width + $clock_channel}] $site_width]
set south_y [snap $south_strip $row_height]
set north_y [snap [expr {$south_y + $lane_height + $central_channel}] $row_height]
foreach {name x y orientation} [list u_lane0 $west_x $south_y R0 u_lane1 $west_x $north_y MX u_lane2 $east_x $south_y MY u_lane3 $east_x $north_y R180] {
  if {[$block findInst $name] eq "NULL"} {
    error "lane $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Find the central channel, which carries only the header bus
set channel_west [expr {round($west_x * $dbu)}]
set channel_east [expr {round(($east_x + $lane_width) * $dbu)}]
set channel_south [expr {round(($south_y + $lane_height) * $dbu)}]
set channel_north [expr {round($north_y * $dbu)}]

# Keep every cell out of a region by cutting the rows out of it, keeping their parts on either side. No placement
# blockage is added, because global placement counts every blockage of the block into the fixed area of the
# payload mux region below, whose utilization then turned negative and the placement diverged (GPL-0305).
proc keep_out {x_min y_min x_max y_max} {
  cut_rows_out $x_min $y_min $x_max $y_max
}
proc cut_rows_out {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_max || [$box yMax] <= $y_min || [$box xMin] >= $x_max || [$box xMax] <= $x_min} {
      continue
    }
    set site_master [$row getSite]
    set spacing [$row getSpacing]
    set orientation [$row getOrient]
    set name [$row getName]
    set row_y [$box yMin]
    set row_west [$box xMin]
    set row_east [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x_min - $row_west) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site_master $row_west $row_y $orientation HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$row_west + int(ceil(double($x_max - $row_west) / $spacing)) * $spacing}]
    set east_sites [expr {($row_east - $east_start) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site_master $east_start $row_y $orientation HORIZONTAL $east_sites $spacing
    }
  }
}

# Keep the channel free of cells and rows, so that it carries no rails, taps or tie cells either
keep_out $channel_west $channel_south $channel_east $channel_north

# Cut the rows under the grid's halo along the lanes' strip edges, and one row beyond it. pdngen ends the core grid's
# M5 straps at the last rail of their own net outside the halo, so the rail on the halo's edge itself reached the grid
# only beyond the lanes, through up to 100 um of M2: 34.7% drop on VSS at the south strip's top row (run 22). With
# the extra row cut, the outermost rail on either side is one that its straps reach.
set strip_cut [expr {round(($row_halo + $row_height) * $dbu)}]
set array_south [expr {round($south_y * $dbu)}]
set array_north [expr {round(($north_y + $lane_height) * $dbu)}]
cut_rows_out $channel_west [expr {$array_south - $strip_cut}] $channel_east $array_south
cut_rows_out $channel_west $array_north $channel_east [expr {$array_north + $strip_cut}]

# Keep the clock channel's rows only in a window round its crossing with the central channel, for the lanes' clock
# pin buffers and the header repeaters. With rows along its whole length, placement put 1,317 signal cells there
# (324 logic, 907 repair, 86 hold buffers), their nets took its vertical tracks, and global routing detoured round
# the lanes: FastRoute overflowed by 90,029 and CUGR took routes of four times their pins' span (run 13). With the
# window, FastRoute routed the placement with no overflow (run 18).
set clock_channel_west [expr {round(($west_x + $lane_width) * $dbu)}]
set clock_channel_east [expr {round($east_x * $dbu)}]
keep_out $clock_channel_west [expr {round($south_y * $dbu)}] $clock_channel_east \
  [expr {$channel_south - round($clock_channel_window * $dbu)}]
keep_out $clock_channel_west [expr {$channel_north + round($clock_channel_window * $dbu)}] $clock_channel_east \
  [expr {round(($north_y + $lane_height) * $dbu)}]

# Keep the window's rows to the middle of the clock channel. With rows across the whole 10 um, placement put the top's
# register node (about 300 cells) in them (run 30), and its nets took the crossing that the wider channel was to free.
set clock_channel_row_width 6.0
set row_margin [expr {round(($clock_channel - $clock_channel_row_width) / 2 * $dbu)}]
foreach {window_south window_north} [list [expr {$channel_south - round($clock_channel_window * $dbu)}] $channel_south \
    $channel_north [expr {$channel_north + round($clock_channel_window * $dbu)}]] {
  keep_out $clock_channel_west $window_south [expr {$clock_channel_west + $row_margin}] $window_north
  keep_out [expr {$clock_channel_east - $row_margin}] $window_south $clock_channel_east $window_north
}
puts "floorplan: central channel [format %.3f [expr {$north_y - $south_y - $lane_height}]] um, clock channel [format %.3f [expr {$east_x - $west_x - $lane_width}]] um"

# Stack the payload SRAMs and the tag FIFO east of the lanes, pins facing the egress logic at the east edge. The
# stack stands low, with SRAM 0 from the lanes' south edge up, so that the payload halves from the mux in the
# south-west corner reach their staging registers beside the SRAMs shorter along the south strip than through the
# central channel; centred, 191 of them took the channel.
set payload {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {lappend payload [$inst getName]}
    fakeregfile_64x64 {lappend tags [$inst getName]}
  }
}
if {[llength $payload] != 2 || [llength $tags] != 1} {
  error "expected two payload SRAMs and one tag FIFO, found [llength $payload] and [llength $tags]"
}
set payload [lsort $payload]
set sram_x [snap [expr {$east_x + $lane_width + $macro_halo}] $site_width]
# Leave four M4 tracks between the payload SRAMs. Abutting, SRAM 0's M4 obstruction stood 48 nm from SRAM 1's
# read_data pin 0, where a wide shape needs 72 nm: the one routing marker of run 22, and the lane's DR37.
set payload_gap 0.192
set stack_y [expr {floor(($south_y - 28.0) / 0.048) * 0.048}]
place_macro -macro_name [lindex $tags 0] -location [list [expr {$sram_x + 33.25 - 8.36}] $stack_y] -orientation MY
place_macro -macro_name [lindex $payload 0] -location [list $sram_x [expr {$stack_y + 28.0}]] -orientation MY
place_macro -macro_name [lindex $payload 1] -location [list $sram_x [expr {$stack_y + 28.0 + 84.0 + $payload_gap}]] -orientation MY

# Keep 2 um clear on each SRAM's pin side and 1 um on its other sides, with the gap to the lanes kept clear whole
keep_out [expr {round(($sram_x - $macro_halo) * $dbu)}] [expr {round($stack_y * $dbu)}] [expr {round($sram_x * $dbu)}] [expr {round(($stack_y + 196.0 + $payload_gap) * $dbu)}]
foreach name [concat $payload $tags] {
  set box [[$block findInst $name] getBBox]
  set pin_side [expr {round($macro_halo * $dbu)}]
  set other_side [expr {round($macro_side_halo * $dbu)}]
  keep_out [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_side}] [$box yMax]
  keep_out [expr {[$box xMin] - $other_side}] [$box yMin] [$box xMin] [$box yMax]
  keep_out [expr {[$box xMin] - $other_side}] [$box yMax] [expr {[$box xMax] + $pin_side}] [expr {[$box yMax] + $other_side}]
  keep_out [expr {[$box xMin] - $other_side}] [expr {[$box yMin] - $other_side}] [expr {[$box xMax] + $pin_side}] [$box yMin]
}

# Put the clock and reset on the south edge at the vertical channel, where the trunk runs up to the centre
set clock_x [expr {0.012 + round(($west_x + $lane_width + $clock_channel / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4}
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] 0.2] -pin_size {0.024 0.4}

# Send egress out on the east edge; ingress comes in at the south end of the west edge, beside the payload mux below
# (placed after these constraints)
set_io_pin_constraint -pin_names [get_ports {out_*}] -region right:*

# Put feedback and the ring on the north edge, and the test ports south around the clock
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region top:[format %.3f $west_x]-[format %.3f $clock_x]
set_io_pin_constraint -pin_names [get_ports {fb_*}] -region top:[format %.3f $clock_x]-[format %.3f [expr {$east_x + $lane_width}]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[format %.3f [expr {$clock_x - 40.0}]]-[format %.3f [expr {$clock_x + 40.0}]]

# Spread the ingress pins evenly from ingress_pin_bottom to ingress_pin_top, alternating between M4 and M6 on their
# tracks, in the order of their names. Placed by place_pins, 213 of the 307 stood on M4 within 33 um (66.8 to
# 100.0 um) and 94 on M6, and the global route after the hold repair of run 41 overflowed by 794 tracks, 96 of its 133
# gcells horizontally, within 7 um of the west edge there. Pins placed here stay where they are in the pin placement
# of the scan stage.
set ingress_pins [lsort -dictionary [lmap port [get_ports {in_*}] {get_name $port}]]
set ingress_step [expr {($ingress_pin_top - $ingress_pin_bottom) / [llength $ingress_pins]}]
set index 0
foreach name $ingress_pins {
  set y [expr {$ingress_pin_bottom + ($index + 0.5) * $ingress_step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location [list 0.042 [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]] \
      -pin_size {0.084 0.024}
  } else {
    place_pin -pin_name $name -layer M6 -location [list 0.0345 [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]] \
      -pin_size {0.069 0.032}
  }
  incr index
}
puts [format "floorplan: %d ingress pins from %.1f to %.1f um, %.3f um apart" [llength $ingress_pins] \
  $ingress_pin_bottom $ingress_pin_top $ingress_step]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Keep the payload mux and the held beat in the south-west corner, so that the payload halves run east along the
# south strip. Placed freely, the mux sat at the height of the central channel and sent 176 of the payload nets
# through it beside the header bus.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}]
}
set mux_cells {}
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^u_buffer\.(low|high)_data_n\\\[} [$inst getName]]} {
    lappend pending [$inst findITerm D]
  }
  if {[string match {u_ingress.held_data_n\\\[*} [$inst getName]]} {
    dict set mux_cells [$inst getName] $inst
  }
}
while {[llength $pending]} {
  set iterm [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[sequential $inst] || [dict exists $mux_cells [$inst getName]]} {
      continue
    }
    dict set mux_cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
}
set mux_region [odb::dbRegion_create $block payload_mux]
odb::dbBox_create $mux_region [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round($west_x * $dbu)}] [expr {round($mux_region_top * $dbu)}]
set mux_group [odb::dbGroup_create $mux_region payload_mux]
dict for {name inst} $mux_cells {
  $mux_group addInst $inst
}
puts "floorplan: [dict size $mux_cells] payload mux cells kept in the south-west corner"
