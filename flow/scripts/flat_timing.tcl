set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# libraries
# the ASAP7 views warn about every timing group on an output pin
suppress_msg 1212
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_SRAM_LIBS)] {
  read_liberty $lib
}

# netlists
# a cell without a view must stop the run, not become a black box that cuts its paths
set link_make_black_boxes 0
foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_CLASSIFIER_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  read_verilog $netlist
}
link_design dfs_top

set instances {}
foreach level { dfs_slice dfs_classifier } expected { 4 1 } {
  set found [get_cells -quiet -filter "ref_name == $level"]
  if { [llength $found] != $expected } {
    error "flat_timing: dfs_top holds [llength $found] instances of $level, not $expected"
  }
  foreach instance $found {
    dict set instances [get_full_name $instance] $level
  }
}

# parasitics
# A net that crosses a partition pin keeps only the network read last, so
# the stitched file, which joins both sides of every such net, comes last.
set spef_files [dict create dfs_slice $::env(FLAT_SLICE_SPEF) dfs_classifier $::env(FLAT_CLASSIFIER_SPEF) \
  dfs_top $::env(FLAT_TOP_SPEF) stitched $::env(FLAT_STITCHED_SPEF)]
set missing {}
dict for {instance level} $instances {
  if { [dict get $spef_files $level] ne "none" } {
    read_spef -path $instance [dict get $spef_files $level]
  }
}
foreach level { dfs_slice dfs_classifier dfs_top stitched } {
  if { [dict get $spef_files $level] eq "none" } {
    lappend missing $level
  }
}
proc read_top_parasitics { spef_files } {
  foreach level { dfs_top stitched } {
    if { [dict get $spef_files $level] ne "none" } {
      read_spef [dict get $spef_files $level]
    }
  }
}
read_top_parasitics $spef_files

# constraints
# the ports' budgets count from the built trees, so at_mean_arrival in the SDC
# needs propagated clocks
set ::clock_tree_built 1
if { [info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne "" } {
  # the SDC sets the ring period only together with its own core period
  set core_period $::env(FLAT_CORE_PERIOD)
  set ring_period 5000
}
# the ECO revision sets its hold uncertainty and transition limit ahead of the SDC
foreach {variable key} {hold_uncertainty FLAT_HOLD_UNCERTAINTY max_transition FLAT_MAX_TRANSITION} {
  if { [info exists ::env($key)] && $::env($key) ne "" } {
    set $variable $::env($key)
  }
}
source $::env(FLAT_SDC_DIR)/dfs_top_$mode.sdc
set_propagated_clock [all_clocks]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# The SDC sets port loads and drivers after the top parasitics were read,
# which OpenSTA times wrongly until they are read again.
read_top_parasitics $spef_files

# annotation
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers [dict create unannotated {} partial {}]
  set kind ""
  foreach line [split $text "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count(unannotated)] } {
      set kind unannotated
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)] } {
      set kind partial
    } elseif { $kind ne "" && [regexp {^ (\S+)$} $line -> name] } {
      dict lappend drivers $kind $name
    } elseif { $kind eq "partial" && [regexp {^  \S+$} $line] } {
      # a load of the driver above without parasitics
    } elseif { [string trim $line] ne "" } {
      error "flat_timing: can't read '$line' in report_parasitic_annotation"
    }
  }
  foreach kind { unannotated partial } {
    if { ![info exists count($kind)] || $count($kind) != [llength [dict get $drivers $kind]] } {
      error "flat_timing: report_parasitic_annotation lists no $kind count or a different number of drivers"
    }
  }
  return $drivers
}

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

proc example { names } {
  if { ![llength $names] } {
    return none
  }
  set pin [sta::find_pin [lindex $names 0]]
  set net [expr { $pin eq "NULL" || [$pin net] eq "NULL" ? "none" : [get_full_name [$pin net]] }]
  return "[lindex $names 0] $net"
}

