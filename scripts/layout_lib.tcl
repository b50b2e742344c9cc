set failures 0

proc verdict {level target passed figure} {
  if {$passed} {
    puts "PASS $level $target $figure"
  } else {
    puts "FAIL $level $target $figure"
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "input $name is missing: $path"
  }
  return $path
}

# a database of the router's own, or a DEF or a netlist with its LEFs
proc read_layout {} {
  set layout [input_file LAYOUT]
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
    return [ord::get_db_block]
  }
  read_lef [input_file TECH_LEF]
  foreach lef [setting SC_LEF] {
    if {![file isfile $lef]} {
      error "LEF is missing: $lef"
    }
    read_lef $lef
  }
  if {[file extension $layout] eq ".v"} {
    read_verilog $layout
    link_design [setting DESIGN]
  } else {
    read_def $layout
  }
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2}]
}

proc metal_level {name} {
  if {![regexp {^M([0-9]+)$} $name -> level]} {
    error "not a metal layer: $name"
  }
  return $level
}

# a via's cut layer counts as the metal above it
proc shape_level {layer} {
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  return [$layer getRoutingLevel]
}

# standard cells without the physical-only ones (taps, fillers, decaps)
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc slvt_share {level block} {
  set pattern [setting SLVT_CELLS]
  set cells [standard_cells $block]
  set slvt 0
  foreach inst $cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
  verdict $level slvt_share [expr {[llength $cells] > 0 && $share <= 32.0}] \
    [format "%.1f%% (%d of %d standard cells, at most 32%%)" $share $slvt [llength $cells]]
}

proc signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc supply_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# the metal levels that the given ports' pin shapes use
proc port_levels {ports} {
  set levels {}
  foreach bterm $ports {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend levels [shape_level [$box getTechLayer]]
      }
    }
  }
  return [lsort -integer -unique $levels]
}

proc special_wire_levels {block} {
  set levels {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  return [lsort -integer -unique $levels]
}

# calls body with rect and level set for every routed shape of the signal nets
proc foreach_signal_shape {block rect_name level_name body} {
  upvar 1 $rect_name rect $level_name level
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set rect [$shape cget -shape]
        set level [shape_level [$shape cget -layer]]
        uplevel 1 $body
      }
    }
  }
}

proc signal_wire_levels {block} {
  set levels [dict create]
  foreach_signal_shape $block rect level {
    dict set levels $level 1
  }
  return [lsort -integer [dict keys $levels]]
}

proc highest {values} {
  return [tcl::mathfunc::max 0 {*}$values]
}

proc level_names {levels} {
  return [join [lmap level $levels {expr {"M$level"}}] ,]
}

# the router gives the outline's points as a list, OpenROAD as a vector
proc die_points {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] > 1} {
    return $points
  }
  set list {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend list [list [$point getX] [$point getY]]
  }
  return $list
}

proc die_outline {level block low high} {
  set die [$block getDieArea]
  set corners {}
  set points [die_points $block]
  foreach point $points {
    lassign $point x y
    if {$x in [list [$die xMin] [$die xMax]] && $y in [list [$die yMin] [$die yMax]]} {
      lappend corners $point
    }
  }
  set rectangle [expr {[llength [lsort -unique $corners]] == 4 && [llength $corners] == [llength $points]}]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr {max($width, $height) / min($width, $height)}]
  verdict $level aspect_ratio [expr {$rectangle && $ratio >= $low && $ratio <= $high}] \
    [format "%.3f (die %.3f x %.3f um, %s, %.2f to %.2f)" $ratio $width $height \
      [expr {$rectangle ? "rectangle" : "not a rectangle"}] $low $high]
}

# runs the body; a Tcl error or a failed target ends the run with exit 1
proc run_checks {level body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $level script $message"
    exit 1
  }
  puts "$level: $::failures failed"
  exit [expr {$::failures > 0}]
}
