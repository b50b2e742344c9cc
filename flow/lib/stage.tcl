# the router's own options and messages
if {![info exists ::env(ROUTER_HOOKS)]} {
  error "ROUTER_HOOKS is not set; it must name the file of the router's own options"
}
source $::env(ROUTER_HOOKS)

# corners slow and fast read SLOW_LIB_FILES and FAST_LIB_FILES
proc read_libraries {{corners {slow fast}}} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_layout_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(SET_RC_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc note_unmatched {command code result operation} {
  if {$code != 0 || $::checking_query} {
    return
  }
  set ::checking_query 1
  set query [lindex $command 0]
  set words [lrange $command 1 end]
  if {[llength $result] == 0} {
    lappend ::unmatched_queries $command
  } elseif {[lsearch -glob $words -*] < 0} {
    foreach pattern [concat {*}$words] {
      if {[llength [$query -quiet $pattern]] == 0} {
        lappend ::unmatched_queries "$query $pattern"
      }
    }
  }
  set ::checking_query 0
}

# a query in the constraints that matches nothing stops the stage
proc read_constraints {file} {
  set ::unmatched_queries {}
  set ::checking_query 0
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    trace add execution $query leave note_unmatched
  }
  read_sdc $file
  foreach query $queries {
    trace remove execution $query leave note_unmatched
  }
  if {[llength $::unmatched_queries] > 0} {
    error "constraints match nothing: [join $::unmatched_queries {; }]"
  }
}

# names that a check of the constraints lists, one file a check; a line that
# is neither a count nor a name stops the stage
proc constraint_gaps {check} {
  set listing [file join $::env(REPORTS_DIR) check_setup$check.txt]
  check_setup -verbose $check > $listing
  set names {}
  set stream [open $listing]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } elseif {$line ne "" && ![regexp {^\[WARNING [A-Z]+-[0-9]+\] } $line] && ![regexp {^Warning: There (is|are) [0-9]+ } $line]} {
      close $stream
      error "unread line in $listing: $line"
    }
  }
  close $stream
  return $names
}

proc unloaded_input {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$port getNet] getITerms]] == 0}]
}

# unconstrained endpoints, unclocked registers, loops and unconnected
# supply pins stop the stage
proc check_stage {} {
  set checks {-no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
  if {![check_setup -verbose {*}$checks]} {
    error "the constraints leave gaps"
  }

  # an asynchronous input has a maximum delay in place of an input delay
  set asynchronous [expr {[info exists ::asynchronous_inputs] ? $::asynchronous_inputs : {}}]
  set gaps {}
  foreach port [constraint_gaps -no_input_delay] {
    if {$port ni $asynchronous} {
      lappend gaps "$port has no input delay"
    }
  }

  # once clocks are propagated the timer lists unread inputs as endpoints
  foreach endpoint [constraint_gaps -unconstrained_endpoints] {
    if {![unloaded_input $endpoint]} {
      lappend gaps "$endpoint is not timed"
    }
  }
  if {[llength $gaps] > 0} {
    error "the constraints leave gaps: [join $gaps {, }]"
  }

  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# the stage's constraints; inputs named in ::free_inputs lose their case
# analysis, and once the tree is built, port delays count from its arrival
proc read_stage_constraints {clock_tree_built} {
  set ::clock_tree_built $clock_tree_built
  read_constraints $::env(SDC_FILE)
  if {[info exists ::free_inputs]} {
    foreach port $::free_inputs {
      unset_case_analysis [get_ports $port]
    }
  }
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {stage {clock_tree_built 0} {corners {slow fast}}} {
  read_libraries $corners
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_stage_constraints $clock_tree_built
  set_layout_rules
}

proc save_stage {stage {with_def 0}} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  if {$with_def} {
    write_def $::env(RESULTS_DIR)/$stage.def
  }
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER" || [string match *DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc cell_share {pattern} {
  set count 0
  set cells [logic_cells]
  foreach inst $cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return [list $count [llength $cells]]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# figures of a stage, one "name value" line each, and the worst paths beside them
proc report_stage {stage {more {}}} {
  set reports $::env(REPORTS_DIR)
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [cell_share $::env(SLVT_CELL_PATTERN)] slvt cells

  set figures [list \
    die_um [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    core_um [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    utilization_pct [format "%.1f" [core_utilization]] \
    cells $cells \
    slvt_pct [format "%.1f" [expr {100.0 * $slvt / $cells}]] {*}$more]
  foreach corner [scene_names] {
    set scene [sta::find_scene $corner]
    lappend figures \
      setup_wns_${corner}_ps [format "%.1f" [expr {1e12 * [sta::worst_slack_scene $scene max]}]] \
      setup_tns_${corner}_ps [format "%.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]] \
      hold_wns_${corner}_ps [format "%.1f" [expr {1e12 * [sta::worst_slack_scene $scene min]}]] \
      hold_tns_${corner}_ps [format "%.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }

  set stream [open $reports/$stage.figures w]
  foreach {name value} $figures {
    puts $stream "$name $value"
    puts "$stage $name $value"
  }
  close $stream

  report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance} > $reports/$stage.setup_paths
  report_checks -path_delay min -group_path_count 20 > $reports/$stage.hold_paths
}
