source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DFS_SCRIPTS)/post_route_figures.tcl
set start_time [clock seconds]

# database, both corners and the parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(POST_ROUTE_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

# fill cells out
set block [ord::get_db_block]
set spacers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr spacers
  }
}
remove_fillers

# parasitics as in the post-route stage
# The global route estimate goes under the extraction, so nets that the repair
# changes are estimated from their incremental global routes, as the stage
# estimates them before it routes.
global_route -start_incremental
utl::teeStringBegin
estimate_parasitics -global_routing
set estimate_log [utl::teeStringEnd]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(POST_ROUTE_SPEF)
}
post_route_constraints

set figures [timing_figures before]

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
set before [logic_cells $block]
set before_masters {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# nets without a global route, left out as in the stage
set unrouted_nets {}
foreach {line name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $estimate_log] {
  dict set unrouted_nets $name 1
}
# nets on which the repair stopped an earlier session (RSZ-0074), as in the stage
if { [info exists ::env(POST_ROUTE_TREE_NETS)] && $::env(POST_ROUTE_TREE_NETS) ne "" } {
  set file [open $::env(POST_ROUTE_TREE_NETS)]
  foreach name [split [read $file] "\n"] {
    if { $name eq "" } {
      continue
    }
    if { [$block findNet $name] eq "NULL" } {
      error "eco_trial: RSZ-0074 net $name is not in this block"
    }
    dict set unrouted_nets $name 1
  }
  close $file
}
foreach name [dict keys $unrouted_nets] {
  set_dont_touch [get_nets $name]
}

# clock tree held in place
# Its nets are dont_touch. Its cells are not, because the slew repair may
# still buffer a clock gate's enable.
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

# repair: slew, setup, hold, as in flow/scripts/post_route.tcl
repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -verbose

# port buffers upsized to the target, as in the stage
set slew_target [expr { $::max_transition * (1.0 - $::env(POST_ROUTE_SLEW_MARGIN) / 100.0) }]
set port_buffers_upsized 0
set output_ports {}
if { [info exists ::env(POST_ROUTE_PORT_BUFFERS)] && $::env(POST_ROUTE_PORT_BUFFERS) == 1 } {
  set output_ports [get_ports -filter "direction == output"]
}
foreach port $output_ports {
  set pin [sta::get_port_pin $port]
  if { [get_property $pin slew_max] <= $slew_target } {
    continue
  }
  set driver "NULL"
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![regexp {^BUFx[0-9]+f?(_.*)$} [[$driver getMaster] getName] -> suffix] } {
    continue
  }
  foreach size {BUFx3 BUFx4 BUFx4f BUFx6f BUFx8} {
    if { [[$driver getMaster] getName] eq "$size$suffix" } {
      continue
    }
    replace_cell [$driver getName] $size$suffix
    incr port_buffers_upsized
    if { [get_property $pin slew_max] <= $slew_target } {
      break
    }
  }
}
puts "eco_trial: $port_buffers_upsized port buffer sizes tried against the $slew_target ps target"

# setup with the held ports low, then hold
set setup_held {}
if { [info exists ::env(POST_ROUTE_SETUP_HELD)] && $::env(POST_ROUTE_SETUP_HELD) ne "" } {
  set setup_held [get_ports $::env(POST_ROUTE_SETUP_HELD)]
  set_case_analysis 0 $setup_held
}
if { ![info exists ::env(POST_ROUTE_SKIP_SETUP)] || $::env(POST_ROUTE_SKIP_SETUP) != 1 } {
  repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -verbose
}
if { [llength $setup_held] > 0 } {
  unset_case_analysis $setup_held
}
repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) \
  -verbose

set figures [dict merge $figures [timing_figures repaired]]

# legalize new and resized cells only
# Old cells that the repair left alone are locked, because a free detailed
# placement moved 3.8% of the top.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName] } {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

set figures [dict merge $figures [timing_figures after]]
report_checks -path_delay max -group_path_count 10 -format end

# Setup is judged again with the held ports low, as in the stage's setup
# repair and in sign-off, which never times scan_en free (functional mode
# holds it low, shift mode high at 10 ns). Free, the top's u_lane_capture SE
# pins read up to -6.1 ps after the repair.
if { [llength $setup_held] > 0 } {
  set_case_analysis 0 $setup_held
  dict for {key value} [timing_figures held] {
    if { [string match setup_* $key] } {
      dict set figures $key $value
    }
  }
  unset_case_analysis $setup_held
}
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
puts $report "database $::env(POST_ROUTE_ODB)"
puts $report "spef $::env(POST_ROUTE_SPEF)"
puts $report "sdc $::env(POST_ROUTE_SDC)"
puts $report "corners [sta::scenes]"
puts $report "hold_uncertainty_ps $::env(POST_ROUTE_HOLD_UNCERTAINTY)"
puts $report "max_transition_ps $::env(POST_ROUTE_MAX_SLEW)"
puts $report "slew_margin_percent $::env(POST_ROUTE_SLEW_MARGIN)"
puts $report "setup_margin_ps $::env(POST_ROUTE_SETUP_MARGIN)"
puts $report "hold_margin_ps $::env(POST_ROUTE_HOLD_MARGIN)"
puts $report "setup_held [expr { [llength $setup_held] ? $::env(POST_ROUTE_SETUP_HELD) : "none" }]"
puts $report "port_buffer_sizes_tried $port_buffers_upsized"
puts $report "routed no"
puts $report "not_run fill, global and detailed route of the changed nets, extraction, antenna repair, signoff"
puts $report "parasitics_after extracted, incremental global route estimate on changed nets"
puts $report "nets_without_global_route [dict size $unrouted_nets] [dict keys $unrouted_nets]"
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
write_figures $report $figures
puts $report "run_time_s [expr { [clock seconds] - $start_time }]"
close $report
