set_thread_count 4

set part $::env(LAYOUT_PART)
set database $::env(LAYOUT_ODB)
read_db $database
set block [ord::get_db_block]
set out [open $::env(LAYOUT_OUT) w]
set prefix [expr { $part eq "floorplan" ? "floorplan_" : "" }]

proc figure { name args } {
  puts $::out "$::prefix$name [join $args]"
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc area_of { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

proc fail { message } {
  close $::out
  file delete $::env(LAYOUT_OUT)
  utl::error FLW 980 "layout_figures: $message"
}

# cells by kind
if { $part ne "clock" } {
  set counts [dict create logic 0 macro 0 tap 0 filler 0 decap 0 slvt 0 hold 0]
  set areas [dict create logic 0.0 macro 0.0 tap 0.0 filler 0.0 decap 0.0 slvt 0.0 hold 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      set kinds macro
    } elseif { [string match TAPCELL* $name] } {
      set kinds tap
    } elseif { [string match FILLER* $name] } {
      set kinds filler
    } elseif { [string match DECAP* $name] } {
      set kinds decap
    } else {
      set kinds logic
      if { [string match *_SL $name] } {
        lappend kinds slvt
      }
      # repair_timing -hold names every buffer it inserts hold<n>
      if { [regexp {^hold[0-9]+$} [$inst getName]] } {
        lappend kinds hold
      }
    }
    foreach kind $kinds {
      dict incr counts $kind
      dict set areas $kind [expr { [dict get $areas $kind] + [area_of $master] }]
    }
  }

  set core [$block getCoreArea]
  figure level [$block getName]
  figure database $database
  figure database_mtime [file mtime $database]
  figure core_area_um2 [format %.3f [expr { [microns [$core dx]] * [microns [$core dy]] }]]
  foreach kind { logic macro tap filler decap slvt hold } {
    figure ${kind}_cells [dict get $counts $kind]
    figure ${kind}_area_um2 [format %.3f [dict get $areas $kind]]
  }

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      figure block [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }
  }
}
if { $part eq "floorplan" } {
  close $out
  exit
}

# timing needs the routed layout
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
set corner $::env(LAYOUT_CORNER)
if { $part eq "layout" } {
  figure routed_nets $routed
} else {
  figure clock_${corner}_routed_nets $routed
}
if { $routed == 0 } {
  close $out
  exit
}

foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_sdc $::env(LAYOUT_SDC)
if { ![file exists $::env(LAYOUT_SPEF)] } {
  fail "$::env(LAYOUT_SPEF) not found"
}
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

# clock arrival
# derates are removed so that the figures are nominal insertion delays
unset_timing_derate
set partition_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
    lappend partition_masters [$master getName]
  }
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [dict create registers {} partitions {}]
  set unreached 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set group registers
    if { [get_property [get_cells -of_objects $pin] ref_name] in $partition_masters } {
      set group partitions
    }
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      dict lappend arrivals $group $arrival
    } else {
      incr unreached
    }
  }
  if { [llength [dict get $arrivals registers]] == 0 } {
    fail "no register clock pin of $clock_name has an arrival at $corner"
  }
  figure clock_${corner}_${clock_name}_unreached $unreached
  dict for {group values} $arrivals {
    if { [llength $values] == 0 } {
      continue
    }
    set key clock_${corner}_$clock_name[expr { $group eq "partitions" ? "_partitions" : "" }]
    figure ${key}_pins [llength $values]
    figure ${key}_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
    figure ${key}_mean_ps [format %.1f [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
    figure ${key}_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
  }
}

close $out
