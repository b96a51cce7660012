source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DFS_SCRIPTS)/post_route_figures.tcl
set start_time [clock seconds]

# database, both corners and the parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(POST_ROUTE_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

# Extraction must not run in this session. It rewrites every routed wire of
# the block and drops the router's patches, after which detailed_route meets
# violations on every net. post_route_extract.tcl extracts in its own session.
set spef $::env(POST_ROUTE_SPEF)

# fill cells out
set block [ord::get_db_block]
set spacers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr spacers
  }
}
remove_fillers

# The global route estimate goes under the extraction, so nets that the repair
# changes are estimated again from their incremental global routes and every
# other net keeps its extracted parasitics. The incremental global route must
# start before the repair, or the nets that it adds get no guides.
global_route -start_incremental
utl::teeStringBegin
estimate_parasitics -global_routing
set estimate_log [utl::teeStringEnd]
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

# The SDC is read after the SPEF, because its port delays count from the
# clock arrivals that it measures.
post_route_constraints

set figures [timing_figures before]

# state before the repair
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Counts are kept against the level's routed database, which the first round
# records, so that a second round on the first one's output adds up.
proc is_logic { master } {
  return [expr { !([$master isBlock] || [$master getType] in { CORE_WELLTAP CORE_SPACER }
                   || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]) }]
}

if { [file exists $::env(POST_ROUTE_BASELINE)] } {
  set file [open $::env(POST_ROUTE_BASELINE)]
  set baseline [read $file]
  close $file
} else {
  set baseline {}
  foreach inst [$block getInsts] {
    if { [is_logic [$inst getMaster]] } {
      dict set baseline [$inst getName] [lrange [dict get $before_insts [$inst getName]] 0 3]
    }
  }
  set file [open $::env(POST_ROUTE_BASELINE) w]
  puts $file $baseline
  close $file
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# On a database that this stage wrote, the estimator can miss a global route
# to the pin of a cell that an earlier round resized and moved (EST-0026), and
# repair_design then stops on that net (RSZ-0074). Such nets keep their
# wires and are left out of the repair.
set unrouted_nets {}
foreach {line name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $estimate_log] {
  dict set unrouted_nets $name 1
}
# The estimator does not always warn: on the top's ECO revision of one build,
# repair_design stopped with RSZ-0074 on net8850 (a global route to 13 of its
# 14 pins) with no EST-0026 before it. The round then starts again in a fresh
# session with the nets that stopped earlier sessions named in
# POST_ROUTE_TREE_NETS, which is set only then.
if { [info exists ::env(POST_ROUTE_TREE_NETS)] && $::env(POST_ROUTE_TREE_NETS) ne "" } {
  set file [open $::env(POST_ROUTE_TREE_NETS)]
  foreach name [split [read $file] "\n"] {
    if { $name eq "" } {
      continue
    }
    if { [$block findNet $name] eq "NULL" } {
      error "post_route: RSZ-0074 net $name is not in this block"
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
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  dict set clock_nets [$net getName] 1
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] || !([$master isSequential] || [$master isBlock]) } {
      dict set clock_cells [$inst getName] 1
    }
  }
}

# repair: slew, setup, hold
repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -verbose

# A port buffer that stands away from its pin is left over the target by
# repair_design (the top's output1687, 33 um from rpt_data[44], at 92.1 ps
# in its ECO revision), so where POST_ROUTE_PORT_BUFFERS is 1 it is upsized
# until the port meets the target.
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
puts "post_route: $port_buffers_upsized port buffer sizes tried against the $slew_target ps target"

