# a change for a metal-only ECO, one line each:
#   cell LABEL driver|load port:NAME|pin:INSTANCE/PIN|net:NAME [master:PATTERN]
#   gate LABEL KIND PIN=pin:INSTANCE/PIN|net:NAME|gate:LABEL ...
#   load LABEL INSTANCE/PIN
# a cell is the one cell of the base that drives the net of the port, pin or
# net, or the one that the net feeds, of a master matching PATTERN where one
# is given, and @LABEL stands for its name wherever an instance is named; a
# change so written holds none of the names that the router's repair gives,
# which differ from one layout to the next. A gate takes a free spare of its
# kind; its listed inputs leave their tie for the named nets (pin: names the
# net now on that pin, before any edit; gate: the output of a gate listed
# earlier), and each load pin moves to the gate's output net eco_LABEL
proc read_change {path} {
  set cells {}
  set gates {}
  set loads [dict create]
  set stream [open $path]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    switch -- [lindex $words 0] {
      cell {
        if {[llength $words] ni {4 5} || [lindex $words 2] ni {driver load}
            || ![regexp {^(port|pin|net):(.+)$} [lindex $words 3] -> type ref]} {
          error "$path:$number: a cell needs a label, driver or load, a port, pin or net, and may take a master: $line"
        }
        set pattern *
        if {[llength $words] == 5 && ![regexp {^master:(.+)$} [lindex $words 4] -> pattern]} {
          error "$path:$number: unread master [lindex $words 4]"
        }
        if {[lindex $words 1] in [lmap cell $cells {lindex $cell 0}]} {
          error "$path:$number: cell [lindex $words 1] is listed twice"
        }
        lappend cells [list [lindex $words 1] [lindex $words 2] $type $ref $pattern "$path:$number"]
      }
      gate {
        if {[llength $words] < 4} {
          error "$path:$number: a gate needs a label, a kind and inputs: $line"
        }
        set inputs {}
        foreach word [lrange $words 3 end] {
          if {![regexp {^([A-Za-z0-9]+)=(pin|net|gate):(.+)$} $word -> pin type ref]} {
            error "$path:$number: unread input $word"
          }
          lappend inputs $pin $type $ref
        }
        lappend gates [list [lindex $words 1] [lindex $words 2] $inputs]
      }
      load {
        if {[llength $words] != 3} {
          error "$path:$number: a load needs a label and one pin: $line"
        }
        dict lappend loads [lindex $words 1] [lindex $words 2]
      }
      default {
        error "$path:$number: unread line: $line"
      }
    }
  }
  close $stream
  if {[llength $gates] == 0} {
    error "$path holds no gate"
  }
  foreach label [dict keys $loads] {
    if {$label ni [lmap gate $gates {lindex $gate 0}]} {
      error "$path: load of unknown gate $label"
    }
  }
  return [list $cells $gates $loads]
}

