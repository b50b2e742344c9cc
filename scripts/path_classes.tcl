set level $::env(CLASS_LEVEL)
source [file join [file dirname [info script]] .. flow $level setup.tcl]

set stage $::env(CLASS_STAGE)
set corner $::env(CLASS_CORNER)
set constraints [file rootname [file tail $::env(SDC_FILE)]]
set name "$level path_classes $stage $constraints $corner"

# the functional mode as the sign-off times it, with scan_en held low
set free_inputs {}

proc input_file {path} {
  if {![file isfile $path]} {
    error "input is missing: $path"
  }
  return $path
}

proc plain {text} {
  return [string map {\\ {}} $text]
}

# a register's name without the type that synthesis appends
proc short_name {text} {
  regsub {\$_[A-Z0-9_]+} $text {} text
  return $text
}

# the stage of an endpoint: its register, or its port or macro pin, with
# the indices taken out
proc stage_of {endpoint} {
  set stage [short_name $endpoint]
  if {[string first {$_} $endpoint] >= 0 || [regexp {\.u_icg/} $endpoint]} {
    set stage [string range $stage 0 [string last / $stage]-1]
  }
  regsub -all {\[[0-9]+\]} $stage {[*]} stage
  return $stage
}

# one class a line: name, start patterns, end patterns, as Tcl lists
proc read_classes {file} {
  set classes {}
  set stream [open [input_file $file]]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count] || $count != 3} {
      close $stream
      error "$file:$number is not a name, start patterns and end patterns: $line"
    }
    lassign $line class starts ends
    if {$class eq "other" || [dict exists $classes $class]} {
      close $stream
      error "$file:$number repeats or reserves the class name $class"
    }
    foreach pattern [concat $starts $ends] {
      if {[string trimleft $pattern !] eq ""} {
        close $stream
        error "$file:$number has an empty pattern"
      }
    }
    dict set classes $class [list $starts $ends]
  }
  close $stream
  if {[dict size $classes] == 0} {
    error "$file names no class"
  }
  return $classes
}

# A point matches when one pattern matches and no pattern with "!" does. A
# pattern with "@" is matched against the name and the clock, so that
# clk_pin@ahb_hclk names the clock as well.
proc pattern_matches {pattern name clock} {
  set subject [expr {[string first @ $pattern] >= 0 ? "$name@$clock" : $name}]
  return [string match [string trimleft $pattern !] $subject]
}

proc point_matches {patterns name clock} {
  set hit 0
  foreach pattern $patterns {
    if {[pattern_matches $pattern $name $clock]} {
      if {[string index $pattern 0] eq "!"} {
        return 0
      }
      set hit 1
    }
  }
  return $hit
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

proc picoseconds {seconds} {
  return [expr {1e12 * $seconds}]
}

# parts of a path in ps: skew, the start cell's arc, other cells, wires,
# port delays and the library check
proc path_parts {end min_max} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set pins [[$end path] pins]
  set clock_pin [lindex $pins [expr {[lsearch -exact $pins $first] + 1}]]
  set capture [picoseconds [$end target_clk_delay]]
  set crpr [picoseconds [$end check_crpr]]
  set margin [picoseconds [$end margin]]
  set edge [expr {[$end is_path_delay] ? 0.0 : [launch_edge $end $min_max]}]

  set start_arrival [get_property [lindex $points 0] arrival]
  set cells 0.0
  set wires 0.0
  set external 0.0
  set check $margin
  if {[$end is_output_delay]} {
    set external $margin
    set check 0.0
  }
  # set_max_delay here ignores clock latency, so such a path counts from its
  # clock pin; ideal clocks have no latency
  set start_clock [get_property $end startpoint_clock]
  if {$clock_pin eq ""} {
    set launch ""
    set launch_arc ""
    set external [expr {$external + $start_arrival - $edge}]
  } else {
    if {[$end is_path_delay] || ![$start_clock is_propagated]} {
      set launch 0.0
    } else {
      set launch [get_property $clock_pin [expr {$min_max eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    set launch_arc [expr {$start_arrival - $edge - $launch}]
  }

  # cell and wire arcs along the data path
  set previous $start_arrival
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    if {[[get_property $point pin] is_driver]} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }

  if {$launch eq "" || [$end is_path_delay]} {
    set skew ""
  } else {
    set skew [expr {$capture + $crpr - $launch}]
  }
  return [dict create skew $skew launch_arc $launch_arc cells $cells wires $wires external $external check $check]
}

# the launch edge in ps, taking every start to launch on the rising edge:
# the last one before the capture edge for a setup check, the last one up to
# it for a hold check
proc launch_edge {end min_max} {
  set capture [picoseconds [$end target_clk_time]]
  set clock [get_property $end startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return 0.0
  }
  set period [picoseconds [$clock period]]
  set cycles [expr {$min_max eq "max" ? ceil($capture / $period - 1e-6) - 1 : floor($capture / $period + 1e-6)}]
  return [expr {$cycles * $period}]
}

# the worst path of every endpoint over every path group, with its class
proc classify {min_max classes} {
  set worst [dict create]
  set starts [dict create]
  set ends_seen [dict create]
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set endpoint [plain [get_full_name [get_property $end endpoint]]]
    set startpoint [plain [get_full_name [get_property $end startpoint]]]
    set start_clock [clock_name [get_property $end startpoint_clock]]
    set end_clock [clock_name [get_property $end endpoint_clock]]
    set slack [picoseconds [$end slack]]
    dict set starts "$startpoint@$start_clock" 1
    dict set ends_seen "$endpoint@$end_clock" 1
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack $startpoint $start_clock $end_clock $end]
    }
  }
  if {[dict size $worst] == 0} {
    error "no timed endpoint for $min_max paths"
  }
  return [list $worst $starts $ends_seen]
}

