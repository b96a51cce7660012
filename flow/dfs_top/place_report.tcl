source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(DFS_BUILD)/reports/place_timing.txt

# setup at the slow corner, as the flow sees it and with scan_en held low as in func mode
proc slow_setup { label } {
  set slow [sta::find_scene slow]
  return [format "%-28s WNS %7.1f ps, TNS %10.1f ps" "slow corner setup, $label:" \
    [expr { [sta::worst_slack_scene $slow max] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }]]
}

set flow_summary [slow_setup "flow SDC"]
set out [open $report w]
puts $out $flow_summary
close $out
puts $flow_summary
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $report

set_case_analysis 0 [get_ports scan_en]
set func_summary [slow_setup "scan_en low"]
set out [open $report a]
puts $out "\n$func_summary"
close $out
puts $func_summary
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# top cells against the strips and channels
set block [ord::get_db_block]
set partitions {}
set partition_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getBBox]
    set box [$inst getBBox]
    set partition_area [expr { $partition_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]] }]
  }
}

set cells 0
set area 0.0
set slvt 0
set over_partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  set box [$inst getBBox]
  foreach partition $partitions {
    if { [$box xMax] > [$partition xMin] && [$box xMin] < [$partition xMax] &&
         [$box yMax] > [$partition yMin] && [$box yMin] < [$partition yMax] } {
      lappend over_partitions [$inst getName]
    }
  }
}

set core [$block getCoreArea]
set free_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $partition_area }]
set lines [list \
  [format "top cells %d, %.1f um2, SLVT %.1f%%" $cells $area [expr { 100.0 * $slvt / $cells }]] \
  [format "utilization of the strips and channels %.1f%% of %.0f um2" [expr { 100.0 * $area / $free_area }] $free_area] \
  [format "cells over a partition %d %s" [llength $over_partitions] [lrange $over_partitions 0 9]]]
set out [open $report a]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

if { [llength $over_partitions] > 0 } {
  utl::error FLW 961 "place_report: [llength $over_partitions] top cells stand over a partition"
}
