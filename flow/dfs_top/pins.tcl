set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set centre_x [expr { ($die_lx + $die_ux) / 2 }]

proc bits_of { base width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# one pin every step from start, each on a track of its layer
proc place_run { names edge start step } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if { $edge == "west" || $edge == "east" } {
    set layer M4
    set size {0.192 0.024}
    set x [ord::dbu_to_microns [expr { $edge == "west" ? [$die xMin] : [$die xMax] }]]
  } else {
    set layer M5
    set size {0.024 0.192}
    set y [ord::dbu_to_microns [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]]
  }
  set position $start
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 951 "pins: no port $name"
    }
    set on_track [expr { 0.012 + round(($position - 0.012) / 0.048) * 0.048 }]
    if { $layer == "M4" } {
      set location [list $x $on_track]
    } else {
      set location [list $on_track $y]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
  }
  puts [format "pins: %3d on the %s edge from %.3f to %.3f" [llength $names] $edge $start \
    [expr { $position - $step }]]
}

# the partition a port connects to straight through, if any
proc partition_of { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set pitch 0.096

# west edge, front end
# The retune ports and then each lane, from the south, have a window of their
# own along the whole edge. The lanes run from 7 to 0, so that the lanes of the
# far slices have the shortest way down to the south strip. A window's pins alternate between M4 and M6, so
# that the lane's capture registers can stand beside them and no layer is
# packed at the edge.
proc place_window { names low high } {
  set block [ord::get_db_block]
  set x [ord::dbu_to_microns [[$block getDieArea] xMin]]
  set step [expr { ($high - $low) / [llength $names] }]
  set position [expr { $low + $step / 2 }]
  set index 0
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 953 "pins: no port $name"
    }
    if { $index % 2 == 0 } {
      set layer M4
      set size {0.192 0.024}
      set on_track [expr { 0.012 + round(($position - 0.012) / 0.048) * 0.048 }]
    } else {
      set layer M6
      set size {0.192 0.032}
      set on_track [expr { 0.016 + round(($position - 0.016) / 0.064) * 0.064 }]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $on_track] -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
    incr index
  }
  puts [format "pins: %3d on the west edge from %.3f to %.3f, M4 and M6" [llength $names] $low $high]
}

set windows [list [list fe_retune_done fe_retune_valid {*}[bits_of fe_retune_position 7]]]
for { set lane 7 } { $lane >= 0 } { incr lane -1 } {
  set low [expr { 12 * $lane }]
  set names [list "fe_valid\[$lane\]"]
  foreach bus {fe_i fe_q} {
    for { set bit $low } { $bit < $low + 12 } { incr bit } {
      lappend names "$bus\[$bit\]"
    }
  }
  lappend names "fe_agc_hold\[$lane\]"
  lappend windows $names
}
set west_low [expr { $die_ly + 2 }]
set window_height [expr { ($die_uy - 2 - $west_low) / [llength $windows] }]
foreach names $windows {
  place_window $names $west_low [expr { $west_low + $window_height }]
  set west_low [expr { $west_low + $window_height }]
}

# east edge, register ring, beside the south strip
set east [list ring_clk ring_rst_n ring_in_valid {*}[bits_of ring_in_data 48] \
  ring_out_valid {*}[bits_of ring_out_data 48]]
place_run $east east [expr { $die_ly + 2 }] $pitch

# north edge, reports and tx blanking above the classifier
# The pins stand 0.672 um apart, over most of the classifier's width, because
# packed at 0.096 um they crowded the report logic beneath them and global
# routing overflowed there.
set north [list {*}[bits_of tx_blank 3] rpt_ready rpt_valid {*}[bits_of rpt_data 64]]
set north_pitch 0.672
place_run $north north [expr { $centre_x - ([llength $north] - 1) * $north_pitch / 2 }] $north_pitch

# south edge, each partition's scan ports below it, the top's own beside core_clk
set own_scan {}
set partition_scan [dict create]
foreach name [concat [bits_of scan_in 52] [bits_of scan_out 52]] {
  set inst [partition_of $name]
  if { $inst == "" } {
    lappend own_scan $name
  } else {
    dict lappend partition_scan [$inst getName] $name
  }
}

set clock_x $centre_x
place_run core_clk south $clock_x $pitch
place_run [list core_rst_n scan_en {*}$own_scan] south [expr { $clock_x + $pitch }] $pitch

dict for {name scan} $partition_scan {
  set box [[$block findInst $name] getBBox]
  set middle [expr { ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2 }]
  if { abs($middle - $clock_x) < 1.0 } {
    place_run [lreverse $scan] south [expr { $clock_x - $pitch }] -$pitch
  } else {
    place_run $scan south [expr { $middle - ([llength $scan] - 1) * $pitch / 2 }] $pitch
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 952 "pins: [llength $unplaced] ports have no place, [lrange $unplaced 0 9]"
}
