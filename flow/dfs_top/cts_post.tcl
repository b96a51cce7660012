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

# leaves no longer than the span limit
# The tree builder clusters the strips' sparse registers by count, and one
# leaf reached over 100 um of the south strip. A leaf whose registers spread
# wider is cut along its longer side, and every part after the first gets a
# copy of the leaf buffer at its centre. The tree builder's dummy loads go
# with their part, and the wire buffers of its net repair are taken out of
# the leaf first.
# A part is fed from the node of the parent's level nearest to it, so that it
# keeps the leaf's depth in the tree. In a rebuild of release 1.1 a part was
# fed from the leaf's own parent 52 um away, whose other seven loads lay
# within 15 um, and its input read 94.9 ps at SS, over the ECO's 90 ps. Where
# even the nearest node of that level lies farther than the tree builder's
# buffer distance, the part gets a repeater halfway to it.
proc split_leaf { net limit } {
  set block [ord::get_db_block]

  # wire buffers that the tree builder's net repair hung on the leaf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match wire* [$inst getName]] } {
      set behind [[$inst findITerm Y] getNet]
      foreach load [$behind getITerms] {
        if { [$load getInst] != $inst } {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $behind
    }
  }

  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2 } {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  if { max($width, $height) <= $limit } {
    return 0
  }
  set ordered [lsort -command [list compare_along $axis] $sinks]
  set parts {}
  set part {}
  set start ""
  foreach iterm $ordered {
    set position [lindex [[$iterm getInst] getLocation] $axis]
    if { $start != "" && $position - $start > $limit } {
      lappend parts $part
      set part {}
      set start ""
    }
    if { $start == "" } {
      set start $position
    }
    lappend part $iterm
  }
  lappend parts $part
  set feed [[$driver findITerm A] getNet]
  set feeds [feeds_of_level $feed]
  set master [$driver getMaster]
  set index 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $part] }]
    set y [expr { $sum_y / [llength $part] }]
    if { $index == 0 } {
      $driver setLocation $x $y
    } else {
      set buffer [odb::dbInst_create $block $master [$driver getName]_part_$index]
      set output [odb::dbNet_create $block [$net getName]_part_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [part_feed $feeds $x $y [$buffer getName] $master]
      [$buffer findITerm Y] connect $output
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr index
  }
  return [expr { [llength $parts] - 1 }]
}

# the nets of a tree level: those driven by buffers fed from the same net as
# the driver of this one, or only this net at a tree's root
proc feeds_of_level { net } {
  set parent_driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent_driver [$iterm getInst]
    }
  }
  if { $parent_driver == "NULL" || ![string match BUF* [[$parent_driver getMaster] getName]] } {
    return [list $net]
  }
  set grandparent [[$parent_driver findITerm A] getNet]
  set nets {}
  foreach iterm [$grandparent getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && [$output getSigType] == "CLOCK" } {
        lappend nets $output
      }
    }
  }
  return $nets
}

# the net of a level whose driver is nearest to (x, y), through a repeater
# halfway to it where that is farther than the tree's buffer distance
proc part_feed { feeds x y name master } {
  set block [ord::get_db_block]
  set best "NULL"
  set best_distance 0
  foreach net $feeds {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] feed_x feed_y
        set distance [expr { abs($feed_x - $x) + abs($feed_y - $y) }]
        if { $best == "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
          set best_x $feed_x
          set best_y $feed_y
        }
      }
    }
  }
  set reach [ord::microns_to_dbu $::env(DFS_SPLIT_FEED_REACH)]
  if { $best_distance <= $reach } {
    puts [format "cts_post: %s fed from %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
    return $best
  }
  set repeater [odb::dbInst_create $block $master ${name}_repeater]
  set output [odb::dbNet_create $block ${name}_feed]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $best
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr { ($best_x + $x) / 2 }] [expr { ($best_y + $y) / 2 }]
  $repeater setPlacementStatus PLACED
  puts [format "cts_post: %s fed from %s, %.1f um away, through a repeater" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  return $output
}

proc compare_along { axis a b } {
  return [expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }]
}

set limit [ord::microns_to_dbu $::env(DFS_LEAF_SPAN)]
set added 0
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [string match clknet_*leaf* [$net getName]] } {
    set parts [split_leaf $net $limit]
    if { $parts > 0 } {
      incr split
      incr added $parts
    }
  }
}
puts "cts_post: $split leaves wider than $::env(DFS_LEAF_SPAN) um split, $added leaf buffers added"

# The partitions' registers are the target: each partition's clock pin
# arrival plus the insertion delay of its view. The north strip's registers
# are fed up the channel and the south strip's from the trunk, and each group
# is delayed ahead of its own root to meet that target.
# The clock port's buffer is only put in later, by the shared hook. Until then
# the SDC's small driving cell drives the whole trunk, which made the branches
# read 86 ps late and unevenly, so the port is driven by that buffer meanwhile.
set_driving_cell -lib_cell $::env(DFS_CLOCK_PORT_BUFFER) -pin Y [get_ports core_clk]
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
balance clk_trunk_north [registers_below clk_north] $target
# The column's branch carries more wire than the others, so it falls behind
# them at FF, where cell delays shrink and wire delays do not. It is set
# DFS_WEST_LEAD ahead at SS, which its inputs' 270 ps of setup slack allows.
balance clk_trunk_west [registers_below clk_west] [expr { $target - $::env(DFS_WEST_LEAD) }]
balance clk_trunk_south_regs [registers_below clk_south_regs_root] $target

# A tap kept for registers that have no other tap near them has no tree below
# it, so in run 41 the ring node's cfg_out_valid was clocked 57.8 ps ahead of
# the port registers' mean at SS. Such a tap is delayed to its strip's target.
foreach net [$block getNets] {
  if { ![regexp {^clk_(south|west)_tap_[0-9]+$} [$net getName] -> strip] } {
    continue
  }
  set pins [registers_below [$net getName]]
  if { [llength $pins] == 0 || [llength $pins] >= $::env(DFS_TAP_MIN_SINKS) } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tap_target [expr { $strip == "west" ? $target - $::env(DFS_WEST_LEAD) : $target }]
      balance [[$iterm getInst] getName] $pins $tap_target
    }
  }
}
detailed_placement

source $::env(DFS_SCRIPTS)/cts_post.tcl
