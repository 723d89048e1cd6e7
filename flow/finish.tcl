# Finishing

source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
open_stage $::env(FINISH_FROM)

# Check the filled rows
check_placement

# Write the layout ahead of extraction, which drops the router's patches
write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# List every routed wire segment as the database draws it
# The database extends each segment of a path by its own end extensions, so a segment that stops just short of a last
# point with no extension reaches past that point. The DEF reader draws the path only to that point, which left
# 10 wires of the lane's GDS 6 nm short of the database (run 21), so the GDS takes these shapes too.
set wire_list [open $build_dir/final_wires.txt w]
puts $wire_list "units [[ord::get_db_block] getDbUnitsPerMicron]"
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set path_iterator [odb::new_dbWirePathItr]
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        puts $wire_list "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $wire_list

# Extract and report the routed timing
# Report from the written SPEF read back, since the annotation that extraction leaves in the session read 43 ps of
# setup better than that SPEF on the lane (run 11)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_skew
report_stage final

# Stream the GDS, with every cell's layout merged in
set gds_files [glob $kit_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block $blocks {
  lappend gds_files $build_root/$block/final.gds
}
# KLayout looks up a relative LEF path beside the DEF, where it found no lane abstract and drew a dummy macro that
# put the three mirrored lanes off their places (run 22), so every path is absolute
set lef_files [concat [list $tech_lef] $cell_lefs [lmap macro $macros {macro_lef $macro}] \
  [lmap block $blocks {file normalize $build_root/$block/views/$block.lef}]]
exec klayout -zz -r $flow_dir/gds.py -rd def_file=$build_dir/final.def -rd lefs=[join $lef_files ,] \
  -rd gds=[join $gds_files ,] -rd tech=$kit_dir/KLayout/asap7.lyt -rd allow_empty=fakeram,fakeregfile \
  -rd wires=$build_dir/final_wires.txt -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
