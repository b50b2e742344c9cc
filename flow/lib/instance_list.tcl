# every instance of the block as one line, sorted by name: name, master, x
# and y of its placement point in database units, and orientation
proc write_instance_list {path} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block is loaded"
  }
  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] " "]
  }
  if {[llength $lines] == 0} {
    error "block [$block getName] has no instances"
  }
  set stream [open $path w]
  puts $stream [join [lsort $lines] "\n"]
  close $stream
  return [llength $lines]
}
