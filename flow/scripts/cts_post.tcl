source $::env(DFS_SCRIPTS)/timing_summary.tcl
set block [ord::get_db_block]

# the buffer driving a net, or NULL
proc clock_buffer_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# register leaves reached from the clock port through buffers alone
# A leaf behind a clock gate would stop the SRAM with its registers, so it is
# never chosen. Nor is a leaf that feeds clock gates, which sits 150 ps ahead
# of the register leaves and clocks the SRAM that much early.
set leaves {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set leaf [$clock_pin getNet]
  if { [dict exists $leaves [$leaf getName]] } {
    continue
  }
  set driver [clock_buffer_of $leaf]
  set net $leaf
  while { [llength [$net getBTerms]] == 0 } {
    set buffer [clock_buffer_of $net]
    if { $buffer == "NULL" } {
      break
    }
    set net [[$buffer findITerm A] getNet]
  }
  if { $driver != "NULL" && [llength [$net getBTerms]] > 0 } {
    dict set leaves [$leaf getName] $driver
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 972 "cts_post: no buffered register leaf found"
}

# each SRAM clock pin on the leaf whose buffer is nearest
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net_name driver} $leaves {
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net_name
      set best_distance $distance
    }
  }
  $iterm connect [$block findNet $best]
  puts [format "cts_post: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $best [ord::dbu_to_microns $best_distance]]
}

# clock port buffer
# The port's driving cell (BUFx2) can't drive the wire to the tree roots within
# the slew limit, so a buffer is put at the pin, ahead of the whole tree.
set master [[ord::get_db] findMaster $::env(DFS_CLOCK_PORT_BUFFER)]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set root [odb::dbNet_create $block clknet_port_$name]
    $root setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    set buffer [odb::dbInst_create $block $master clkbuf_port_$name]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $root
    set box [$bterm getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The classifier's tree root stands 105 um from the pin, and that wire
    # read 92.6 ps at SS after the ECO's route, over the ECO's 90 ps limit,
    # which the ECO can't repair on a frozen tree. Loads farther than the
    # reach get a repeater halfway to them. Every other load of the port
    # buffer goes behind the repeater too: the tree builder balanced all of
    # them from the port, and a branch left ahead of the repeater was clocked
    # a repeater's delay early (release 1.1: the port registers' spread rose
    # from 19.3 to 36.6 ps when only the root's branch was behind it).
    if { ![info exists ::env(DFS_CLOCK_PORT_REACH)] } {
      continue
    }
    set reach [ord::microns_to_dbu $::env(DFS_CLOCK_PORT_REACH)]
    set far {}
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if { abs($load_x - $x) + abs($load_y - $y) > $reach } {
          lappend far $iterm
        }
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set repeater [odb::dbInst_create $block $master clkbuf_port_${name}_repeater]
    set far_net [odb::dbNet_create $block clknet_port_${name}_far]
    $far_net setSigType CLOCK
    set loads {}
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $root
    [$repeater findITerm Y] connect $far_net
    $repeater setLocation [expr { ($x + $sum_x / [llength $far]) / 2 }] [expr { ($y + $sum_y / [llength $far]) / 2 }]
    $repeater setPlacementStatus PLACED
    puts "cts_post: [llength $loads] loads of $name on a repeater, [llength $far] of them beyond $::env(DFS_CLOCK_PORT_REACH) um"
  }
}

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(DFS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew, setup and hold
repair_design -slew_margin $::env(DFS_SLEW_MARGIN) -verbose
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_summary $::env(DFS_BUILD)/reports/cts_timing.txt "after the clock tree and its repair"
