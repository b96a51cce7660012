source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session, as for the timing views
switch $::env(HANDOFF_CORNER) {
  slow { set libs $::env(SLOW_LIB_FILES) }
  typ { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libs $::env(FAST_LIB_FILES) }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# A driver with loads and no parasitics means that the SPEF is of another
# database. CTS dummy loads and unused SRAM read bits drive no load, so
# extraction writes no net for them.
proc drives_load { pin } {
  set net [$pin net]
  if { $net eq "NULL" } {
    return 0
  }
  set connected [$net connected_pin_iterator]
  set loads 0
  while { [$connected has_next] } {
    if { [[$connected next] is_load] } {
      incr loads
    }
  }
  $connected finish
  return [expr { $loads > 0 }]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
set found {}
set missing {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
    dict set found $kind $count
  } elseif { $kind eq "unannotated" && [regexp {^ (\S+)$} $line -> name] } {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || [drives_load $pin] } {
      lappend missing $name
    }
  } elseif { $kind eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name] } {
    lappend missing $name
  }
}
if { ![dict exists $found unannotated] || ![dict exists $found "partially unannotated"] } {
  error "handoff: can't read the driver counts of report_parasitic_annotation"
}
if { [llength $missing] } {
  error "handoff: [llength $missing] drivers with loads lack parasitics in $::env(HANDOFF_SPEF), first [lindex $missing 0]"
}

# netlist without taps, fill and decaps
if { [info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne "" } {
  write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
}

# mode constraints, with port budgets from the built tree as in sign-off
set ::clock_tree_built 1
foreach {name value} $::env(HANDOFF_MODE_VARS) {
  set ::$name $value
}
foreach sdc $::env(HANDOFF_MODE_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)

# The fast corner reads the SRAM views under renamed libraries, so the
# derates are written against the cell in any library.
set sdc_in [open $::env(HANDOFF_SDC)]
set text [read $sdc_in]
close $sdc_in
set any_library "get_lib_cells \{*/"
regsub -all {get_lib_cells \{[^/\}]+/} $text $any_library text
set sdc_out [open $::env(HANDOFF_SDC) w]
puts -nonewline $sdc_out $text
close $sdc_out
