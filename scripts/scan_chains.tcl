proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# the spare flip-flops stand outside the chains by plan, and only as the
# plain cell that the placement stage puts there
proc is_spare_flop {inst} {
  return [expr {[regexp {^spare_.+_h?flop_[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] eq "DFFHQNx1_ASAP7_75t_R"}]
}

proc is_latch {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(S?DFF|SDF)} [$master getName]]
}

# buffers and inverters pass a chain's bit from A to Y
proc repeater_inversion {master} {
  if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL" || [llength [$master getMTerms]] > 4} {
    return ""
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} [$master getName]]} {
    return 1
  }
  return ""
}

# the scan inputs reached from a net through repeaters: a scan flop's SI,
# a block's scan_in pin, a latch's D or a scan_out port, each with the
# inversions on the way
proc chain_successors {net} {
  set found {}
  set seen [dict create]
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inversions
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend found [list block $inst $inversions $index]
          }
        } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
          lappend found [list flop $inst $inversions]
        } elseif {$pin eq "D" && [is_latch $master]} {
          lappend found [list latch $inst $inversions]
        } elseif {[set inversion [repeater_inversion $master]] ne ""} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + $inversion}]]
        }
      }
    }
    set nets $next
  }
  return $found
}

# a chain from its input port: the list of elements ({flop NAME},
# {latch NAME} or {block NAME INDEX}), the output port and the inversions
proc trace_chain {block in_port} {
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL"} {
    error "no port $in_port"
  }
  set net [$bterm getNet]
  set elements {}
  set inversions 0
  set limit [llength [$block getInsts]]
  while {[llength $elements] <= $limit} {
    if {$net eq "NULL"} {
      error "chain from $in_port stops after [llength $elements] elements"
    }
    set found [chain_successors $net]
    if {[llength $found] != 1} {
      error "chain from $in_port reaches [llength $found] scan inputs from net [$net getName]"
    }
    lassign [lindex $found 0] kind object passed index
    incr inversions $passed
    switch $kind {
      port {
        return [list $elements [$object getName] $inversions]
      }
      flop {
        lappend elements [list flop [$object getName]]
        if {[$object findITerm QN] ne "NULL"} {
          set net [[$object findITerm QN] getNet]
          incr inversions
        } else {
          set net [[$object findITerm Q] getNet]
        }
      }
      latch {
        lappend elements [list latch [$object getName]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        lappend elements [list block [$object getName] $index]
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  error "chain from $in_port loops"
}

proc chain_flops {elements} {
  set flops {}
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      lappend flops [lindex $element 1]
    }
  }
  return $flops
}

# the flow's record, one row an element: "CHAIN POSITION NAME [INVERSIONS]"
# for a flop, "CHAIN tile NAME" and "CHAIN lockup NAME"; returns a dict of
# element lists by chain
proc read_chain_record {path} {
  set record [dict create]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[string match {#*} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^([0-9]+) [0-9]+ (\S+)( [0-9]+)?$} $line -> chain name]} {
      dict lappend record $chain [list flop $name]
    } elseif {[regexp {^([0-9]+) tile (\S+)$} $line -> chain name]} {
      dict lappend record $chain [list block $name]
    } elseif {[regexp {^([0-9]+) lockup (\S+)$} $line -> chain name]} {
      dict lappend record $chain [list latch $name]
    } else {
      close $stream
      error "$path line $number is not understood: $line"
    }
  }
  close $stream
  return $record
}

# flops that no chain may end on; pdr_sync2 names its first flop stage1
proc is_first_sync_stage {name} {
  return [string match [setting SYNC_FIRST_STAGE] $name]
}