proc class_of {classes startpoint start_clock endpoint end_clock} {
  set found {}
  dict for {class fields} $classes {
    lassign $fields starts ends
    if {[point_matches $starts $startpoint $start_clock] && [point_matches $ends $endpoint $end_clock]} {
      lappend found $class
    }
  }
  if {[llength $found] > 1} {
    error "the path from $startpoint to $endpoint falls in classes [join $found {, }]"
  }
  return [expr {[llength $found] == 0 ? "other" : [lindex $found 0]}]
}

proc number {value {digits 1}} {
  return [expr {$value eq "" ? "-" : [format %.${digits}f $value]}]
}

# class and stage tables of one kind of check
proc report_check {report classes min_max} {
  lassign [classify $min_max $classes] worst starts ends_seen
  set label [dict get {max setup min hold} $min_max]
  set members [dict create]
  dict for {endpoint entry} $worst {
    lassign $entry slack startpoint start_clock end_clock end
    set class [class_of $classes $startpoint $start_clock $endpoint $end_clock]
    dict lappend members $class [list $endpoint $slack $startpoint]
    if {![dict exists $::class_worst $min_max $class] || $slack < [lindex [dict get $::class_worst $min_max $class] 0]} {
      dict set ::class_worst $min_max $class [list $slack $endpoint $startpoint $end]
    }
  }

  dict for {class fields} $classes {
    dict lappend ::class_counts $class [expr {[dict exists $members $class] ? [llength [dict get $members $class]] : 0}]
  }
  set ::starts_seen [dict merge $::starts_seen $starts]
  set ::ends_seen [dict merge $::ends_seen $ends_seen]

  puts $report "$label checks: [dict size $worst] endpoints, each in the class of its worst path"
  set row "%-22s %6s %5s %8s %10s %7s %7s %7s %7s %7s %7s  %s"
  puts $report [format $row class endpoints fail wns tns skew launch cells wires ext check "worst path start -> end"]
  set order [concat [dict keys $classes] other]
  foreach class $order {
    if {![dict exists $members $class]} {
      puts $report [format $row $class 0 - - - - - - - - - -]
      continue
    }
    set slacks [lmap member [dict get $members $class] {lindex $member 1}]
    set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
    lassign [dict get $::class_worst $min_max $class] slack endpoint startpoint end
    set parts [path_parts $end $min_max]
    puts $report [format $row $class [llength $slacks] [llength $failing] [number $slack] [number $tns] \
      [number [dict get $parts skew]] [number [dict get $parts launch_arc]] [number [dict get $parts cells]] \
      [number [dict get $parts wires]] [number [dict get $parts external]] [number [dict get $parts check]] \
      "[short_name $startpoint] -> [short_name $endpoint]"]
  }

  # stages within each class, for setup only
  if {$min_max eq "max"} {
    lappend ::later "$label checks by stage: the endpoint's register, port or pin with indices taken out"
    set row "%-22s %-48s %6s %8s %10s  %s"
    lappend ::later [format $row class stage endpoints wns tns "worst path start"]
    foreach class $order {
      if {![dict exists $members $class]} {
        continue
      }
      set stages [dict create]
      foreach member [dict get $members $class] {
        dict lappend stages [stage_of [lindex $member 0]] $member
      }
      foreach stage [lsort [dict keys $stages]] {
        set group [lsort -real -index 1 [dict get $stages $stage]]
        set failing [lmap member $group {expr {[lindex $member 1] < 0 ? [lindex $member 1] : [continue]}}]
        set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
        lappend ::later [format $row $class $stage [llength $group] [number [lindex $group 0 1]] [number $tns] \
          [short_name [lindex $group 0 2]]]
      }
    }
    lappend ::later ""
  }

  # endpoints outside every class
  if {[dict exists $members other]} {
    lappend ::later "$label endpoints in no class"
    foreach member [lsort -real -index 1 [dict get $members other]] {
      lassign $member endpoint slack startpoint
      lappend ::later [format "  %8.1f  %s -> %s" $slack $startpoint $endpoint]
    }
    lappend ::later ""
  }
  puts $report ""
  return [list [dict size $worst] [expr {[dict exists $members other] ? [llength [dict get $members other]] : 0}]]
}

