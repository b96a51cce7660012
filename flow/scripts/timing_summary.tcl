# input pins on clock nets (register and macro clock pins, tree buffers and
# gates), as {slew pin} pairs, worst first; the slew is the worst of the
# loaded corners, which is the slow one (SS)
proc clock_pin_slews {} {
  set pairs {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if { $pin == "NULL" || $pin == "" } {
        utl::error FLW 974 "timing summary: no timing pin for $name"
      }
      lappend pairs [list [get_property $pin slew_max] $name]
    }
  }
  return [lsort -real -decreasing -index 0 $pairs]
}

proc write_timing_summary { path stage } {
  set out [open $path w]
  puts $out "$stage, times in ps"
  puts $out ""

  # slack per corner
  puts $out [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set row {}
    foreach side { max min } {
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" $name {*}$row]
  }
  puts $out [format "violating endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

  # cells
  set cells 0
  set area 0.0
  set slvt 0
  set clock_buffers 0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in { CORE_WELLTAP CORE_SPACER } } {
      continue
    }
    set cell_area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    incr cells
    set area [expr { $area + $cell_area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]] } {
      incr clock_buffers
    } elseif { [string match hold* [$inst getName]] } {
      incr hold_buffers
      set hold_area [expr { $hold_area + $cell_area }]
    }
  }
  puts $out [format "cells %d (%.1f um2), SLVT %.1f%%, clock tree %d, hold buffers %d (%.1f%% of cell area)" \
    $cells $area [expr { 100.0 * $slvt / $cells }] $clock_buffers $hold_buffers [expr { 100.0 * $hold_area / $area }]]

  # register clock pins
  set clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set clock_slew [expr { max($clock_slew, [get_property $pin slew_max]) }]
  }
  puts $out [format "worst slew at a register clock pin %.1f" $clock_slew]
  set pins [clock_pin_slews]
  if { [llength $pins] == 0 } {
    utl::error FLW 973 "timing summary: no clock-net load pin found"
  }
  lassign [lindex $pins 0] worst worst_pin
  lassign [lindex $pins 1] next next_pin
  puts $out [format "worst clock-pin slew at SS %.1f at %s; next %.1f at %s; %d clock-net load pins" \
    $worst $worst_pin $next $next_pin [llength $pins]]
  puts $out ""
  close $out

  # clock per corner
  foreach name [sta::scenes] {
    set out [open $path a]
    puts $out "clock tree at $name"
    close $out
    sta::redirect_file_append_begin $path
    report_clock_latency -scenes $name -digits 1
    report_clock_skew -setup -scenes $name -digits 1
    report_clock_skew -hold -scenes $name -digits 1
    sta::redirect_file_end
  }

  # limits and worst paths
  sta::redirect_file_append_begin $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  sta::redirect_file_end
}
