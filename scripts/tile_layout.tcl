source [file join [file dirname [info script]] layout_lib.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

run_checks pdr_tile {
  set block [read_layout]
  set level [$block getName]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  die_outline $level $block 1.90 2.10

  # synthesized cell area over the core, as the floorplan sizes the core
  set areas [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set areas [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set netlist [open [input_file SYNTH_NETLIST]]
  set cell_area 0.0
  set cell_count 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]
        && $cell ni {module input output inout wire assign}} {
      if {![dict exists $areas $cell]} {
        error "synthesized netlist names cell $cell, which no LEF has"
      }
      set cell_area [expr {$cell_area + [dict get $areas $cell]}]
      incr cell_count
    }
  }
  close $netlist
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set placed_area 0.0
  set spare_area 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set placed_area [expr {$placed_area + [dict get $areas [[$inst getMaster] getName]]}]
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [dict get $areas [[$inst getMaster] getName]]}]
      incr spare_count
    }
  }
  set floorplan_utilization [expr {100.0 * ($cell_area + $spare_area) / $core_area}]
  lassign $::env(UTILIZATION_RANGE) least most
  verdict $level utilization [expr {$cell_count > 0 && $floorplan_utilization >= $least && $floorplan_utilization <= $most}] \
    [format "%.1f%% (%d synthesized cells, %.1f um2, and %d spare cells, %.1f um2, over the core of %.1f um2, %g%% to %g%%; placed cells %.1f%%)" \
      $floorplan_utilization $cell_count $cell_area $spare_count $spare_area $core_area $least $most [expr {100.0 * $placed_area / $core_area}]]

  # every port on the recorded long edge, in one half of it, on M5
  set edge ""
  set figures [open [input_file FLOORPLAN_FIGURES]]
  while {[gets $figures line] >= 0} {
    regexp {^port_edge (\S+)$} $line -> edge
  }
  close $figures
  set long_edges [expr {[$die dx] >= [$die dy] ? {south north} : {west east}}]
  set off_edge 0
  set halves {}
  set layers {}
  foreach bterm [signal_ports $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        switch $edge {
          south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
          north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
          west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
          east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
          default { set on_edge 0 }
        }
        if {!$on_edge} {
          incr off_edge
        }
        if {$edge in {south north}} {
          set low [expr {[$box xMax] <= ([$die xMin] + [$die xMax]) / 2}]
          set high [expr {[$box xMin] >= ([$die xMin] + [$die xMax]) / 2}]
          set half [expr {$low ? "west" : ($high ? "east" : "middle")}]
        } else {
          set low [expr {[$box yMax] <= ([$die yMin] + [$die yMax]) / 2}]
          set high [expr {[$box yMin] >= ([$die yMin] + [$die yMax]) / 2}]
          set half [expr {$low ? "south" : ($high ? "north" : "middle")}]
        }
        lappend halves $half
      }
    }
  }
  set halves [lsort -unique $halves]
  set layers [lsort -unique $layers]
  verdict $level port_edge [expr {$edge in $long_edges && $off_edge == 0 && [llength $halves] == 1
      && $halves ne "middle" && $layers eq "M5"}] \
    [format "%d ports on the %s edge (recorded '%s'), %d off it, halves %s, layers %s" \
      [llength [signal_ports $block]] [expr {$edge in $long_edges ? "long" : "short"}] $edge $off_edge \
      [join $halves ,] [join $layers ,]]

  # routing and supply layers
  set routing [list [metal_level [setting MIN_ROUTING_LAYER]] [metal_level [setting MAX_ROUTING_LAYER]]]
  set signal_levels [concat $routing [port_levels [signal_ports $block]] [signal_wire_levels $block]]
  set supply_pins [port_levels [supply_ports $block]]
  set supply_levels [concat $supply_pins [special_wire_levels $block]]
  verdict $level signal_layers [expr {[highest $signal_levels] <= 6}] \
    "router M[lindex $routing 0]-M[lindex $routing 1], ports and wires on [level_names [lsort -integer -unique [lrange $signal_levels 2 end]]], at most M6"
  verdict $level supply_layers [expr {[llength $supply_pins] > 0 && [highest $supply_levels] <= 6}] \
    "pins on [level_names $supply_pins], grid on [level_names [lsort -integer -unique $supply_levels]], at most M6"

  slvt_share $level $block

  # two chains, traced from their ports and held against the record
  set record [read_chain_record [input_file SCAN_CHAINS]]
  set on_chains [dict create]
  set lengths {}
  set matched 1
  set bad_ends {}
  foreach chain {0 1} {
    lassign [trace_chain $block "scan_in\[$chain\]"] elements out_port inversions
    set flops [chain_flops $elements]
    foreach flop $flops {
      dict incr on_chains $flop
    }
    if {$out_port ne "scan_out\[$chain\]" || [llength $flops] != [llength $elements]
        || ![dict exists $record $chain] || [dict get $record $chain] ne $elements} {
      set matched 0
    }
    if {[is_first_sync_stage [lindex $flops end]]} {
      lappend bad_ends [lindex $flops end]
    }
    lappend lengths "$chain: [llength $flops] flops to $out_port, [expr {$inversions % 2 ? "inverted" : "true"}]"
  }
  set scan_flops 0
  set off_chains 0
  set plain_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[is_spare_flop $inst]} {
      incr spare_flops
    } elseif {[is_scan_flop $inst]} {
      incr scan_flops
      if {![dict exists $on_chains [$inst getName]]} {
        incr off_chains
      }
    } elseif {[is_flop [$inst getMaster]] || [is_latch [$inst getMaster]]} {
      incr plain_flops
    }
  }
  set twice [llength [lmap {name count} $on_chains {expr {$count > 1 ? $name : [continue]}}]]
  verdict $level scan_chains [expr {[dict size $record] == 2 && $matched && $off_chains == 0 && $twice == 0
      && $plain_flops == 0 && [llength $bad_ends] == 0}] \
    [format "%d chains recorded, traced %s; %s; %d scan flops, %d off the chains, %d on two, %d flops or latches without scan, %d spare flops outside the chains, chain ends on a synchronizer's first stage: %s" \
      [dict size $record] [expr {$matched ? "as recorded" : "unlike the record"}] [join $lengths {; }] \
      $scan_flops $off_chains $twice $plain_flops $spare_flops [expr {[llength $bad_ends] ? [join $bad_ends ,] : "none"}]]
}
