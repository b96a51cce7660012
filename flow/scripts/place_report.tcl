source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(DFS_BUILD)/reports/place_timing.txt

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { ![$master isBlock] } {
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set summary [format "cells %d, SLVT %.1f%%, utilization %.1f%% of the core, %d setup violations" $cells \
  [expr { 100.0 * $slvt / $cells }] [expr { 100.0 * $area / $core_area }] [sta::endpoint_violation_count max]]
set out [open $::env(DFS_BUILD)/reports/place_summary.txt w]
puts $out $summary
close $out
puts $summary
