# The top holds no SRAM, so the shared post-tree hook finds no clock pin to move.
set ::sram_clock_pins {}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin [$port getBBox]
set port_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set ::trunk_master [[ord::get_db] findMaster $::env(DFS_TRUNK_BUFFER)]

proc trunk_buffer { name x y input output_name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { $x - [$::trunk_master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  return $output
}

# A binary tree of trunk buffers along a strip, each one halfway along the
# part of the strip that it serves, so that every tap is reached over the same
# wire length. Returns the tap nets, which the tree builder works below.
proc strip_taps { name axis low high across levels input } {
  set nets [list $input]
  set bounds [list [list $low $high]]
  for { set level 1 } { $level <= $levels } { incr level } {
    set next_nets {}
    set next_bounds {}
    foreach net $nets bound $bounds {
      lassign $bound start end
      set middle [expr { ($start + $end) / 2 }]
      foreach {part_start part_end} [list $start $middle $middle $end] {
        set position [expr { ($part_start + $part_end) / 2 }]
        set index [llength $next_nets]
        set output_name [expr { $level == $levels ? "${name}_tap_$index" : "${name}_${level}_$index" }]
        if { $axis == "x" } {
          lappend next_nets [trunk_buffer ${output_name}_buffer $position $across $net $output_name]
        } else {
          lappend next_nets [trunk_buffer ${output_name}_buffer $across $position $net $output_name]
        }
        lappend next_bounds [list $part_start $part_end]
      }
    }
    set nets $next_nets
    set bounds $next_bounds
  }
  return $nets
}

# channel between partitions nearest the clock pin, for the wire to the north strip
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set channel_x ""
for { set index 1 } { $index < [llength $edges] } { incr index } {
  set x [expr { ([lindex $edges [expr { $index - 1 }] 1] + [lindex $edges $index 0]) / 2 }]
  if { $channel_x == "" || abs($x - $port_x) < abs($channel_x - $port_x) } {
    set channel_x $x
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set partition_low [lindex [lsort -integer -index 2 $edges] 0 2]
set partition_high [lindex [lsort -integer -index 3 $edges] end 3]

# Registers in the north strip get a branch of their own, fed up the channel,
# so the tree of the south strip stays along it instead of spanning the die.
set south_net [trunk_buffer clk_trunk_south $port_x [expr { [$core yMin] + $row_height }] $port_net clk_south]
set span [expr { $partition_high - $partition_low }]
set riser [trunk_buffer clk_trunk_riser_0 $channel_x [expr { $partition_low + $span / 3 }] $port_net clk_riser_0]
set riser [trunk_buffer clk_trunk_riser_1 $channel_x [expr { $partition_low + 2 * $span / 3 }] $riser clk_riser_1]
set north_net [trunk_buffer clk_trunk_north $port_x [expr { $partition_high + $row_height }] $riser clk_north]

# The front-end registers stand beside their pins along the west edge and
# get a branch of their own, fed along the south strip and up the column in
# steps of 60 um at most, so that no leaf of the south tree reaches them.
set west_edge [lindex [lsort -integer -index 0 $edges] 0 0]
set column_x [expr { ([$core xMin] + $west_edge) / 2 }]
set feed_y [expr { [$core yMin] + $row_height }]
set step [ord::microns_to_dbu 60.0]
set steps [expr { int(ceil(double($port_x - $column_x) / $step)) }]
set west_net $port_net
for { set index 1 } { $index <= $steps } { incr index } {
  set x [expr { $port_x - ($port_x - $column_x) * $index / $steps }]
  set west_net [trunk_buffer clk_trunk_west_$index $x $feed_y $west_net clk_west_$index]
}
set steps [expr { int(ceil(double($middle_y - $feed_y) / $step)) }]
for { set index 1 } { $index < $steps } { incr index } {
  set y [expr { $feed_y + ($middle_y - $feed_y) * $index / $steps }]
  set west_net [trunk_buffer clk_trunk_west_up_$index $column_x $y $west_net clk_west_up_$index]
}
set west_net [trunk_buffer clk_trunk_west $column_x $middle_y $west_net clk_west]

# The column is 186 um tall, and the tree builder left leaves there that
# hung 100 um from their parent, so the column is served by four taps.
set column_low [$core yMin]
set column_span [expr { [$core yMax] - [$core yMin] }]
set west_taps [strip_taps clk_west y $column_low [$core yMax] $column_x 2 $west_net]

# South strip registers
# The tree builder clustered the strip's registers into leaves up to 190 um
# long. They are served by eight taps along the strip instead, fed from a
# root at the clock pin, and the partitions keep clk_south to themselves.
set strip_low $west_edge
set strip_span [expr { [$core xMax] - $west_edge }]
set south_root [trunk_buffer clk_trunk_south_regs $port_x $feed_y $port_net clk_south_regs_root]
set south_taps [strip_taps clk_south x $strip_low [$core xMax] [expr { $feed_y + $row_height }] 3 $south_root]

set south 0
set north 0
set west 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clk_trunk_* [$inst getName]] } {
    continue
  }
  $iterm disconnect
  if { ![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] < $west_edge } {
    set index [expr { min(3, max(0, int(4.0 * ([lindex [$inst getLocation] 1] - $column_low) / $column_span))) }]
    $iterm connect [lindex $west_taps $index]
    incr west
  } elseif { [[$inst getMaster] isBlock] } {
    $iterm connect $south_net
    incr south
  } elseif { [lindex [$inst getLocation] 1] < $middle_y } {
    set index [expr { min(7, max(0, int(8.0 * ([lindex [$inst getLocation] 0] - $strip_low) / $strip_span))) }]
    $iterm connect [lindex $south_taps $index]
    incr south
  } else {
    $iterm connect $north_net
    incr north
  }
}
puts "cts_pre: $south sinks on clk_south and its eight register taps, $north on clk_north, $west on the four taps of clk_west, riser in the channel at x [ord::dbu_to_microns $channel_x]"

# A tap with fewer registers than DFS_TAP_MIN_SINKS gets no tree of its own
# below it, so its registers sat two buffer stages ahead of the others: in
# run 32, south tap 0 clocked only the retune register at the column's foot,
# 52 ps ahead of the port registers' mean at SS. Such registers move to the
# nearest tap that keeps enough of them, and the empty tap buffer goes, with
# its net taken out of the tree builder's list. A tap whose registers have no
# such tap within DFS_TAP_MERGE_SPAN stays: in run 38 a ring register handed
# 103 um to the column's lowest tap pulled that tap's tree root 45 um east,
# and the column's registers missed hold, port skew and clock slew.
proc tap_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  utl::error FLW 953 "cts_pre: tap net [$net getName] has no driver"
}
proc tap_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set taps [concat $west_taps $south_taps]
set kept {}
set sparse {}
foreach tap $taps {
  if { [llength [tap_sinks $tap]] < $::env(DFS_TAP_MIN_SINKS) } {
    lappend sparse $tap
  } else {
    lappend kept $tap
  }
}
proc nearest_tap { iterm kept } {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach other $kept {
    lassign [tap_location $other] tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set span [ord::microns_to_dbu $::env(DFS_TAP_MERGE_SPAN)]
set moved 0
set removed 0
foreach tap $sparse {
  set far 0
  foreach iterm [tap_sinks $tap] {
    lassign [nearest_tap $iterm $kept] best best_distance
    if { $best == "" || $best_distance > $span } {
      set far 1
      puts [format "cts_pre: %s kept, %s has no tap within %s um" [$tap getName] [[$iterm getInst] getName] \
        $::env(DFS_TAP_MERGE_SPAN)]
    }
  }
  if { $far } {
    continue
  }
  foreach iterm [tap_sinks $tap] {
    lassign [nearest_tap $iterm $kept] best best_distance
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "cts_pre: %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [$tap getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  incr removed
  set name [$tap getName]
  foreach iterm [$tap getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $tap
  set ::env(CTS_ARGS) [regsub "\\m$name\\M" $::env(CTS_ARGS) ""]
}
puts "cts_pre: $removed of [llength $sparse] taps under $::env(DFS_TAP_MIN_SINKS) registers removed, $moved registers moved"
