set name $::env(DESIGN_NAME)
set corner $::env(DFS_VIEW_CORNER)
set stage $::env(DFS_VIEW_STAGE)
set views $::env(DFS_VIEWS)
file mkdir $views

# one corner a session, or the fast view gets the slow clock-to-output
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  typ { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libs $::env(FAST_LIB_FILES) }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DFS_VIEW_SOURCE)

# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the SDC without set_driving_cell
set sdc_in [open $::env(DFS_VIEW_SDC)]
set kept {}
foreach line [split [read $sdc_in] "\n"] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    lappend kept $line
  }
}
close $sdc_in
# The ECO revision's views take its hold uncertainty and transition limit,
# which the SDC reads from these variables when they are set ahead of it.
foreach {variable key} {hold_uncertainty DFS_VIEW_HOLD_UNCERTAINTY max_transition DFS_VIEW_MAX_TRANSITION} {
  if { [info exists ::env($key)] && $::env($key) ne "" } {
    set kept [linsert $kept 0 "set $variable $::env($key)"]
  }
}
set sdc_copy $views/${name}_$corner.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy

# a routed partition is timed on its extracted parasitics
if { $stage == "final" } {
  read_spef $::env(DFS_VIEW_SPEF)
} elseif { $stage != "floorplan" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if { $stage == "cts" || $stage == "final" } {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
set lib_file $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib_file

# Before the tree, write_timing_model still gives the propagated delay through
# the unbuffered clock gates (over a nanosecond) as the clock tree path, and the
# top subtracts it from every output arc. The arcs themselves are timed from the
# ideal clock, so the clock tree path is set to zero to match.
if { $stage == "floorplan" || $stage == "place" } {
  set lib_in [open $lib_file]
  set lines [split [read $lib_in] "\n"]
  close $lib_in
  set to_clear 0
  set cleared {}
  foreach line $lines {
    if { [regexp {timing_type : (min|max)_clock_tree_path;} $line] } {
      set to_clear 2
    } elseif { $to_clear > 0 && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line] } {
      incr to_clear -1
    }
    lappend cleared $line
  }
  set lib_out [open $lib_file w]
  puts -nonewline $lib_out [join $cleared "\n"]
  close $lib_out
}

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

set note [open $views/$name.stage a]
puts $note [format "%s %s view from %s (%s stage, database of %s)" $name $corner $::env(DFS_VIEW_SOURCE) $stage \
  [clock format [file mtime $::env(DFS_VIEW_SOURCE)] -format "%Y-%m-%d %H:%M"]]
close $note
