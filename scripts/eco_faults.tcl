# bad databases for the ECO checks, made from a routed one: one cell at
# another drive strength, one cell a site to the east, and the routed DEF
foreach name {FAULT_LAYOUT FAULT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
}
set out $::env(FAULT_DIR)
file mkdir $out

read_db $::env(FAULT_LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]
write_def $out/routed.def

# the first logic cell by name whose master has a sibling of another drive
set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.+x)([0-9p]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem drive kit]} {
    continue
  }
  foreach other {1 2 3 4 5 6 8} {
    set sibling [$db findMaster $stem$other$kit]
    if {$sibling ne "NULL" && $other ne $drive} {
      set chosen $inst
      break
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  error "no cell of the block has a master of another drive strength"
}
set original [$chosen getMaster]

# moved by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$chosen getLocation] x y
$chosen setLocation [expr {$x + $site_width}] $y
write_db $out/moved.odb
puts "moved [$chosen getName] from $x $y by $site_width"
$chosen setLocation $x $y

# resized in place
if {![$chosen swapMaster $sibling]} {
  error "[$chosen getName] does not take master [$sibling getName]"
}
write_db $out/resized.odb
puts "resized [$chosen getName] from [$original getName] to [$sibling getName]"
