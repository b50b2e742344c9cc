source [file join [file dirname [info script]] .. flow pdr_top setup.tcl]

set corner $::env(CORRELATION_CORNER)
set name "pdr_top hold_correlation $corner"

proc input_file {path} {
  if {![file isfile $path]} {
    error "input is missing: $path"
  }
  return $path
}

# hold slack at the data and scan inputs of every scan flop, in ps
proc register_hold_slacks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    foreach pin {D SI} {
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set found [string map {\\ {}} "[$inst getName]/$pin"] $slack
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no register input has a hold slack"
  }
  return $found
}

# the flow's own hold budgets: the fast corner's reference where it is loaded
proc flow_budgets {corner} {
  if {$corner eq "fast"} {
    set_hold_budget_references
  }
}

if {[catch {
  set library_corner [dict get {SS slow FF fast} $corner]
  input_file $::env(RESULTS_DIR)/6_eco.odb
  input_file $::env(CORRELATION_SPEF)
  read_libraries [list $library_corner]
  read_db $::env(RESULTS_DIR)/6_eco.odb
  read_stage_constraints 1
  set_layout_rules

  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  flow_budgets $library_corner
  set flow [register_hold_slacks]

  read_spef $::env(CORRELATION_SPEF)
  flow_budgets $library_corner
  set signoff [register_hold_slacks]

  # the difference where it matters: endpoints under 30 ps at the sign-off
  set differences {}
  dict for {pin slack} $signoff {
    if {$slack < 30} {
      if {![dict exists $flow $pin]} {
        error "$pin has a hold slack with the sign-off's parasitics only"
      }
      lappend differences [expr {$slack - [dict get $flow $pin]}]
    }
  }
  if {[llength $differences] == 0} {
    puts [format "RECORD %s no endpoint under 30 ps; worst %.1f ps flow, %.1f ps sign-off" $name \
      [tcl::mathfunc::min {*}[dict values $flow]] [tcl::mathfunc::min {*}[dict values $signoff]]]
    exit 0
  }
  set differences [lsort -real $differences]
  set count [llength $differences]
  puts [format "RECORD %s %d endpoints under 30 ps; sign-off less flow: least %.1f, 5th percentile %.1f, median %.1f, most %.1f ps; worst %.1f ps flow, %.1f ps sign-off" \
    $name $count [lindex $differences 0] [lindex $differences [expr {$count / 20}]] \
    [lindex $differences [expr {$count / 2}]] [lindex $differences end] \
    [tcl::mathfunc::min {*}[dict values $flow]] [tcl::mathfunc::min {*}[dict values $signoff]]]
} message]} {
  puts "FAIL $name $message"
  exit 1
}
exit 0