# the instance of a name, or of @LABEL, a cell that the change found earlier
proc find_inst {name} {
  if {[string index $name 0] eq "@"} {
    set label [string range $name 1 end]
    if {![dict exists $::change_cells $label]} {
      error "$name names no cell found before it"
    }
    return [dict get $::change_cells $label]
  }
  return [[ord::get_db_block] findInst $name]
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

proc resolve_net {type ref} {
  if {$type eq "net"} {
    set net [[ord::get_db_block] findNet $ref]
  } elseif {$type eq "port"} {
    set bterm [[ord::get_db_block] findBTerm $ref]
    if {$bterm eq "NULL"} {
      error "no port $ref"
    }
    set net [$bterm getNet]
  } else {
    set net [[find_iterm $ref] getNet]
  }
  if {$net eq "NULL"} {
    error "no net for $type:$ref"
  }
  return $net
}

# each cell of the change is the one driver or load of its net, on the base
proc find_cells {cells log} {
  foreach cell $cells {
    lassign $cell label relation type ref pattern place
    set query "$relation of $type:$ref[expr {$pattern eq "*" ? "" : " of master $pattern"}]"
    if {[catch {resolve_net $type $ref} net]} {
      error "$place: cell $label, $query: $net"
    }
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($relation eq "driver" ? [$iterm isOutputSignal] : [$iterm isInputSignal])
          && [string match $pattern [[$inst getMaster] getName]] && $inst ni $found} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      set names [lmap inst $found {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}]
      error [format "%s: cell %s, %s on net %s, matches %s" $place $label $query [$net getName] \
        [expr {[llength $found] == 0 ? "no cell" : "[llength $found] cells: [join $names {, }]"}]]
    }
    set inst [lindex $found 0]
    dict set ::change_cells $label $inst
    puts $log "cell $label [$inst getName] [[$inst getMaster] getName]: $query"
  }
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# where a gate is wanted: the centre of its input nets' drivers and its loads
proc wanted_point {nets load_iterms} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [iterm_centre $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm $load_iterms {
    lappend points [iterm_centre $iterm]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match spare_*_tielo_* [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# a spare is free while its inputs sit on a spare tie and its outputs are open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![is_tie_net $net])} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind point reach taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_${kind}_* [$inst getName]] || $inst in $taken || ![spare_is_free $inst]} {
      continue
    }
    lassign [iterm_centre [lindex [$inst getITerms] 0]] x y
    set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $kind spare is left"
  }
  if {$best_distance > $reach} {
    error [format "no free %s spare within %.1f um of (%.2f, %.2f): the nearest, %s, is %.1f um away" $kind $reach \
      [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [$best getName] $best_distance]
  }
  return [list $best $best_distance]
}

# maps each gate of the change onto a spare and makes its connections;
# returns the nets whose pins changed
proc apply_change {path reach log} {
  lassign [read_change $path] cells gates loads
  set block [ord::get_db_block]

  # every reference is read before any edit; a gate's output net is made
  # before the gates that read it are mapped
  set ::change_cells [dict create]
  find_cells $cells $log
  set plan {}
  set labels {}
  set read_by_gates {}
  foreach gate $gates {
    lassign $gate label kind inputs
    set nets {}
    foreach {pin type ref} $inputs {
      if {$type eq "gate"} {
        if {$ref ni $labels} {
          error "gate $label reads gate $ref, which is not listed before it"
        }
        lappend read_by_gates $ref
        lappend nets $pin gate:$ref
      } else {
        lappend nets $pin [resolve_net $type $ref]
      }
    }
    set load_iterms [lmap name [expr {[dict exists $loads $label] ? [dict get $loads $label] : {}}] {find_iterm $name}]
    lappend plan [list $label $kind $nets $load_iterms]
    lappend labels $label
  }
  foreach step $plan {
    lassign $step label kind nets load_iterms
    if {[llength $load_iterms] == 0 && $label ni $read_by_gates} {
      error "gate $label drives no load"
    }
  }

  set taken {}
  set touched {}
  foreach step $plan {
    lassign $step label kind nets load_iterms
    dict for {pin net} $nets {
      if {[string match gate:* $net]} {
        dict set nets $pin [$block findNet eco_[string range $net 5 end]]
      }
    }
    lassign [nearest_spare $kind [wanted_point [dict values $nets] $load_iterms] $reach $taken] spare distance
    lappend taken $spare
    puts $log [format "gate %s %s %s %.1f um" $label $kind [$spare getName] $distance]
    $spare setDoNotTouch 0

    dict for {pin net} $nets {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
        error "$kind has no input $pin"
      }
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      $iterm connect $net
      lappend touched $tie $net
    }

    set outputs [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set net [odb::dbNet_create $block eco_$label]
    [lindex $outputs 0] connect $net
    lappend touched $net
    foreach iterm $load_iterms {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend touched $old
      puts $log "load $label [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName]"
    }
    $spare setDoNotTouch 1
  }
  return [lsort -unique $touched]
}

# the stage of either level: reads the base's routed database, applies the
# change, routes the changed nets and writes 7_metal_eco
proc metal_eco_stage {} {
  read_libraries
  read_db $::env(ECO_BASE_DB)
  read_stage_constraints 1
  set_layout_rules

  set eco_dir $::env(RESULTS_DIR)/metal_eco
  file mkdir $eco_dir
  write_instance_list $eco_dir/instances_base.txt

  # only the nets whose pins change lose their wires and are routed again;
  # cells, fill and every other wire stay as the base has them
  set log [open $eco_dir/change.log w]
  global_route -start_incremental
  set touched [apply_change $::env(ECO_CHANGE) $::env(ECO_REACH_UM) $log]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $log "rerouted [$net getName]"
  }
  close $log
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_metal_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  if {[file size $::env(REPORTS_DIR)/7_metal_eco_drc.rpt] > 0} {
    error "detailed routing left violations, see $::env(REPORTS_DIR)/7_metal_eco_drc.rpt"
  }
  global_connect
  check_placement -verbose
  check_stage

  write_instance_list $eco_dir/instances_eco.txt
  save_stage 7_metal_eco 1
  write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/7_metal_eco.v

  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  write_spef $::env(RESULTS_DIR)/7_metal_eco.spef
  if {[info procs level_timing] ne ""} {
    level_timing
  }
  report_stage 7_metal_eco

  # the change must keep setup and hold at both corners on its extracted wires
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {$setup < 0 || $hold < 0} {
    error [format "the change misses timing: setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
  }
}
