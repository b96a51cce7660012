set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(DFS_TRUNK_DELAY)]

# register clock pins below a trunk net, through the tree's buffers
proc registers_below { net_name } {
  set block [ord::get_db_block]
  set pins {}
  set pending [list [$block findNet $net_name]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { ![$master isBlock] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set total 0.0
  foreach name $pins {
    set total [expr { $total + [get_property [get_pins $name] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# mean of the max_clock_tree_path values in a partition's slow view
proc view_insertion { master } {
  set file [open $::env(DFS_VIEWS)/${master}_slow.lib]
  set text [read $file]
  close $file
  set values {}
  foreach block [regexp -all -inline {max_clock_tree_path;[^\}]*\}[^\}]*\}} $text] {
    foreach {match value} [regexp -all -inline {values\("([0-9.]+)"\)} $block] {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    utl::error FLW 951 "cts_post: no max_clock_tree_path in the slow view of $master"
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# delay buffers ahead of a tree's root while each one brings its registers'
# mean arrival closer to the target
proc balance { root_name pins target } {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set gap [expr { $target - [mean_arrival $pins] }]
  for { set count 0 } { $count < 24 && $gap > $::env(DFS_TRUNK_TOLERANCE) } { incr count } {
    set input [$root findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $::delay_master ${root_name}_delay_$count]
    set delayed [odb::dbNet_create $block ${root_name}_delayed_$count]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_gap [expr { $target - [mean_arrival $pins] }]
    if { abs($new_gap) >= abs($gap) } {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set gap $new_gap
  }
  puts [format "cts_post: %d delay buffers ahead of %s, mean arrival at SS %.1f ps, target %.1f ps" $count \
    $root_name [mean_arrival $pins] $target]
}

# The partitions' registers are the target: each partition's clock pin
# arrival plus the insertion delay of its view. The north strip's registers
# are fed up the channel and the south strip's from the trunk, and each group
# is delayed ahead of its own root to meet that target.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
    set total [expr { $total + $arrival + [view_insertion [$master getName]] }]
    incr partitions
  }
}
set target [expr { $total / $partitions }]
foreach iterm [[$block findNet clk_south_regs] getITerms] {
  if { [$iterm isOutputSignal] } {
    set south_root [[$iterm getInst] getName]
  }
}
balance clk_trunk_north [registers_below clk_north] $target
balance $south_root [registers_below clk_south_regs] $target
detailed_placement

source $::env(DFS_SCRIPTS)/cts_post.tcl
