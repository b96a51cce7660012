set block [ord::get_db_block]
set chain_count $::env(DFS_SCAN_CHAINS)

proc x_of { inst } {
  return [lindex [$inst getLocation] 0]
}

proc y_of { inst } {
  return [lindex [$inst getLocation] 1]
}

proc compare_x { a b } {
  return [expr { [x_of $a] - [x_of $b] }]
}

proc compare_y { a b } {
  return [expr { [y_of $a] - [y_of $b] }]
}

# an input port may sit behind the buffer that buffer_ports put on it
proc input_net { bterm } {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc drop_if_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  if { $driver != "NULL" && [string match TIE* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 931 "scan_stitch: no scan flops found"
}

# equal stripes west to east, each walked north in its west half and south in its east half
set flops [lsort -command compare_x $flops]
set total [llength $flops]
set old_nets {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set stripe [lrange $flops $first $last]
  set half [expr { [llength $stripe] / 2 }]
  set order [concat \
    [lsort -command compare_y [lrange $stripe 0 [expr { $half - 1 }]]] \
    [lreverse [lsort -command compare_y [lrange $stripe $half end]]]]

  # a synchronizer's first stage never ends a chain
  if { [string match *meta_q* [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 932 "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }

  set previous [input_net $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low, possibly behind an output buffer
  set out_net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    lappend old_nets $tie_net
  } else {
    # no port buffer (buffer_ports leaves a tied output alone): the chain's
    # last flop gets one, placed at the port, so that the port load never
    # hangs on a functional net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DFS_SCAN_OUT_BUFFER)] \
      "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    set box [$scan_out getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend old_nets $out_net
  }
  puts "scan_stitch: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

foreach net [lsort -unique $old_nets] {
  drop_if_unloaded $net
}
