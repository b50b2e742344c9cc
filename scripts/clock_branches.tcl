source [file join [file dirname [info script]] .. flow pdr_top setup.tcl]

set stage $::env(BRANCH_STAGE)
set corner $::env(BRANCH_CORNER)
set spef $::env(BRANCH_SPEF)
set name "pdr_top clock_branches $stage $corner"

proc input_file {path} {
  if {![file isfile $path]} {
    error "input is missing: $path"
  }
  return $path
}

# count, least, mean and largest of a list of arrivals
proc spread_of {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# the rising edge of clk at a pin, midway between early and late
proc rising_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc group_row {report row label members gate_depth gate_at buffers overall_mean} {
  lassign [spread_of [lmap sink $members {lindex $sink 4}]] count low mean high
  set depths [lsort -integer [lmap sink $members {lindex $sink 3}]]
  set depth [lindex $depths 0]
  if {[lindex $depths end] != $depth} {
    append depth -[lindex $depths end]
  }
  puts $report [format $row $label $count $depth $buffers $gate_depth $gate_at \
    [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]] \
    [format %+.1f [expr {$mean - $overall_mean}]]]
  return [list $label [expr {$high - $low}] [expr {$mean - $overall_mean}]]
}

proc plain {text} {
  return [string map {\\ {}} $text]
}

