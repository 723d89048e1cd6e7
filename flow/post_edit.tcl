# Helpers of the stages that edit a routed database: the lane's timing ECO, the post-route fixes and the top's patch

# Extract a routed database in a session of its own, since extraction drops the router's patches from the database
# it works on, then time this session from the written SPEF, with the scan enable's hold timed as mode shift does
proc read_routed_spef {db spef} {
  set script [file rootname $spef]_extract.tcl
  set extraction [open $script w]
  puts $extraction "read_db $db"
  puts $extraction "extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules"
  puts $extraction "write_spef $spef"
  close $extraction
  exec openroad -exit -no_init -threads 8 $script >@ stdout 2>@ stderr
  read_spef $spef
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}

# Each placed cell's master, place and status, fill left out, to find the cells that an edit adds, resizes or moves
proc cell_signatures {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]"
    }
  }
  return $cells
}

# The fill masters of every flavour, widest first, so that every gap can match its neighbours' implant, as the
# route stage fills the rows
proc fill_masters {} {
  set masters {}
  foreach vt $::vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  return $masters
}
