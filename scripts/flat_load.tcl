# Flat session of the top and its lanes

set flat_root [file dirname [file dirname [file normalize [info script]]]]
set flat_signoff $flat_root/build/signoff
if {[info exists ::env(FLAT_SIGNOFF)]} {
  set flat_signoff [file normalize $::env(FLAT_SIGNOFF)]
}
set flat_top rohcd
set flat_lane rohcd_lane
set flat_out $flat_root/build/checks/flat
file mkdir $flat_out

proc flat_fail {tag message} {
  puts "$tag: FAIL $message"
  exit 1
}

# Evaluate a script in a scratch interpreter, so that the settings of the kit and of the two levels do not mix
proc flat_scratch {script} {
  set child [interp create]
  set status [catch {$child eval $script} value]
  interp delete $child
  if {$status} {
    error $value
  }
  return $value
}

proc flat_setting {level name} {
  return [flat_scratch "[list source $::flat_root/flow/$level.cfg.tcl]; [list set $name]"]
}

proc flat_kit {script} {
  return [flat_scratch "[list source $::flat_root/flow/kit.tcl]; $script"]
}

# Run each mode and corner in a session of its own, since a generated clock's latency mixes corners in one
proc flat_sessions {tag script tasks} {
  set failed 0
  set results {}
  foreach task $tasks {
    set ::env(FLAT_SESSION) $task
    set log $::flat_out/${tag}_[join $task _].log
    puts "$tag: session [join $task {, }], log in $log"
    set status [catch {exec [info nameofexecutable] -no_init -exit $script > $log 2>@1} message options]
    unset ::env(FLAT_SESSION)
    set lines [split [read [set channel [open $log]]] \n]
    close $channel
    set result [lsearch -inline -glob $lines "$tag: RESULT *"]
    foreach line [lsearch -all -inline -glob $lines "$tag: *"] {
      if {![string match "$tag: RESULT *" $line]} {
        puts "  [string range $line [string length "$tag: "] end]"
      }
    }
    if {$result eq ""} {
      puts "$tag: FAIL session [join $task {, }] ended without a result ([lindex [split $message \n] 0])"
      set failed 1
      continue
    }
    lappend results [string range $result [string length "$tag: RESULT "] end]
    if {$status != 0} {
      set failed 1
    }
  }
  return [list $failed $results]
}

# Read both levels' final netlists, one corner's Liberty and the parasitics of every instance
proc flat_read_design {tag corner} {
  set corner_key [string tolower $corner]
  set cell_libs [flat_kit {set cell_libs}]
  if {![dict exists $cell_libs $corner_key]} {
    flat_fail $tag "no cell Liberty for corner $corner"
  }
  set top_netlist $::flat_signoff/$::flat_top/layout/final.v
  set lane_netlist $::flat_signoff/$::flat_lane/layout/final.v
  set top_spef $::flat_signoff/$::flat_top/parasitics/$corner.spef
  set lane_spef $::flat_signoff/$::flat_lane/parasitics/$corner.spef
  foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef] {
    if {![file exists $file]} {
      flat_fail $tag "$file is missing; run signoff on both levels first"
    }
  }

  # Read the cells and the SRAMs of both levels
  foreach lib [dict get $cell_libs $corner_key] {
    read_liberty $lib
  }
  set macros [lsort -unique [concat [flat_setting $::flat_top macros] [flat_setting $::flat_lane macros]]]
  foreach macro $macros {
    read_liberty [flat_kit [list macro_lib $macro]]
  }

  # Link the top over the lane's own netlist; the lane is read last, so that its module wins over any stub
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design $::flat_top

  # Annotate the top, then each lane instance under its own path
  read_spef $top_spef
  set lanes [get_cells -filter "ref_name == $::flat_lane" *]
  if {[llength $lanes] != 4} {
    flat_fail $tag "found [llength $lanes] instances of $::flat_lane in $top_netlist, expected 4"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
  puts "$tag: read $top_netlist and $lane_netlist, [llength $lanes] lanes annotated at $corner"
  return $lanes
}

# Read a mode's constraints with the tree taken as built, so that every clock is propagated
proc flat_read_constraints {tag mode} {
  set sdc $::flat_root/flow/sdc/${::flat_top}_$mode.sdc
  if {![file exists $sdc]} {
    flat_fail $tag "$sdc is missing"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Count the drivers whose nets the parasitics leave out, wholly or in part
proc flat_unannotated {tag} {
  set report $::flat_out/${tag}_annotation_[join $::env(FLAT_SESSION) _].txt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $text -> missing pins partial]} {
    flat_fail $tag "the annotation report $report does not parse"
  }

  # Leave out drivers that drive no load, such as the clock tree's dummy loads, whose nets have no wire to extract
  set pins [lmap name [split [string trim $pins] \n] {string trim $name}]
  if {[llength $pins] != $missing} {
    flat_fail $tag "the annotation report $report lists [llength $pins] unannotated drivers, not $missing"
  }
  set loadless 0
  foreach name $pins {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      flat_fail $tag "the unannotated driver $name in $report is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                       && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
      incr loadless
    }
  }
  puts "$tag: $loadless unannotated drivers drive no load and are left out"
  return [list [expr {$missing - $loadless}] $partial]
}
