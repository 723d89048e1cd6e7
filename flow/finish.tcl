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
set lef_files [concat [list $tech_lef] $cell_lefs [lmap macro $macros {macro_lef $macro}] [lmap block $blocks {string cat $build_root/$block/views/$block.lef}]]
exec klayout -zz -r $flow_dir/gds.py -rd def_file=$build_dir/final.def -rd lefs=[join $lef_files ,] \
  -rd gds=[join $gds_files ,] -rd tech=$kit_dir/KLayout/asap7.lyt -rd allow_empty=fakeram,fakeregfile \
  -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
