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

set south 0
set north 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clk_trunk_* [$inst getName]] } {
    continue
  }
  $iterm disconnect
  if { [[$inst getMaster] isBlock] || [lindex [$inst getLocation] 1] < $middle_y } {
    $iterm connect $south_net
    incr south
  } else {
    $iterm connect $north_net
    incr north
  }
}
puts "cts_pre: $south sinks on clk_south, $north on clk_north, riser in the channel at x [ord::dbu_to_microns $channel_x]"
