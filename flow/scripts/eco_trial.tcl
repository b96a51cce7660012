source $::env(SCRIPTS_DIR)/util.tcl
set start_time [clock seconds]

# database, both corners and the extraction
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

# The placement estimate is loaded first and the extraction read over it, so
# nets that the repair changes are estimated again from placement while every
# other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# ECO revision constraints
set ::clock_tree_built 1
set max_transition 90
source $::env(ECO_SDC)
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]

proc timing_figures { when } {
  set figures {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    dict set figures setup_wns_${name}_${when}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_wns_${name}_${when}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set figures setup_violations_$when [sta::endpoint_violation_count max]
  dict set figures hold_violations_$when [sta::endpoint_violation_count min]

  # worst slew on data pins, both corners
  set worst 0.0
  set worst_pin none
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  foreach pin $pins {
    if { [sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  dict set figures worst_slew_${when}_ps $worst
  dict set figures worst_slew_pin_$when $worst_pin
  dict set figures slew_violations_$when [sta::max_slew_violation_count]
  return $figures
}

proc logic_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in { CORE_WELLTAP CORE_SPACER }
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

set figures [timing_figures before]
set block [ord::get_db_block]
set before [logic_cells $block]

# clock tree held in place
# Its nets are dont_touch and its buffers, gates and dummy loads (clkload*) are
# locked. The cells are not dont_touch, because the slew repair may still
# buffer a clock gate's enable.
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] || !([$master isSequential] || [$master isBlock]) } {
      dict set clock_cells [$inst getName] 1
    }
  }
}
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# repair
set spacers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr spacers
  }
}
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Old cells that the repair left alone are locked while the new and resized
# ones are legalized, because a free detailed placement moved 3.8% of the top.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set figures [dict merge $figures [timing_figures after]]
set after [logic_cells $block]

# changes against the routed database
set added 0
set removed 0
set resized 0
set moved 0
set resized_and_moved 0
set clock_changed 0
set changes [open $::env(ECO_CHANGES) w]
dict for {name place} $after {
  if { ![dict exists $before $name] } {
    incr added
    puts $changes "added $name [lindex $place 0]"
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  lassign $place master x y
  set is_resized [expr { $master ne $old_master }]
  set is_moved [expr { $x != $old_x || $y != $old_y }]
  incr resized $is_resized
  incr moved $is_moved
  if { $is_resized && $is_moved } {
    incr resized_and_moved
  }
  if { ($is_resized || $is_moved) && [dict exists $clock_cells $name] } {
    incr clock_changed
  }
  if { $is_resized } {
    puts $changes "resized $name $old_master $master"
  }
  if { $is_moved } {
    puts $changes [format "moved %s %.3f %.3f" $name [ord::dbu_to_microns [expr { $x - $old_x }]] \
      [ord::dbu_to_microns [expr { $y - $old_y }]]]
  }
}
dict for {name place} $before {
  if { ![dict exists $after $name] } {
    incr removed
    puts $changes "removed $name [lindex $place 0]"
  }
}
close $changes

# report
set cells [dict size $before]
set report [open $::env(ECO_REPORT) w]
puts $report "design [current_design]"
puts $report "database $::env(ECO_ODB)"
puts $report "spef $::env(ECO_SPEF)"
puts $report "corners [sta::scenes]"
puts $report "hold_uncertainty_ps 10"
puts $report "max_transition_ps 90"
puts $report "slew_margin_percent $::env(ECO_SLEW_MARGIN)"
puts $report "hold_margin_ps $::env(ECO_HOLD_MARGIN)"
puts $report "routed no"
puts $report "not_run global and detailed route of the changed nets, extraction, fill, antenna repair, signoff"
puts $report "parasitics_after extracted, placement estimate on changed nets"
puts $report "logic_cells $cells"
puts $report "clock_tree_cells [dict size $clock_cells]"
puts $report "spacers_removed $spacers"
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_resized_and_moved $resized_and_moved"
puts $report "clock_tree_cells_changed $clock_changed"
puts $report [format "added_resized_percent %.3f" [expr { 100.0 * ($added + $resized) / $cells }]]
puts $report [format "moved_percent %.3f" [expr { 100.0 * $moved / $cells }]]
puts $report "added_resized_limit_percent 4"
puts $report "moved_limit_percent 2"
dict for {key value} $figures {
  if { [string is double -strict $value] && ![string is integer -strict $value] } {
    set value [format %.1f $value]
  }
  puts $report "$key $value"
}
puts $report "run_time_s [expr { [clock seconds] - $start_time }]"
close $report
