source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if { [info exists ::env(DFS_CHECK_DB)] } {
  set check_db $::env(DFS_CHECK_DB)
} else {
  set check_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
read_db $check_db
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

# a constraint that matches nothing is an error here, not a warning
set ::sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  proc ::$command { args } [string map [list @ $command] {
    set result [::sta::@ {*}$args]
    if { [llength $result] == 0 && "-quiet" ni $args } {
      lappend ::sdc_misses "@ $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
foreach miss $::sdc_misses {
  fail "constraint matches nothing: $miss"
}
puts "constraints: [llength $::sdc_misses] queries match nothing in [file tail $::env(SDC_FILE)]"

# unconstrained endpoints
set unconstrained_report $::env(DFS_BUILD)/reports/ci_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_report
set stream [open $unconstrained_report]
set text [read $stream]
close $stream
if { [regexp {There are (\d+) unconstrained endpoints} $text -> count] } {
  fail "$count unconstrained endpoints, listed in $unconstrained_report"
} else {
  puts "endpoints: none unconstrained"
}

# macros inside the core, fixed, and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# every supply pin on a net, and every net reaching the grid
# cells added since the floorplan get their supplies from the grid's connection rules only at routing
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr floating
      if { $floating <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if { $floating > 10 } {
  fail "[expr { $floating - 10 }] more supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if { [$block findNet $net_name] == "NULL" } {
    fail "supply net $net_name does not exist"
    continue
  }
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail "supply net $net_name: $message"
  } else {
    puts "supply: $net_name connected"
  }
}

if { $failures > 0 } {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: passed"
