# Hold repair puts its delay where the violating paths meet, so every other
# load of that net pays it in setup: in run 41 the report data registers
# carried 70 ps at SS on rpt_ready for the sake of rpt_valid and count_q[2].
# Hold buffers that feed a load short of the setup margin are taken out, and
# the hold misses that this leaves are mended with delay cells in front of the
# missing endpoints alone, while their own setup allows. This runs in a
# session of its own between global and detailed routing, because removing
# buffers in the global route step's session crashed the timer.

proc hold_split_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc hold_split_route { } {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(DFS_SCRIPTS)/global_route_pre.tcl
source $::env(DFS_TOP_FLOW)/global_route_pre.tcl
source $::env(DFS_SCRIPTS)/timing_summary.tcl
estimate_parasitics -global_routing

set block [ord::get_db_block]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cell [lindex [get_lib_cells $::env(DFS_HOLD_DELAY_CELL)] 0]

# hold buffers on paths short of the setup margin
set removed 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set names {}
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] } {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [get_property [hold_split_pin $iterm] slack_max] < $setup_margin } {
        lappend names [$inst getName]
        break
      }
    }
  }
  if { [llength $names] == 0 } {
    break
  }
  global_route -start_incremental
  remove_buffers {*}$names
  hold_split_route
  incr removed [llength $names]
}

# delay cells at the endpoints left under the hold margin
set added 0
for { set pass 1 } { $pass <= 6 } { incr pass } {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  # path ends go stale once anything is timed again
  set pins {}
  foreach end $ends {
    lappend pins [$end pin]
  }
  set iterms {}
  foreach pin $pins {
    if { [get_property $pin slack_max] >= $setup_margin + $::env(DFS_HOLD_DELAY_SS) } {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
  }
  global_route -start_incremental
  # insert_buffer legalizes each delay cell, and its legalizer crashed
  # (SIGFPE in pointOffMacro) until a detailed placement had set it up, as
  # the removal above does only when it removes a buffer; on the legal
  # placement it moves nothing
  detailed_placement
  set inserted 0
  foreach iterm $iterms {
    if { $iterm == "NULL" } {
      continue
    }
    set pin [hold_split_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_end_$added -net_name hold_end_net_$added
    incr added
    incr inserted
  }
  hold_split_route
  if { $inserted == 0 } {
    break
  }
}
set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
puts [format "hold_split: %d hold buffers on setup-critical paths removed, %d delay cells at endpoints, %d endpoints under the %s ps hold margin" \
  $removed $added [llength $ends] $hold_margin]

write_timing_summary $::env(DFS_BUILD)/reports/hold_split_timing.txt "after global route and the hold buffers' move to endpoints"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