# CTS dummy loads leave their output open, and unused SRAM read bits drive
# nets without loads, so extraction writes no net for them. Each such driver
# gets a zero pi model, which can't move a figure because no path leaves it.
# A driver with a load and no parasitics stays unannotated.
set zero_wire 0
foreach name [dict get [annotation] unannotated] {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "flat_timing: report_parasitic_annotation names $name, which is not a pin"
  }
  if { ![drives_load $pin] } {
    sta::set_pi_model $pin 0 0 0
    incr zero_wire
  }
}
set drivers_left [annotation]

# drivers as report_parasitic_annotation counts them
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical -quiet *] {
  if { [$pin is_driver] && ![$pin is_hierarchical] } {
    incr drivers
  }
}

# inputs read
set lines {}
lappend lines "mode $mode" "corner $corner"
lappend lines [format "core_period_ps %.1f" [expr { [[sta::find_clock core_clk] period] * 1e12 }]]
lappend lines "top_netlist $::env(FLAT_TOP_NETLIST)" "slice_netlist $::env(FLAT_SLICE_NETLIST)" \
  "classifier_netlist $::env(FLAT_CLASSIFIER_NETLIST)"
dict for {level spef} $spef_files {
  lappend lines "${level}_spef $spef"
}
lappend lines "parasitics_missing [expr { [llength $missing] ? [join $missing ,] : "none" }]"
lappend lines "cells [sta::network_leaf_instance_count]"
lappend lines "drivers $drivers" "zero_wire_drivers $zero_wire" \
  "unannotated_drivers [llength [dict get $drivers_left unannotated]]" \
  "partially_annotated_drivers [llength [dict get $drivers_left partial]]" \
  "unannotated_example [example [dict get $drivers_left unannotated]]" \
  "partially_annotated_example [example [dict get $drivers_left partial]]"

# path figures
proc level_of { pin instances } {
  set name [get_full_name $pin]
  foreach instance [dict keys $instances] {
    if { [string match $instance/* $name] } {
      return $instance
    }
  }
  return top
}
proc path_line { key path_end instances } {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  return [format "%s %.1f %s %s %s %s" $key [expr { [$path_end slack] * 1e12 }] [level_of $start $instances] \
    [level_of $end $instances] [get_full_name $start] [get_full_name $end]]
}
proc slack_lines { prefix instances } {
  set lines {}
  foreach {check side} { setup max hold min } {
    lappend lines [format "%s%s_wns_ps %.1f" $prefix $check [expr { [sta::worst_slack_cmd $side] * 1e12 }]]
    lappend lines [format "%s%s_tns_ps %.1f" $prefix $check [expr { [sta::total_negative_slack_cmd $side] * 1e12 }]]
    lappend lines "$prefix${check}_violations [sta::endpoint_violation_count $side]"
    set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    if { $worst ne "" } {
      lappend lines [path_line $prefix${check}_worst $worst $instances]
    }
  }
  return $lines
}

# every endpoint, for the record
lappend lines {*}[slack_lines record_all_endpoints_ $instances]

# register to register
# Port paths are cut before the judged figures are taken. In one flat session
# at_mean_arrival averages the clock arrival over the registers of every level
# instead of the top's own, which shifts every port budget. Each level's port
# budgets are judged by signoff with that level's own views.
set cut_inputs [all_inputs -no_clocks]
set cut_outputs [all_outputs]
set_false_path -from $cut_inputs
set_false_path -to $cut_outputs
lappend lines "cut_input_ports [llength $cut_inputs]" "cut_output_ports [llength $cut_outputs]"
lappend lines {*}[slack_lines reg_to_reg_ $instances]

# paths between levels
set boundary [get_pins -of_objects [get_cells [dict keys $instances]]]
foreach {check side} { setup max hold min } {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 40 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if { [level_of [get_property $path_end startpoint] $instances]
         eq [level_of [get_property $path_end endpoint] $instances] } {
      continue
    }
    incr count
    lappend lines [path_line reg_to_reg_${check}_crossing_$count $path_end $instances]
    if { $count == 10 } {
      break
    }
  }
  lappend lines "reg_to_reg_${check}_crossings_listed $count"
}

lappend lines "runtime_s [expr { [clock seconds] - $started }]"
set out [open $::env(FLAT_REPORT).part w]
puts $out [join $lines "\n"]
close $out
file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
puts [join $lines "\n"]
