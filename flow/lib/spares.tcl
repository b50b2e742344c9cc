# spare cells for metal-only changes: one group is a run of cells in one
# row, kind, master and count in the order placed
set spare_group_cells {
  flop  DFFHQNx1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L   1
  or2   OR2x2_ASAP7_75t_L    1
  ao22  AO22x1_ASAP7_75t_L   1
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx4_ASAP7_75t_L    1
  delay HB1xp67_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R  2
}

# the two low ties share the group's inputs, so none drives more than 11
proc spare_group_width {} {
  set width 0
  foreach {kind master count} $::spare_group_cells {
    incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
  }
  return $width
}

# fixed cells, macros, placement blockages and fences that a group must not
# cover, as boxes in dbu
proc spare_obstacles {{open_regions {}}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    if {[$region getName] in $open_regions} {
      continue
    }
    lappend boxes {*}[$region getBoundaries]
  }
  return $boxes
}

# the legal place nearest to x y (um) for a group, searched a site at a
# time along the row and then in the rows above and below, inside the given
# box (um) when there is one; returns the row and x in dbu
proc spare_group_site {x y width obstacles inside {reach 20.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$inside ne ""} {
    lassign [lmap value $inside {expr {round($value * $dbu)}}] inside_x1 inside_y1 inside_x2 inside_y2
    set x [expr {min(max($x, $inside_x1 + $width / 2), $inside_x2 - $width / 2)}]
    set y [expr {min(max($y, $inside_y1), $inside_y2)}]
  }
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2 - $y)}] $row
  }]]
  foreach pair $rows {
    lassign $pair distance row
    if {$distance > $reach * $dbu} {
      break
    }
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set first $row_x
    set last [expr {$row_x + $site * [$row getSiteCount] - $width}]
    if {$inside ne ""} {
      if {$row_y < $inside_y1 || $row_y + $height > $inside_y2} {
        continue
      }
      set first [expr {max($first, $inside_x1)}]
      set last [expr {min($last, $inside_x2 - $width)}]
    }
    set near {}
    foreach box $obstacles {
      if {[$box yMin] < $row_y + $height && [$box yMax] > $row_y} {
        lappend near $box
      }
    }
    set start [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach * $dbu} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $first || $candidate > $last} {
          continue
        }
        set free 1
        foreach box $near {
          if {$candidate < [$box xMax] && $candidate + $width > [$box xMin]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $row $candidate]
        }
      }
    }
  }
  error "no free row span of [expr {double($width) / $dbu}] um within $reach um of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# a group named spare_NAME at x y (um), fixed, its inputs tied low and its
# outputs open, the flop clocked by clock_net; the group's cells join the
# given fence's group when there is one. A flop on the fabric clock is of
# kind hflop, so that no change maps a core register onto it
proc place_spare_group {name x y clock_net obstacles {fence ""} {inside ""}} {
  set block [ord::get_db_block]
  set width [spare_group_width]
  lassign [spare_group_site $x $y $width $obstacles $inside] row left
  set row_y [lindex [$row getOrigin] 1]
  set cells {}
  foreach {kind master count} $::spare_group_cells {
    set master [[ord::get_db] findMaster $master]
    set label [expr {$kind eq "flop" && $clock_net eq "ahb_hclk" ? "hflop" : $kind}]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${label}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      lappend cells $kind $inst
      if {$fence ne ""} {
        [$block findRegion $fence] addInst $inst
      }
    }
  }

  # inputs alternate between the two low ties
  set ties {}
  foreach {kind inst} $cells {
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
  }
  set next 0
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
        $iterm connect [$block findNet $clock_net]
        continue
      }
      $iterm connect [lindex $ties [expr {$next % 2}]]
      incr next
    }
    # the flop stays free, since the clock tree must reach its clock pin
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  rect_of_group $name [expr {$left - $width}] $row_y $left [expr {$row_y + [[$row getSite] getHeight]}]
  return [lmap {kind inst} $cells {set inst}]
}

set spare_group_boxes {}
proc rect_of_group {name x1 y1 x2 y2} {
  lappend ::spare_group_boxes [list $name $x1 $y1 $x2 $y2]
}

# groups on a grid of columns x rows over a box (um); a fence's groups
# stay inside its first box
proc spare_grid {prefix box columns rows clock_net obstacles {fence ""}} {
  set inside ""
  if {$fence ne ""} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boundary [lindex [[[ord::get_db_block] findRegion $fence] getBoundaries] 0]
    set inside [lmap value [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]] {expr {double($value) / $dbu}}]
    if {$box eq ""} {
      set box $inside
    }
  }
  lassign $box x1 y1 x2 y2
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
      set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
      place_spare_group [format "%s%d" $prefix $count] $x $y $clock_net $obstacles $fence $inside
      incr count
    }
  }
}

# count, area and place of the spare groups, for the stage's report
proc report_spares {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set stream [open $path w]
  dict for {master count} $counts {
    puts $stream "cells $master $count"
  }
  puts $stream [format "area_um2 %.3f" $area]
  foreach group $::spare_group_boxes {
    lassign $group name x1 y1 x2 y2
    puts $stream [format "group %s %.3f %.3f %.3f %.3f" $name \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  close $stream
}