if {[catch {
  file delete $::env(BRANCH_REPORT)
  foreach variable {TECH_LEF SYNTH_NETLIST_FILES SDC_FILE RCX_RULES} {
    input_file [lindex $::env($variable) 0]
  }
  set library_corner [dict get {SS slow FF fast} $corner]
  foreach lef $::env(SC_LEF) {
    input_file $lef
  }
  foreach library $::env([string toupper $library_corner]_LIB_FILES) {
    input_file $library
  }
  read_libraries $library_corner
  read_db [input_file $::env(RESULTS_DIR)/$stage.odb]
  set block [ord::get_db_block]

  # functional mode with scan_en held low, port delays from the tree's mean
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_layout_rules

  # parasitics
  set root_net [[$block findBTerm clk] getNet]
  if {$spef ne ""} {
    read_spef [input_file $spef]
    set parasitics "sign-off SPEF $spef"
  } elseif {[$root_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
    set parasitics "router's extraction"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  if {$parasitics ne "placement estimate"} {
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
      error "parasitic annotation not understood: $annotation"
    }
    if {$partial > 0} {
      error "$partial drivers are partly annotated, so the parasitics do not match $stage"
    }
    append parasitics ", $unannotated drivers without parasitics"
  }

  # the tree from the clk port, one branch for each clock gate
  set register_pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set register_pins [plain [get_full_name $pin]] $pin
  }
  set gate_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set gate_pins [plain [get_full_name $pin]] $pin
    }
  }
  set gate_buffers [dict create]
  set sinks {}
  set gates {}
  set trunk_buffers 0
  set tree_buffers 0
  set pending [list [list $root_net 0 ungated]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net depth branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr tree_buffers
        if {$branch eq "ungated"} {
          incr trunk_buffers
        } else {
          dict incr gate_buffers $branch
        }
        set output [lsearch -inline -all -not [lmap term [$inst getITerms] {
          expr {[$term isOutputSignal] ? [$term getNet] : ""}}] {}]
        lappend pending [list [lindex $output 0] [expr {$depth + 1}] $branch]
      } elseif {[string match ICG* $master]} {
        if {$branch ne "ungated"} {
          error "clock gate [$inst getName] sits under $branch"
        }
        set gate [plain [$inst getName]]
        lappend gates [list $gate $depth [rising_arrival [dict get $gate_pins $pin_name]]]
        dict set gate_buffers $gate 0
        lappend pending [list [[$inst findITerm GCLK] getNet] $depth $gate]
      } elseif {[dict exists $register_pins $pin_name]} {
        if {[string match fakeram* $master]} {
          set kind memory
        } elseif {$master eq "pdr_tile"} {
          set kind tile
        } else {
          set kind register
        }
        lappend sinks [list $pin_name $branch $kind $depth [rising_arrival [dict get $register_pins $pin_name]]]
      } else {
        error "$pin_name ($master) is on the clock tree but is neither a buffer, a clock gate nor a register clock pin"
      }
    }
  }
  if {[llength $sinks] != [dict size $register_pins]} {
    error "the tree reaches [llength $sinks] sinks of [dict size $register_pins] register clock pins of clk"
  }

  # registers on the stream ports, then with the core scan ports added,
  # through any logic on arcs that case analysis leaves enabled
  set stream_inputs [get_ports {hist_tvalid hist_tlast hist_tdata* res_tready}]
  set stream_outputs [get_ports {hist_tready res_tvalid res_tlast res_tdata*}]
  set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set sink_of [dict create]
  foreach sink $sinks {
    set pin_name [lindex $sink 0]
    dict set sink_of [string range $pin_name 0 [string last / $pin_name]-1] $sink
  }
  set port_sets {}
  foreach {label inputs outputs} [list "stream ports" $stream_inputs $stream_outputs \
      "stream and scan ports" [concat $stream_inputs $scan_inputs] [concat $stream_outputs $scan_outputs]] {
    set captured [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
    set launched [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]
    set found [dict create]
    set others 0
    foreach pin [concat $captured $launched] {
      set pin_name [plain [get_full_name $pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set inst [string range $pin_name 0 $slash-1]
      if {[dict exists $sink_of $inst]} {
        dict set found $inst [lindex [dict get $sink_of $inst] 4]
      } else {
        incr others
      }
    }
    lappend port_sets $label $found $others
  }

  # cells that synthesis did not write, and which repair named them
  set synthesized [dict create]
  set netlist [open [input_file [lindex $::env(SYNTH_NETLIST_FILES) 0]]]
  set line_number 0
  while {[gets $netlist line] >= 0} {
    incr line_number
    if {[string index $line end] ne "("} {
      continue
    }
    if {[regexp {^\s*module\s} $line]} {
      continue
    }
    if {![regexp {^\s+\S+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> instance]} {
      close $netlist
      error "unread netlist line $line_number: $line"
    }
    dict set synthesized [plain [string trimleft $instance \\]] 1
  }
  close $netlist
  if {[dict size $synthesized] == 0} {
    error "no instance read from the synthesized netlist"
  }
  set added [dict create]
  set added_count 0
  foreach inst [logic_cells] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set inst_name [plain [$inst getName]]
    if {[dict exists $synthesized $inst_name]} {
      continue
    }
    incr added_count
    regexp {^[A-Za-z_]*} $inst_name prefix
    set prefix [string trimright $prefix _]
    dict incr added [expr {$prefix eq "" ? "(numbered)" : $prefix}]
  }
  set hold_buffers [expr {[dict exists $added hold] ? [dict get $added hold] : 0}]

  # branch table
  set all [spread_of [lmap sink $sinks {lindex $sink 4}]]
  set overall_mean [lindex $all 2]
  file mkdir [file dirname $::env(BRANCH_REPORT)]
  set report [open $::env(BRANCH_REPORT) w]
  puts $report "pdr_top clock clk, stage $stage, corner $corner, $parasitics"
  puts $report "Arrivals are of the rising edge at the sink clock pins, midway between early"
  puts $report "and late, in ps. Depth counts the clock buffers from the clk port to a sink,"
  puts $report "gdepth those to the clock gate, whose own arrival is gate_at. Bufs counts the"
  puts $report "buffers below a gate, or above every gate for the ungated registers. Offset"
  puts $report "is a group's mean less the mean over every sink."
  puts $report ""
  set row "%-48s %5s %5s %5s %5s %8s %8s %8s %8s %7s %7s"
  puts $report [format $row group sinks depth bufs gdepth gate_at min mean max spread offset]

  set rows {}
  foreach gate [lsort -index 0 $gates] {
    lassign $gate gate depth arrival
    set members [lsearch -all -inline -index 1 -exact $sinks $gate]
    lappend rows [group_row $report $row $gate $members $depth [format %.1f $arrival] \
      [dict get $gate_buffers $gate] $overall_mean]
  }
  puts $report ""
  set ungated [lsearch -all -inline -index 2 -exact [lsearch -all -inline -index 1 -exact $sinks ungated] register]
  group_row $report $row "ungated registers" $ungated - - $trunk_buffers $overall_mean
  foreach {label kind} {"tile clock pins" tile "memory clock pins" memory "top registers" register} {
    group_row $report $row $label [lsearch -all -inline -index 2 -exact $sinks $kind] - - - $overall_mean
  }
  group_row $report $row "every sink" $sinks - - $tree_buffers $overall_mean

  # port registers, with the largest distance from their own mean
  puts $report ""
  puts $report "port registers: D reached from an input port, or output reaching an output"
  puts $report "port, through any logic on arcs that scan_en held low leaves enabled"
  puts $report "(get_fanout -endpoints_only, get_fanin -startpoints_only, -trace_arcs enabled)"
  puts $report [format "%-48s %6s %8s %8s %8s %8s %9s %6s" ports registers min mean max spread from_mean others]
  set port_summary {}
  foreach {label found others} $port_sets {
    lassign [spread_of [dict values $found]] count low mean high
    set worst 0.0
    foreach arrival [dict values $found] {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f %9.1f %6d" \
      $label $count $low $mean $high [expr {$high - $low}] $worst $others]
    lappend port_summary [format "%s %d, mean %.1f, from mean %.1f" $label $count $mean $worst]
  }

  # cells added after synthesis
  puts $report ""
  puts $report "cells added after synthesis, by name: $added_count (tap, end, filler and decap cells left out)"
  foreach prefix [lsort [dict keys $added]] {
    puts $report [format "  %-24s %6d" $prefix [dict get $added $prefix]]
  }
  puts $report "hold buffers (hold): $hold_buffers"
  puts $report "clock buffers on the clk tree: $tree_buffers, of which $trunk_buffers above the clock gates"
  close $report

  set widest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  set furthest [lindex [lsort -real -decreasing -index 2 [lmap entry $rows {
    list [lindex $entry 0] [lindex $entry 1] [expr {abs([lindex $entry 2])}] [lindex $entry 2]}]] 0]
  lassign $all count low mean high
  puts [format "RECORD %s %d sinks, %.1f to %.1f ps, mean %.1f, spread %.1f; widest gated branch %s %.1f; furthest %s %+.1f; %s; %d hold buffers, %d cells added, %d clock buffers (%s)" \
    $name $count $low $high $mean [expr {$high - $low}] [lindex $widest 0] [lindex $widest 1] \
    [lindex $furthest 0] [lindex $furthest 3] [join $port_summary {; }] $hold_buffers $added_count $tree_buffers $parasitics]
} message]} {
  puts "FAIL $name $message"
  exit 1
}
exit 0
