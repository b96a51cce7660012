set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# flops, inverters and buffers between a west port and its flop, both directions
proc port_cells { bterm } {
  set cells {}
  set pending [list [$bterm getNet]]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [lsearch $cells $inst] >= 0 } {
        continue
      }
      if { [$master isSequential] } {
        lappend cells $inst
      } elseif { [regexp {^(INV|BUF)} [$master getName]] } {
        lappend cells $inst
        foreach pin [$inst getITerms] {
          set other [$pin getNet]
          if { $other != "NULL" && [$other getSigType] == "SIGNAL" && [lsearch $seen $other] < 0 } {
            lappend pending $other
          }
        }
      }
    }
  }
  return $cells
}

# Each front-end register is put beside its pin after global placement,
# so that the pins' windows along the edge set where the lanes stand.
# Buffers that placement put on these nets are taken out first, since the
# flops and their inverters end up beside the pins. remove_buffers is not
# used: given names it does not match, it strips every buffer in the design.
proc bypass_buffer { inst } {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  foreach iterm [$drop getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $keep
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
}

set removed 0
foreach bterm [$block getBTerms] {
  if { [regexp {^fe_} [$bterm getName]] } {
    foreach inst [port_cells $bterm] {
      if { [string match BUF* [[$inst getMaster] getName]] } {
        bypass_buffer $inst
        incr removed
      }
    }
  }
}
puts "west_registers: $removed buffers removed from the front-end nets"

set moved 0
set worst 0.0
foreach bterm [$block getBTerms] {
  if { ![regexp {^fe_} [$bterm getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { [$core xMin] + 2 * $site_width }]
  foreach inst [port_cells $bterm] {
    lassign [$inst getLocation] old_x old_y
    set distance [ord::dbu_to_microns [expr { abs($old_x - $x) + abs($old_y - $pin_y) }]]
    set worst [expr { max($worst, $distance) }]
    $inst setLocation $x [expr { $pin_y - [[$inst getMaster] getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    set x [expr { $x + [[$inst getMaster] getWidth] + $site_width }]
    incr moved
  }
}
puts [format "west_registers: %d cells put beside their west pins, the farthest moved %.1f um" $moved $worst]

# Nets between the column and the rest of the die turn at its south end. The
# resizer buffers a long net along its Steiner tree, which cuts straight over
# the partitions (no horizontal top layer there), and its buffers were then
# legalized into the channels 100 um away from the wire. A pair of inverters
# at the foot of the column keeps each such net to the column and the south
# strip. Inverters are used because timing repair may take out a buffer, and
# a dont_touch buffer stops the resizer (RSZ-3006).
set west_edge [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set west_edge [expr { min($west_edge, [[$inst getBBox] xMin]) }]
  }
}
set turn_master [[ord::get_db] findMaster $::env(DFS_WEST_TURN_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set turns 0
set registers {}
foreach bterm [$block getBTerms] {
  if { [regexp {^fe_} [$bterm getName]] } {
    foreach inst [port_cells $bterm] {
      if { [[$inst getMaster] isSequential] && [lsearch $registers $inst] < 0 } {
        lappend registers $inst
      }
    }
  }
}
foreach register $registers {
  foreach iterm [$register getITerms] {
    if { [lsearch {D Q QN} [[$iterm getMTerm] getName]] < 0 } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver "NULL"
    set outside {}
    foreach pin [$net getITerms] {
      set x [lindex [[$pin getInst] getLocation] 0]
      if { [$pin isOutputSignal] } {
        set driver $pin
      } elseif { $x >= $west_edge || [[[$pin getInst] getMaster] isBlock] } {
        lappend outside $pin
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    set driver_outside [expr { [lindex [[$driver getInst] getLocation] 0] >= $west_edge || [[[$driver getInst] getMaster] isBlock] }]
    set first [odb::dbInst_create $block $turn_master west_turn_${turns}_a]
    set second [odb::dbInst_create $block $turn_master west_turn_${turns}_b]
    set middle [odb::dbNet_create $block west_turn_${turns}_middle]
    set turned [odb::dbNet_create $block west_turn_${turns}_out]
    if { $driver_outside } {
      $iterm disconnect
      $iterm connect $turned
    } elseif { [llength $outside] > 0 } {
      foreach pin $outside {
        $pin disconnect
        $pin connect $turned
      }
    } else {
      odb::dbInst_destroy $first
      odb::dbInst_destroy $second
      odb::dbNet_destroy $middle
      odb::dbNet_destroy $turned
      continue
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $turned
    set column [expr { $turns % 4 }]
    set row [expr { $turns / 4 }]
    set x [expr { [$core xMin] + $site_width + $column * ($west_edge - [$core xMin] - 4 * $site_width) / 4 }]
    set y [expr { [$core yMin] + ($row % 44) * $row_height }]
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    $second setLocation [expr { $x + [$turn_master getWidth] }] $y
    $second setPlacementStatus PLACED
    incr turns
  }
}
puts "west_registers: $turns nets turned at the foot of the column by two $::env(DFS_WEST_TURN_CELL)"
