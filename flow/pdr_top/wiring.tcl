source [file join [file dirname [info script]] setup.tcl]

# the placed top's connections and routing resources, as plain lines for the
# band's wiring table: die, macros, keep-out, tracks, blocked shapes on the
# signal layers, and each net's pin places
read_libraries {slow}
read_db $::env(RESULTS_DIR)/$::env(WIRING_STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set out [open $::env(WIRING_FILE) w]
puts $out "die [box_um [$block getDieArea]]"

foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set direction [string tolower [$layer getDirection]]
  set axis [expr {$direction eq "vertical" ? "X" : "Y"}]
  set patterns {}
  for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
    lassign [$grid getGridPattern$axis $index] origin count step
    lappend patterns "[um $origin],$count,[um $step]"
  }
  puts $out "layer $name $direction [um [$layer getWidth]] [um [$layer getSpacing]] $patterns"
}

# macros and their obstructions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [box_um [$inst getBBox]]"
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layers} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    puts $out "blocked [$layer getName] [box_um $rect]"
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layers} {
    puts $out "blocked [$layer getName] [box_um $box]"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    puts $out "keepout [box_um [$blockage getBBox]]"
  }
}

# supply straps and the layers of their vias
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {[$layer getName] in $layers} {
          puts $out "blocked [$layer getName] [box_um $sbox]"
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers || [$layer getType] ne "ROUTING"} {
          continue
        }
        puts $out "blocked [$layer getName] [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
[um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]"
      }
    }
  }
}

# each routed net with the places of its pins; a macro pin by its shape,
# a cell pin by its cell's place
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend points "[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points "[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
  if {[llength $points] > 1} {
    puts $out "net [$net getName] [$net getSigType] $points"
  }
}
close $out
exit
