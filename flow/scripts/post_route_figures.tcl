proc post_route_constraints { } {
  set ::clock_tree_built 1
  if { $::env(POST_ROUTE_MAX_SLEW) ne "" } {
    set ::max_transition $::env(POST_ROUTE_MAX_SLEW)
  }
  # the SDC reads its variables at global scope
  uplevel #0 [list source $::env(POST_ROUTE_SDC)]
  if { $::env(POST_ROUTE_HOLD_UNCERTAINTY) ne "" } {
    set_clock_uncertainty -hold $::env(POST_ROUTE_HOLD_UNCERTAINTY) [all_clocks]
  }
  set_propagated_clock [all_clocks]
}

proc timing_figures { when } {
  set figures {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    dict set figures setup_wns_${name}_${when}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_wns_${name}_${when}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set figures setup_violations_$when [sta::endpoint_violation_count max]
  dict set figures hold_violations_$when [sta::endpoint_violation_count min]

  # worst slew on data pins, both corners
  set worst 0.0
  set worst_pin none
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  foreach pin $pins {
    if { [sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  dict set figures worst_slew_${when}_ps $worst
  dict set figures worst_slew_pin_$when $worst_pin
  dict set figures slew_violations_$when [sta::max_slew_violation_count]
  return $figures
}

proc write_figures { channel figures } {
  dict for {key value} $figures {
    if { [string is double -strict $value] && ![string is integer -strict $value] } {
      set value [format %.1f $value]
    }
    puts $channel "$key $value"
  }
}
