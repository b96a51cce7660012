set block [ord::get_db_block]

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

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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

# the top's own scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if { $port == "" } {
    utl::error FLW 941 "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $port $inst
}

# each domain gets its own scan ports: DFS_SCAN_DOMAINS lists port, first chain and chain count
set old_nets {}
foreach { port first count } $::env(DFS_SCAN_DOMAINS) {
  if { ![dict exists $domains $port] } {
    utl::error FLW 942 "scan_stitch: no scan flop is clocked from $port"
  }
  set flops [lsort -command compare_x [dict get $domains $port]]
  dict unset domains $port
  set total [llength $flops]
  for { set index 0 } { $index < $count } { incr index } {
    set chain [expr { $first + $index }]
    set stripe [lrange $flops [expr { $index * $total / $count }] [expr { ($index + 1) * $total / $count - 1 }]]
    set half [expr { [llength $stripe] / 2 }]
    set order [concat \
      [lsort -command compare_y [lrange $stripe 0 [expr { $half - 1 }]]] \
      [lreverse [lsort -command compare_y [lrange $stripe $half end]]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 943 "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }

    # The walk is nearly a loop, so it is opened after the flop nearest the
    # scan_out pin, which then ends the chain. The last flop's path to the port
    # is timed at the core period in func mode, while the scan_in wire feeds
    # only SI, which func mode never selects.
    set pin [$scan_out getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set nearest 0
    set best_distance -1
    for { set position 0 } { $position < [llength $order] } { incr position } {
      set inst [lindex $order $position]
      set distance [expr { abs([x_of $inst] - $pin_x) + abs([y_of $inst] - $pin_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set nearest $position
        set best_distance $distance
      }
    }
    set order [concat [lrange $order [expr { $nearest + 1 }] end] [lrange $order 0 $nearest]]

    # a synchronizer's first stage never ends a chain
    if { [string match *meta_q* [[lindex $order end] getName]] } {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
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

    # the RTL ties scan_out low, behind an output buffer or none
    set out_net [$scan_out getNet]
    set driver "NULL"
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
      set input [$driver findITerm A]
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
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
    puts "scan_stitch: chain $chain ($port) has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
if { [dict size $domains] > 0 } {
  utl::error FLW 944 "scan_stitch: scan flops on [dict keys $domains] have no chain"
}

foreach net [lsort -unique $old_nets] {
  drop_if_unloaded $net
}
