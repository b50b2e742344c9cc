set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_row {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# flags, options with a value and other words of a constraint command, where
# any other option is an error
proc parse_options {command words flags valued} {
  set options [dict create]
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set options $word 1
      } elseif {$word in $valued} {
        incr index
        dict set options $word [lindex $words $index]
      } else {
        error "$command: option $word is not read by this check"
      }
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

# the given flags that are set, or all of them when none is
proc present_flags {options flags} {
  set present {}
  foreach flag $flags {
    if {[dict exists $options $flag]} {
      lappend present $flag
    }
  }
  return [expr {[llength $present] > 0 ? $present : $flags}]
}

# ports by name or pattern, with brackets taken as bus bits and not as
# character sets
proc match_ports {patterns} {
  set found {}
  foreach pattern [concat {*}$patterns] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsearch -all -inline -glob [dict keys $::liberty_pins] $glob]
    if {[llength $matched] == 0} {
      error "get_ports $pattern matches no port"
    }
    lappend found {*}$matched
  }
  return $found
}

proc check_ports {command ports} {
  foreach port $ports {
    if {![dict exists $::liberty_pins $port]} {
      error "$command: $port is not a port"
    }
  }
}

# constraint commands, recorded or checked for their objects only
proc sdc_get_ports {mode args} {
  return [match_ports $args]
}

proc sdc_all_inputs {mode} {
  return [dict keys [dict filter $::liberty_pins value input]]
}

proc sdc_all_outputs {mode} {
  return [dict keys [dict filter $::liberty_pins value output]]
}

proc sdc_get_clocks {mode args} {
  foreach name [concat {*}$args] {
    if {![dict exists $::clocks $mode $name]} {
      error "get_clocks $name matches no clock"
    }
  }
  return [concat {*}$args]
}

# objects inside the macro, which the abstract cannot resolve
proc sdc_inside {mode args} {
  return [concat {*}$args]
}

proc sdc_create_clock {mode args} {
  lassign [parse_options create_clock $args {-add} {-name -period -waveform}] options ports
  check_ports create_clock [concat {*}$ports]
  set name [dict get $options -name]
  dict set ::clocks $mode $name 1
  puts $::rows "clock $mode $name [dict get $options -period] [join [concat {*}$ports] ,]"
}

proc sdc_set_clock_uncertainty {mode args} {
  lassign [parse_options set_clock_uncertainty $args {-setup -hold} {}] options words
  lassign $words value clocks
  set checks [present_flags $options {-setup -hold}]
  foreach clock [concat {*}$clocks] {
    foreach check $checks {
      puts $::rows "uncertainty $mode $clock [string range $check 1 end] $value"
    }
  }
}

proc sdc_port_delay {direction mode args} {
  lassign [parse_options set_${direction}_delay $args {-max -min -add_delay} {-clock -reference_pin}] options words
  lassign $words value ports
  set ports [concat {*}$ports]
  check_ports set_${direction}_delay $ports
  set limits [present_flags $options {-max -min}]
  set reference [expr {[dict exists $options -reference_pin] ? [lindex [dict get $options -reference_pin] 0] : "-"}]
  foreach port $ports {
    foreach limit $limits {
      puts $::rows "${direction}_delay $mode $port [dict get $options -clock] [string range $limit 1 end] $value $reference"
    }
  }
}

proc sdc_set_load {mode value ports} {
  set ports [concat {*}$ports]
  check_ports set_load $ports
  foreach port $ports {
    puts $::rows "load $mode $port $value"
  }
}

proc sdc_port_setting {command valued leading mode args} {
  lassign [parse_options $command $args {} $valued] options words
  check_ports $command [concat {*}[lrange $words $leading end]]
}

proc sdc_exception {command flags valued mode args} {
  parse_options $command $args $flags $valued
}

proc read_constraints_file {mode} {
  set path $::views/pdr_top_$mode.sdc
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set reader [interp create]
  foreach {command target} {
    get_ports sdc_get_ports all_inputs sdc_all_inputs all_outputs sdc_all_outputs get_clocks sdc_get_clocks
    get_pins sdc_inside get_lib_cells sdc_inside create_clock sdc_create_clock
    set_clock_uncertainty sdc_set_clock_uncertainty set_load sdc_set_load
  } {
    interp alias $reader $command {} $target $mode
  }
  interp alias $reader set_input_delay {} sdc_port_delay input $mode
  interp alias $reader set_output_delay {} sdc_port_delay output $mode
  interp alias $reader set_case_analysis {} sdc_port_setting set_case_analysis {} 1 $mode
  interp alias $reader set_driving_cell {} sdc_port_setting set_driving_cell {-lib_cell -pin} 0 $mode
  interp alias $reader set_timing_derate {} sdc_exception set_timing_derate \
    {-early -late -cell_delay -net_delay -cell_check -data -clock} {} $mode
  interp alias $reader set_max_delay {} sdc_exception set_max_delay {-ignore_clock_latency} {-from -to -through} $mode
  interp alias $reader set_false_path {} sdc_exception set_false_path {-setup -hold} {-from -to -through} $mode
  $reader eval [list source $path]
  interp delete $reader
}

# what was read goes out as rows for the comparison
if {[catch {
  set rows [open $::env(HANDOFF_ROWS) w]

  # abstract
  read_lef $::env(TECH_LEF)
  read_lef $views/pdr_top.lef
  set db [ord::get_db]
  set ::dbu [[$db getTech] getDbUnitsPerMicron]
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $rows "routing_layer [$layer getName]"
    }
  }
  set masters {}
  foreach library [$db getLibs] {
    lappend masters {*}[$library getMasters]
  }
  if {[llength $masters] != 1} {
    error "the abstract holds [llength $masters] macros, not one"
  }
  set master [lindex $masters 0]
  puts $rows "macro [$master getName] [$master getType] [um [$master getWidth]] [um [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    puts $rows "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $rows "pin_shape [$mterm getName] [[$box getTechLayer] getName] [box_row $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    puts $rows "obstruction [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [box_row $box]"
  }

  # timing view
  read_liberty $views/pdr_top_$corner.lib
  set cells [get_lib_cells */*]
  if {[llength $cells] != 1} {
    error "the timing view holds [llength $cells] cells, not one"
  }
  set cell [get_full_name [lindex $cells 0]]
  puts $rows "liberty_cell $corner $cell"
  set ::liberty_pins [dict create]
  foreach pin [get_lib_pins $cell/*] {
    dict set ::liberty_pins [get_name $pin] [get_property $pin direction]
    puts $rows "liberty_pin $corner [get_name $pin] [get_property $pin direction]"
  }

  # constraints of both modes, with the common file that they source
  set ::clocks [dict create]
  foreach mode {func shift} {
    read_constraints_file $mode
  }

  puts $rows end
  close $rows
} message]} {
  puts "FAIL pdr_top handoff_read $corner: $message"
  exit 1
}
exit
