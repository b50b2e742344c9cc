# extraction that the timer reads directly, without a SPEF
set ::extraction_options {-for_timing}

# write_timing_model and report_power name their analysis corner by this option
set ::corner_option -corner

# bounds of a clock tree, in ps: skew between its sinks and slew at each sink
proc clock_tree_limits {skew sink_slew} {
  return [list -max_skew $skew -max_sink_slew $sink_slew]
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# overflow in tracks and box in um of each congested gcell in the report
# file of global_route, as one flat list
proc overflow_cells {text} {
  set cells {}
  foreach {all overflow x1 y1 x2 y2} [regexp -all -inline \
    {congestion:([0-9]+)\n\tbbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend cells $overflow $x1 $y1 $x2 $y2
  }
  return $cells
}

# the placer's seed, for placements that differ in nothing else
proc placement_seed_options {} {
  if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    return [list -random_seed $::env(PLACE_SEED)]
  }
  return {}
}

# setup repair that changes only the cells of failing paths; by default the
# router sizes every cell together before detailed routing
proc failing_path_repair_options {} {
  return {-few_cells}
}