# The top's flow SDC times scan_en, which sign-off holds by case analysis, and
# a setup repair on those paths stopped with GRT-0013. The ports named in
# POST_ROUTE_SETUP_HELD are held low for the setup repair alone, and
# POST_ROUTE_SKIP_SETUP=1 leaves it out.
set setup_held {}
if { [info exists ::env(POST_ROUTE_SETUP_HELD)] && $::env(POST_ROUTE_SETUP_HELD) ne "" } {
  set setup_held [get_ports $::env(POST_ROUTE_SETUP_HELD)]
  set_case_analysis 0 $setup_held
}
# No buffer is removed on the routed database: the slew repair above has
# already run, and a removed buffer joins two routed nets into one long wire.
# In run 60 the setup repair removed place10622 and left 140 um from a BUFx6f
# to one INVx2 (_5210_/A at 215 ps after the repair, 165.6 ps extracted,
# against 120 ps), which failed the top's sign-off.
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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name]
       && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before_insts [$inst getName]] 4]
}
check_placement -verbose

# Decap cells carry M1 obstructions, so the rows are filled again before
# detailed routing, as in the route stage.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# cells moved or swapped in this round
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_insts $name]
       || [lrange [dict get $before_insts $name] 0 3] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] \
         [$inst getOrient]] } {
    dict set touched $name 1
  }
}

# changes against the level's routed database, over every round
set added 0
set removed 0
set resized 0
set moved 0
set clock_changed 0
set changes [open $::env(POST_ROUTE_CHANGES) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_logic $master] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $baseline $name] } {
    incr added
    puts $changes "added $name [$master getName]"
    continue
  }
  lassign [dict get $baseline $name] old_master old_x old_y old_orient
  lassign [$inst getLocation] x y
  set is_resized [expr { [$master getName] ne $old_master }]
  set is_moved [expr { $x != $old_x || $y != $old_y || [$inst getOrient] ne $old_orient }]
  incr resized $is_resized
  incr moved $is_moved
  if { ($is_resized || $is_moved) && [dict exists $clock_cells $name] } {
    incr clock_changed
  }
  if { $is_resized } {
    puts $changes "resized $name $old_master [$master getName]"
  }
  if { $is_moved } {
    puts $changes [format "moved %s %.3f %.3f" $name [ord::dbu_to_microns [expr { $x - $old_x }]] \
      [ord::dbu_to_microns [expr { $y - $old_y }]]]
  }
}
dict for {name place} $baseline {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
    puts $changes "removed $name [lindex $place 0]"
  }
}
set logic_cells [dict size $baseline]

# Only nets whose pins changed or moved lose their wires. The router then
# connects them from the incremental guides and keeps every other wire.
set rerouted 0
set clock_rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      if { [dict exists $touched [[$iterm getInst] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { !$changed } {
    continue
  }
  incr rerouted
  if { [dict exists $clock_nets $name] } {
    incr clock_rerouted
  }
  puts $changes "rerouted $name"
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# nets that stopped an earlier session of this round with DRT-1231
set access_nets {}
if { [info exists ::env(POST_ROUTE_ACCESS_NETS)] && $::env(POST_ROUTE_ACCESS_NETS) ne "" } {
  set file [open $::env(POST_ROUTE_ACCESS_NETS)]
  foreach name [split [read $file] "\n"] {
    if { $name ne "" } {
      lappend access_nets $name
    }
  }
  close $file
}
foreach name $access_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "post_route: DRT-1231 net $name is not in this block"
  }
  puts $changes "rerouted_access $name"
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# last resort, every signal wire goes and the router works from the guides
# Clock nets keep their wires, so the tree's timing stays as built.
set reroute_all [expr { [info exists ::env(POST_ROUTE_REROUTE_ALL)] && $::env(POST_ROUTE_REROUTE_ALL) == 1 }]
set signal_wires_destroyed 0
if { $reroute_all } {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr signal_wires_destroyed
    }
  }
}
close $changes

# The guides of a dense level can overflow in places from the start, and the
# incremental route then stops (GRT-0116) where detailed routing still
# closes. Congestion is allowed here and the router's markers decide.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route.rpt