if {[catch {
  file delete $::env(CLASS_REPORT)
  set classes [read_classes $::env(CLASS_FILE)]
  set library_corner [dict get {SS slow FF fast} $corner]
  input_file $::env(TECH_LEF)
  foreach file [concat $::env(SC_LEF) $::env([string toupper $library_corner]_LIB_FILES)] {
    input_file $file
  }
  input_file $::env(SDC_FILE)
  read_libraries [list $library_corner]
  read_db [input_file $::env(CLASS_LAYOUT)]
  set block [ord::get_db_block]

  # port delays count from the tree's mean arrival once it is built
  set clock_tree_built [expr {$stage ni {1_floorplan 2_power 3_place}}]
  read_stage_constraints $clock_tree_built
  set_layout_rules

  # parasitics
  set clock_net [[$block findBTerm clk] getNet]
  if {[$clock_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
      error "parasitic annotation not understood: $annotation"
    }
    if {$partial > 0} {
      error "$partial drivers are partly annotated after extraction"
    }
    set parasitics "router's extraction"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  set period [format %.1f [get_property [get_clocks clk] period]]
  file mkdir [file dirname $::env(CLASS_REPORT)]
  set report [open $::env(CLASS_REPORT).partial w]
  puts $report "$level $stage ([file tail $::env(CLASS_LAYOUT)]), constraints $constraints (clk $period ps), corner $corner, $parasitics"
  puts $report "classes from [file tail $::env(CLASS_FILE)], clocks [expr {$clock_tree_built ? "propagated" : "ideal"}], scan_en held low"
  puts $report "Times in ps. Every endpoint falls in the class of its worst path. Skew is the"
  puts $report "capture clock's arrival less the launch clock's, reconvergence pessimism"
  puts $report "removed, so that a positive skew helps setup and hurts hold. Launch is the"
  puts $report "start cell's arc from its clock pin (register, macro or tile model), cells and"
  puts $report "wires the rest of the data path, ext the arrival at an input port from the"
  puts $report "launch edge (the budget reference's latency included) and any output delay,"
  puts $report "and check the library's setup or hold time. Starts launch on the rising edge."
  puts $report "A path under set_max_delay has no skew and counts from its clock pin. Port"
  puts $report "budgets count from the register nearest this corner's mean arrival."
  puts $report ""

  set ::class_worst [dict create]
  set ::class_counts [dict create]
  set ::starts_seen [dict create]
  set ::ends_seen [dict create]
  set ::later {}
  lassign [report_check $report $classes max] setup_endpoints setup_other
  lassign [report_check $report $classes min] hold_endpoints hold_other
  puts -nonewline $report [join $::later "\n"]
  close $report

  # every pattern and every class must match some path of either check
  set unmatched {}
  dict for {class fields} $classes {
    foreach patterns $fields seen [list $::starts_seen $::ends_seen] {
      foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
          continue
        }
        set hit 0
        foreach point [dict keys $seen] {
          set at [string last @ $point]
          if {[pattern_matches $pattern [string range $point 0 $at-1] [string range $point $at+1 end]]} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          lappend unmatched "$class $pattern"
        }
      }
    }
  }
  if {[llength $unmatched] > 0} {
    error "class patterns match no path: [join $unmatched {; }]"
  }
  dict for {class counts} $::class_counts {
    if {[tcl::mathop::+ {*}$counts] == 0} {
      error "class $class holds no endpoint"
    }
  }

  file rename -force $::env(CLASS_REPORT).partial $::env(CLASS_REPORT)
  foreach min_max {max min} {
    set ranked [lsort -real -index 1 [lmap {class entry} [dict get $::class_worst $min_max] {list $class [lindex $entry 0]}]]
    lassign [lindex $ranked 0] worst_class($min_max) worst_slack($min_max)
  }
  puts [format "RECORD %s setup %d endpoints, %d in no class, worst %.1f ps in %s; hold %d endpoints, %d in no class, worst %.1f ps in %s; %s" \
    $name $setup_endpoints $setup_other $worst_slack(max) $worst_class(max) $hold_endpoints $hold_other \
    $worst_slack(min) $worst_class(min) \
    $::env(CLASS_REPORT)]
} message]} {
  file delete $::env(CLASS_REPORT).partial
  puts "FAIL $name $message"
  exit 1
}
exit 0
