# west port registers
# Every register of a west port is moved next to the pins, in rows at the
# west end of the south strip in the order of its pin, because the front end
# leaves only 329 ps of the cycle inside the block. Left to the placer, an AGC
# hold register stood 106 um east toward its slice and its port missed slew
# and setup. A fence there made global placement diverge (GPL-0304).
set block [ord::get_db_block]
# the port on a net, through up to four buffers or inverters
proc port_of_net { net depth } {
  if { [llength [$net getBTerms]] > 0 } {
    return [lindex [$net getBTerms] 0]
  }
  if { $depth == 0 || [llength [$net getITerms]] > 32 } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if { $other != "NULL" && $other != $net && [$pin getSigType] == "SIGNAL" } {
        set port [port_of_net $other [expr { $depth - 1 }]]
        if { $port != "NULL" } {
          return $port
        }
      }
    }
  }
  return "NULL"
}

set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  foreach pin {D QN Q} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set port [port_of_net [$iterm getNet] 4]
    if { $port != "NULL" && [string match fe_* [$port getName]] } {
      set box [$port getBBox]
      lappend members [list $inst [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      break
    }
  }
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set strip_top [expr { min($strip_top, [[$inst getBBox] yMin]) }]
  }
}
set rows [expr { ($strip_top - [$core yMin]) / $row_height - 1 }]
set per_row [expr { ([llength $members] + $rows - 1) / $rows }]
set index 0
foreach member [lsort -integer -index 1 $members] {
  set inst [lindex $member 0]
  set row [expr { $index / $per_row }]
  set column [expr { $index % $per_row }]
  $inst setLocation [expr { [$core xMin] + $column * [[$inst getMaster] getWidth] * 2 }] \
    [expr { [$core yMin] + $row * $row_height }]
  incr index
}
puts "global_place_post: [llength $members] west port registers in $rows rows at the west end of the south strip"

source $::env(DFS_TOP_FLOW)/scan_stitch.tcl
