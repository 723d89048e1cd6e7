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

# Keep every cell out of a region: block it and cut the rows out of it, keeping their parts on either side
proc keep_out {x_min y_min x_max y_max} {
  odb::dbBlockage_create [ord::get_db_block] $x_min $y_min $x_max $y_max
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
puts "floorplan: central channel [format %.3f [expr {$north_y - $south_y - $lane_height}]] um, clock channel [format %.3f [expr {$east_x - $west_x - $lane_width}]] um"

# Stack the payload SRAMs and the tag FIFO east of the lanes, pins facing the egress logic at the east edge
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
set stack_y [expr {floor(($die_height - 2 * 84.0 - 28.0) / 2 / 0.048) * 0.048}]
place_macro -macro_name [lindex $tags 0] -location [list [expr {$sram_x + 33.25 - 8.36}] $stack_y] -orientation MY
place_macro -macro_name [lindex $payload 0] -location [list $sram_x [expr {$stack_y + 28.0}]] -orientation MY
place_macro -macro_name [lindex $payload 1] -location [list $sram_x [expr {$stack_y + 28.0 + 84.0}]] -orientation MY

# Keep 2 um clear on each SRAM's pin side and 1 um on its other sides, with the gap to the lanes kept clear whole
keep_out [expr {round(($sram_x - $macro_halo) * $dbu)}] [expr {round($stack_y * $dbu)}] [expr {round($sram_x * $dbu)}] [expr {round(($stack_y + 196.0) * $dbu)}]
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

# Bring ingress in on the west edge and send egress out on the east edge
set_io_pin_constraint -pin_names [get_ports {in_*}] -region left:[format %.3f $south_y]-[format %.3f [expr {$north_y + $lane_height}]]
set_io_pin_constraint -pin_names [get_ports {out_*}] -region right:*

# Put feedback and the ring on the north edge, and the test ports south around the clock
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region top:[format %.3f $west_x]-[format %.3f $clock_x]
set_io_pin_constraint -pin_names [get_ports {fb_*}] -region top:[format %.3f $clock_x]-[format %.3f [expr {$east_x + $lane_width}]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:[format %.3f [expr {$clock_x - 40.0}]]-[format %.3f [expr {$clock_x + 40.0}]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
