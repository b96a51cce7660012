set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_lx [ord::dbu_to_microns [$die xMin]]
set ::die_ux [ord::dbu_to_microns [$die xMax]]
set ::die_ly [ord::dbu_to_microns [$die yMin]]
set ::die_uy [ord::dbu_to_microns [$die yMax]]

# edge order, west to east
set north_groups {hist0_ hist1_ hist_ evt_ det_ hist2_ hist3_}
set south_groups {cfg_in_ smp_ ts_ txb_ dwell_ retune_ slice_index core_clk core_rst_n scan_ agc_ cfg_out_}

proc port_key { name } {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name 0]
}

proc compare_ports { a b } {
  lassign [port_key $a] base_a bit_a
  lassign [port_key $b] base_b bit_b
  set order [string compare $base_a $base_b]
  if { $order != 0 } {
    return $order
  }
  return [expr { $bit_a - $bit_b }]
}

proc group_ports { names groups } {
  set ordered {}
  foreach prefix $groups {
    set members {}
    set rest {}
    foreach name $names {
      if { [string match "${prefix}*" $name] } {
        lappend members $name
      } else {
        lappend rest $name
      }
    }
    set names $rest
    lappend ordered {*}[lsort -command compare_ports $members]
  }
  return [list $ordered $names]
}

set north {}
set south {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  if { [regexp {^(hist|evt_|det_)} $name] } {
    lappend north $name
  } else {
    lappend south $name
  }
}

lassign [group_ports $north $north_groups] north left
if { [llength $left] > 0 } {
  utl::error FLW 921 "pins: no north group for [lrange $left 0 9]"
}
lassign [group_ports $south $south_groups] south left
if { [llength $left] > 0 } {
  utl::warn FLW 922 "pins: [llength $left] ports outside the named groups go east of them"
  lappend south {*}[lsort -command compare_ports $left]
}

# two M5 tracks a pin where the edge allows it, else one, centred on the edge
proc place_row { names y } {
  set track 0.048
  set offset 0.012
  set width [expr { $::die_ux - $::die_lx }]
  set count [llength $names]
  set pitch [expr { 2 * $track }]
  if { $count * $pitch > 0.9 * $width } {
    set pitch $track
  }
  if { $count * $pitch > 0.9 * $width } {
    utl::error FLW 923 "pins: $count pins do not fit on an edge of $width um"
  }
  set start [expr { ($::die_lx + $::die_ux - ($count - 1) * $pitch) / 2 }]
  set start [expr { $offset + round(($start - $offset) / $track) * $track }]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  puts [format "pins: %d on y = %.3f from x = %.3f to %.3f" $count $y $start [expr { $x - $pitch }]]
}

place_row $north [expr { $::die_uy - 0.096 }]
place_row $south [expr { $::die_ly + 0.096 }]