# detailed route
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/post_route_drc.rpt
set route_log $::env(LOG_DIR)/post_route_drt.log
lappend route_args -output_drc $drc_report -verbose 1

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair never touched. A second detailed_route in this session would
# start from the half-done state of the first (its markers carried over, 1,426
# left on the classifier), so the named nets are written out for the make
# fragment, which starts the round again in a fresh session.
file delete -force $drc_report
utl::teeFileBegin $route_log
set failed [catch { detailed_route {*}$route_args } message]
utl::teeFileEnd
if { $failed } {
  set log [open $route_log]
  set text [read $log]
  close $log
  set stop_nets {}
  foreach line [split $text "\n"] {
    if { ![string match {*DRT-1231*} $line] } {
      continue
    }
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      error "post_route: unparsed router line: $line"
    }
    set net NULL
    if { [regexp {^PIN/(.+)$} $pin -> term_name] } {
      set bterm [$block findBTerm $term_name]
      if { $bterm ne "NULL" } {
        set net [$bterm getNet]
      }
    } elseif { [regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name] } {
      set inst [$block findInst $inst_name]
      if { $inst ne "NULL" && [$inst findITerm $term_name] ne "NULL" } {
        set net [[$inst findITerm $term_name] getNet]
      }
    }
    if { $net eq "NULL" || [$net isSpecial] } {
      error "post_route: DRT-1231 pin $pin is on no signal net of this block"
    }
    if { [lsearch -exact $stop_nets [$net getName]] < 0 } {
      lappend stop_nets [$net getName]
    }
  }
  if { $stop_nets eq {} } {
    error "post_route: detailed_route failed: $message"
  }
  set file [open $::env(POST_ROUTE_ACCESS_STOP) w]
  puts $file [join $stop_nets "\n"]
  close $file
  error "post_route: detailed_route stopped with DRT-1231 on [join $stop_nets]"
}

set markers 0
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
}
close $drc
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/post_route_antennas.log]

global_connect
if { ![design_is_routed] } {
  error "post_route: the design has unrouted nets"
}
write_db $::env(POST_ROUTE_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(POST_ROUTE_OUTPUT)].sdc

# report
set report [open $::env(POST_ROUTE_REPORT) w]
puts $report "design [current_design]"
puts $report "database $::env(POST_ROUTE_ODB)"
puts $report "spef $spef"
puts $report "corners [sta::scenes]"
puts $report "hold_uncertainty_ps [expr { $::env(POST_ROUTE_HOLD_UNCERTAINTY) eq "" ? "sdc" : $::env(POST_ROUTE_HOLD_UNCERTAINTY) }]"
puts $report "max_transition_ps [expr { $::env(POST_ROUTE_MAX_SLEW) eq "" ? "sdc" : $::env(POST_ROUTE_MAX_SLEW) }]"
puts $report "slew_margin_percent $::env(POST_ROUTE_SLEW_MARGIN)"
puts $report "setup_margin_ps $::env(POST_ROUTE_SETUP_MARGIN)"
puts $report "hold_margin_ps $::env(POST_ROUTE_HOLD_MARGIN)"
puts $report "logic_cells $logic_cells"
puts $report "clock_tree_cells [dict size $clock_cells]"
puts $report "spacers_removed $spacers"
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "clock_tree_cells_changed $clock_changed"
puts $report [format "added_percent %.3f" [expr { 100.0 * $added / $logic_cells }]]
puts $report [format "resized_percent %.3f" [expr { 100.0 * $resized / $logic_cells }]]
puts $report [format "moved_percent %.3f" [expr { 100.0 * $moved / $logic_cells }]]
puts $report "nets_rerouted $rerouted"
puts $report "clock_nets_rerouted $clock_rerouted"
puts $report "nets_without_global_route [dict size $unrouted_nets] [dict keys $unrouted_nets]"
puts $report "access_point_nets_rerouted [llength $access_nets] [join $access_nets]"
puts $report "signal_wires_destroyed $signal_wires_destroyed"
puts $report "route_attempts [expr { [info exists ::env(POST_ROUTE_ATTEMPT)] ? $::env(POST_ROUTE_ATTEMPT) : 1 }]"
puts $report "drc_markers $markers"
puts $report "antenna_nets $antenna_nets"
write_figures $report $figures
puts $report "route_run_time_s [expr { [clock seconds] - $start_time }]"
close $report
