source [file join [file dirname [info script]] .. flow pdr_tile setup.tcl]
source [file join $flow_lib metal_eco.tcl]

set level $::env(REACH_LEVEL)
set name "$level spare_reach"

# cost of an AND2 at SS as the review of the spare cells timed it: 21 ps on
# the path, 51 ps with the spare 20.5 um away and 66 ps 30 um away, taken
# here as um of detour (driver to spare to pin less driver to pin). The line
# through 21 ps that fits both points best has 1.488 ps per um (51.5 and
# 65.6 ps at the two points)
set gate_ps 21.0
set detour_ps_per_um 1.488

proc input_file {path} {
  if {![file isfile $path]} {
    error "input is missing: $path"
  }
  return $path
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [um $x] [um $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the one driver of the net on a register input, a cell pin or a port:
# its name, place and cell
proc driver_of {iterm} {
  set net [$iterm getNet]
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$net eq "NULL"} {
    error "$label is not connected"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [list "[[$other getInst] getName]/[[$other getMTerm] getName]" [pin_point $other] \
        [[[$other getInst] getMaster] getName]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set box [$port getBBox]
      lappend drivers [list [$port getName] [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]] port]
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] on $label has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# register groups write bit and lane indices as [*]
proc register_group {register} {
  regsub {\[[0-9]+\]$} $register {} group
  regsub -all {\[[0-9]+\]} $group {[*]} group
  return $group
}

proc margin_text {value} {
  return [format "%.1f" $value]
}

if {[catch {
  set layout [input_file $::env(REACH_LAYOUT)]
  set report $::env(REACH_REPORT)
  # setup at SS alone
  read_libraries slow
  read_db $layout
  set block [ord::get_db_block]

  # free spare AND2, at the point where the ECO stage measures from
  set spares {}
  set spare_count 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_and2_* [$inst getName]]} {
      continue
    }
    incr spare_count
    if {[spare_is_free $inst]} {
      lassign [iterm_centre [lindex [$inst getITerms] 0]] x y
      lappend spares [$inst getName] [list [um $x] [um $y]]
    }
  }
  if {[llength $spares] == 0} {
    error "$layout holds no free spare AND2 ($spare_count spare AND2 in all)"
  }

  # D pins of the flip-flops and enables of the clock gates; the spare
  # flip-flops are left out, and a register whose name does not read as
  # unit, register and the synthesized cell's suffix stops the check
  set endpoints {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set instance [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [$master getName]]} {
      if {![regexp {^(u_[a-z_]+)\.(.+)\.u_icg$} $instance -> unit register]} {
        error "unread clock gate $instance ([$master getName])"
      }
      lappend endpoints [list enable $unit $register $inst ENA]
    } elseif {[$master findMTerm D] ne "NULL"} {
      if {![regexp {^(u_[a-z_]+)\.(.+)\$_[A-Z0-9_]+_$} $instance -> unit register]} {
        error "unread register $instance ([$master getName])"
      }
      lappend endpoints [list data $unit $register $inst D]
    } else {
      error "unread sequential cell $instance ([$master getName])"
    }
  }
  if {[llength [lsearch -all -index 0 $endpoints data]] == 0} {
    error "$layout holds no flip-flop outside the spares"
  }

  read_stage_constraints 1
  set_layout_rules
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options

  # slack, nearest spare by detour and margin of each endpoint
  set rows {}
  set constants {}
  foreach endpoint $endpoints {
    lassign $endpoint kind unit register inst pin_name
    set iterm [$inst findITerm $pin_name]
    set pins [get_pins -quiet "[$inst getName]/$pin_name"]
    set label "[string map {\\ {}} [$inst getName]]/$pin_name"
    if {[llength $pins] != 1} {
      error "the timer finds [llength $pins] pins for $label"
    }
    lassign [driver_of $iterm] driver driver_point driver_cell

    # bits that synthesis ties to a constant have no path to time
    if {[string match TIE* $driver_cell]} {
      lappend constants "$label ($driver_cell)"
      continue
    }
    set slack [get_property $pins slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      error "$label has no setup check (slack $slack)"
    }
    set load_point [pin_point $iterm]
    set direct [distance $driver_point $load_point]
    set best ""
    foreach {spare point} $spares {
      set detour [expr {[distance $driver_point $point] + [distance $point $load_point] - $direct}]
      if {$best eq "" || $detour < $best_detour} {
        set best $spare
        set best_detour $detour
        set best_reach [distance $point $load_point]
      }
    }
    set cost [expr {$gate_ps + $detour_ps_per_um * $best_detour}]
    lappend rows [list $kind $unit $unit.[register_group $register] $label $slack $driver $best \
      $best_reach $best_detour $cost [expr {$slack - $cost}]]
  }

  # every endpoint, for other tools
  file mkdir [file dirname $report]
  set table [open [file rootname $report].tsv w]
  puts $table [join {kind unit group endpoint slack_ps driver spare spare_to_pin_um detour_um cost_ps margin_ps} "\t"]
  foreach row $rows {
    lassign $row kind unit group label slack driver spare reach detour cost margin
    puts $table [join [list $kind $unit $group $label [format %.1f $slack] $driver $spare \
      [format %.2f $reach] [format %.2f $detour] [format %.1f $cost] [format %.1f $margin]] "\t"]
  }
  close $table

  set stream [open $report w]
  puts $stream "$level: setup at SS on $layout with the flow's extraction, and an AND2 from the"
  puts $stream "nearest free spare AND2 on each register input alone ([expr {[llength $spares] / 2}] of $spare_count free),"
  puts $stream "costing $gate_ps ps + $detour_ps_per_um ps per um of detour (driver to spare to pin less driver to pin)"
  puts $stream ""

  # by unit, then by register group
  foreach {title column} {unit 1 "register group" 2} {
    set totals [dict create]
    foreach row [lsearch -all -inline -index 0 $rows data] {
      set key [lindex $row $column]
      set margin [lindex $row end]
      dict update totals $key entry {
        if {![info exists entry]} {
          set entry [list 0 0 $margin [lindex $row 3]]
        }
        lassign $entry count meeting worst worst_label
        incr count
        if {$margin >= 0} {
          incr meeting
        }
        if {$margin < $worst} {
          set worst $margin
          set worst_label [lindex $row 3]
        }
        set entry [list $count $meeting $worst $worst_label]
      }
    }
    set width [tcl::mathfunc::max 16 {*}[lmap key [dict keys $totals] {string length $key}]]
    puts $stream [format "%-*s %9s %8s %7s %10s  %s" $width $title endpoints meeting share worst_ps "worst endpoint"]
    set all_count 0
    set all_meeting 0
    set all_worst ""
    foreach key [lsort [dict keys $totals]] {
      lassign [dict get $totals $key] count meeting worst worst_label
      puts $stream [format "%-*s %9d %8d %6.1f%% %10s  %s" $width $key $count $meeting \
        [expr {100.0 * $meeting / $count}] [margin_text $worst] $worst_label]
      incr all_count $count
      incr all_meeting $meeting
      if {$all_worst eq "" || $worst < $all_worst} {
        set all_worst $worst
        set all_label $worst_label
      }
      if {$column == 1} {
        puts [format "RECORD %s %s %d of %d register inputs (%.1f%%) meet setup with the AND2, worst margin %.1f ps" \
          $name $key $meeting $count [expr {100.0 * $meeting / $count}] $worst]
      }
    }
    puts $stream [format "%-*s %9d %8d %6.1f%% %10s  %s" $width all $all_count $all_meeting \
      [expr {100.0 * $all_meeting / $all_count}] [margin_text $all_worst] $all_label]
    puts $stream ""
    if {$column == 1} {
      puts [format "RECORD %s all %d of %d register inputs (%.1f%%) meet setup with the AND2, worst margin %.1f ps" \
        $name $all_meeting $all_count [expr {100.0 * $all_meeting / $all_count}] $all_worst]
    }
  }

  set heading [format "%-52s %8s  %-22s %8s %9s %7s %9s" endpoint slack_ps spare spare_um detour_um cost_ps margin_ps]
  proc endpoint_line {row} {
    lassign $row kind unit group label slack driver spare reach detour cost margin
    return [format "%-52s %8.1f  %-22s %8.1f %9.1f %7.1f %9.1f" $label $slack $spare $reach $detour $cost $margin]
  }

  puts $stream "clock-gate enables"
  puts $stream $heading
  set enables [lsort -real -index end [lsearch -all -inline -index 0 $rows enable]]
  foreach row $enables {
    puts $stream [endpoint_line $row]
  }
  set failing_enables [lmap row $enables {expr {[lindex $row end] < 0 ? $row : [continue]}}]
  puts [format "RECORD %s enables %d of %d clock-gate enables meet setup with the AND2, worst margin %.1f ps" \
    $name [expr {[llength $enables] - [llength $failing_enables]}] [llength $enables] [lindex $enables 0 end]]
  puts $stream ""

  set failing [lsort -real -index end [lmap row [lsearch -all -inline -index 0 $rows data] \
    {expr {[lindex $row end] < 0 ? $row : [continue]}}]]
  puts $stream "register inputs that miss setup with the AND2 ([llength $failing])"
  puts $stream $heading
  foreach row $failing {
    puts $stream [endpoint_line $row]
  }
  puts $stream ""

  puts $stream "register inputs on a tie cell, left out of the shares ([llength $constants])"
  foreach constant [lsort -dictionary $constants] {
    puts $stream $constant
  }
  puts [format "RECORD %s %d register inputs on a tie cell left out" $name [llength $constants]]
  close $stream
} message]} {
  puts "FAIL $name $message"
  exit 1
}
exit 0
