# Abstract and timing views

source [file join [file dirname [info script]] open.tcl]
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
file mkdir $build_dir/views

# Write the abstract from the placed or routed layout
if {$view eq "lef"} {
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  exit
}

# Load one corner only, since with several the fast model gets the slow clock-to-output
set corner [string tolower $view]
define_corners $corner
foreach lib [dict get $cell_libs $corner] {
  read_liberty -corner $corner $lib
}
foreach macro $macros {
  read_liberty -corner $corner [macro_lib $macro]
}
read_db $build_dir/$stage.odb

# Drop the port drivers, which write_timing_model would count into every arc, and the case analysis, so that the model serves every mode
set source [open $flow_dir/sdc/${design}_func.sdc]
set constraints [regsub -all -line {^set_(driving_cell|case_analysis) .*$} [read $source] {}]
close $source
set model_sdc [open $build_dir/views/model_$corner.sdc w]
puts $model_sdc $constraints
close $model_sdc
set clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
read_sdc $build_dir/views/model_$corner.sdc
set_wire_parasitics

# Take the routed parasitics where they exist
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
# Record the registers' mean clock arrival, the lane's own insertion that the top balances against
set latency 0.0
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set latency [mean_clock_arrival clk]
}
set arrival [open $build_dir/views/${design}_$view.arrival w]
puts $arrival [format %.1f $latency]
close $arrival

set model_file $build_dir/views/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model_file

# Give every pin the cells' slew limit, which write_timing_model leaves out, so that the top repairs and checks
# the slew into and out of the block. The cell libraries' default_max_transition is 320 ps at every corner.
set slew_limit 320
set model [open $model_file]
set text [read $model]
close $model
if {![regexp -line {^\s*time_unit\s*:\s*"1ps";$} $text]} {
  error "views: $model_file is not in ps, so its slew limit cannot be written"
}
set pins [regsub -all -line {^(\s*)direction : (input|output|inout);$} $text "&\n\\1max_transition : $slew_limit;" text]
if {$pins == 0} {
  error "views: no pin direction found in $model_file"
}
set model [open $model_file w]
puts -nonewline $model $text
close $model
puts "views: slew limit $slew_limit ps on $pins pins"
puts "views: wrote ${design}_$view.lib from $stage"
