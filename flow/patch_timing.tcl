# Post-route patch, timing edits: slew and hold repair, sourced by patch.tcl

# Repair slew and load, then hold, on the routed parasitics of the nets that the step leaves. The hold buffers keep
# a setup margin, since the flow's session picks the ports' reference register before it reads the parasitics and
# read the worst port path 12 ps better than sign-off in run 32 (+17.4 against +5.1 ps at SS).
# Each repair's new cells, and the clock edits' before them, are moved onto their nets' paths round the lanes and
# legalized there with the other cells held, and their nets then get pi models from their pins' places.
# The slew repair is called again on those estimates while it adds buffers, up to three times, since a buffer moved
# round a lane drives a longer net than the one that repair planned.
for {set call 1} {$call <= 3} {incr call} {
  set before [llength [changed_cells $cells_before]]
  repair_design
  set added [expr {[llength [changed_cells $cells_before]] - $before}]
  channel_snap::place_new_cells $legalize_displacement
  puts "patch: slew repair, call $call: $added cells new or resized, [estimate_new_nets] new nets estimated from their placed pins"
  if {!$added} {
    break
  }
}
unset_dont_use $patch_hold_delay_cells
repair_timing -hold -hold_margin $patch_hold_margin -setup_margin $patch_setup_margin
set_dont_use $patch_hold_delay_cells
channel_snap::place_new_cells $legalize_displacement
puts "patch: [estimate_new_nets] nets of the hold repair estimated from their placed pins"
