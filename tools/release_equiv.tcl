# usage: tclsh tools/release_equiv.tcl -top T -rtl FILES -reference DIR -reference_design FILE -release NAME
#   -dir DIR -clocks NAMES -reset {PORT LEVEL} -libs FILES -gates_script FILE -job TEMPLATE
#   [-reset_cycles N] [-threads N] [-budget SECONDS]

package require json

array set arg {-reset_cycles 3 -threads 4 -budget 1200}
array set arg $argv
set top $arg(-top)

set dir [exec realpath -m $arg(-dir)]
file delete -force $dir
file mkdir $dir/in

proc fail {message} {
  puts stderr "release comparison: $message"
  exit 5
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} result options]} {
    set code [lindex [dict get $options -errorcode] end]
    return [expr {[string is integer -strict $code] && $code <= 5 ? $code : 5}]
  }
  return 0
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# release sources as its own design file lists them
set reference [exec realpath $arg(-reference)]
if {[catch {json::json2dict [read_text $reference/$arg(-reference_design)]} design]} {
  fail "no design file $arg(-reference_design) in the release: $design"
}
set release_rtl [lmap path [dict get $design files] { file join $reference $path }]

# both designs as the reference writer reads them, and the working RTL also as
# generic gates, which is the candidate of every job
proc write_reference {name files} {
  set command [list gatesyn ref --top $::top -o $::dir/in/$name.v --findings $::dir/in/$name.findings \
    --threads $::arg(-threads)]
  foreach lib $::arg(-libs) {
    lappend command --lib $lib
  }
  if {[run $::dir/$name.ref.log {*}$command {*}$files]} {
    fail "no reference of the $name RTL, see $::dir/$name.ref.log"
  }
}
write_reference release $release_rtl
write_reference design $arg(-rtl)

set command [list gatesyn $arg(-gates_script) -top $top -rtl $arg(-rtl) -libs $arg(-libs) \
  -gates $dir/in/design.gates.v -threads $arg(-threads)]
if {[run $dir/design.gates.log {*}$command] || ![file exists $dir/in/design.gates.v]} {
  fail "no gates of the working RTL, see $dir/design.gates.log"
}

# an x in a golden may take any value where its findings show one
proc golden_x {name} {
  foreach line [split [read_text $::dir/in/$name.findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      return dont_care
    }
  }
  return free
}

# one job a claim; inputs lie one folder below the job, as the checker asks
set template [read_text $arg(-job)]
set clocks [lmap clock $arg(-clocks) { string cat ' $clock ' }]
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]

proc prove {name golden claim} {
  set job [string map [list \
    @GOLDEN@ in/$golden.v \
    @CANDIDATE@ in/design.gates.v \
    @TOP@ $::top \
    @LIBERTY@ [join [lmap lib $::arg(-libs) { string cat ' $lib ' }] ", "] \
    @GOLDEN_X@ [golden_x $golden] \
    @CLOCKS@ [join $::clocks ", "] \
    @CONTROL_RULE@ $::control_rule \
    @CLAIM@ [join $claim \n] \
    @THREADS@ $::arg(-threads) \
    @BUDGET@ $::arg(-budget) \
    @NAME@ $name] $::template]
  write_text $::dir/$name.yaml $job
  set start [clock milliseconds]
  cd $::dir
  set code [run $name.run.log eqcheck --config $name.yaml]
  set ::seconds($name) [expr {([clock milliseconds] - $start) / 1000.0}]
  set ::code($name) $code
  return $code
}

set outcome {0 equivalent 1 "not equivalent" 2 "no answer" 3 "candidate refused" 4 "job refused" 5 "could not run"}
set purpose [dict create \
  reading "the working RTL's gates against its own RTL, register by register" \
  paired "the release against the working RTL, register by register, clock gates read as enables" \
  from_reset "the release against the working RTL at the outputs from a reset of\
    $arg(-reset_cycles) cycles ([join $arg(-reset) =]), clock gates read as enables"]

set jobs reading
prove reading design {{registers: paired}}
if {$code(reading) == 0} {
  lappend jobs paired
  prove paired release {{registers: paired} {clock_gates: as_enables}}
  if {$code(paired) != 0} {
    lappend jobs from_reset
    lassign $arg(-reset) port level
    prove from_reset release [list {mode: reset} "reset: {$port: $level}" "reset_cycles: $arg(-reset_cycles)" \
      {clock_gates: as_enables}]
  }
}


# where the search found no relation, the checker lists what the relation
# that it tried leaves open
if {[info exists code(from_reset)] && $code(from_reset) == 2} {
  set job [string map {from_reset.json from_reset.open.json from_reset.log from_reset.open.log \
    from_reset.vcd from_reset.open.vcd} \
    [read_text $dir/from_reset.yaml]]
  write_text $dir/from_reset.open.yaml $job
  set code(open) [run from_reset.open.run.log eqcheck open --config from_reset.open.yaml from_reset.open.txt]
}

# registers of the release by cell of its reference
set registers {}
set cell ""
foreach line [split [read_text $dir/in/release.v] \n] {
  if {[regexp {^\s*\\\$\w*(dff|dlatch)\w*\s} $line]} {
    set cell pending
    set width 1
  } elseif {$cell eq ""} {
    continue
  } elseif {[regexp {\.WIDTH\(32'd(\d+)\)} $line -> width]} {
  } elseif {[regexp {^\s*\)\s+(\S+)\s+\($} $line -> cell]} {
  } elseif {[regexp {^\s*\.Q\(\\(\S+)\s*(\[(\d+)(:(\d+))?\])?\)} $line -> name - high - low]} {
    if {$high eq ""} {
      set name [expr {$width == 1 ? $name : "$name\[[expr {$width - 1}]:0\]"}]
    } elseif {$low eq ""} {
      set name "$name\[$high\]"
    } else {
      set name "$name\[$high:$low\]"
    }
    dict set registers $cell [list $name $width]
    set cell ""
  }
}

# output bits of the top
set outputs {}
foreach line [split [read_text $dir/in/release.v] \n] {
  if {[regexp {^\s*output\s+(\[(\d+):(\d+)\]\s*)?\\?(\S+?)\s*;} $line -> - high low port]} {
    dict set outputs $port [expr {$high eq "" ? 1 : $high - $low + 1}]
  }
}

# what the checker names, as reasons by register cell of the release
set flags {}
set extra {}
set notes {}
set differing {}
proc flag {cell reason} {
  if {[dict exists $::registers $cell] && !([dict exists $::flags $cell] && $reason in [dict get $::flags $cell])} {
    dict lappend ::flags $cell $reason
  }
}

proc items {text} {
  split [string map {"), " ")\n" ", " "\n"} $text] \n
}

proc log_lines {name} {
  if {![file exists $::dir/$name]} {
    return {}
  }
  split [read_text $::dir/$name] \n
}

foreach name {paired.run.log from_reset.run.log} {
  foreach line [log_lines $name] {
    if {[regexp {Found difference for PO: (\S+)} $line -> point]} {
      lappend differing $point
    } elseif {[regexp {diagnosis: points that differ[^(]*\((\d+)\): (.*)$} $line -> count text]} {
      lappend notes "[file rootname [file rootname $name]] names $count points that differ"
      foreach item [items $text] {
        if {[regexp {^\s*(_\d+_)\[} $item -> cell]} {
          flag $cell "named as differing"
        }
      }
    } elseif {[regexp {diagnosis: not decided \([^)]*\): (.*)$} $line -> text]} {
      foreach item [items $text] {
        if {[regexp {^\s*(_\d+_)\[} $item -> cell]} {
          flag $cell "named as not decided"
        }
      }
    } elseif {[regexp {diagnosis: no trace: (.*)$} $line -> text]} {
      lappend notes "[file rootname [file rootname $name]] has no trace: $text"
    } elseif {[regexp {diagnosis: registers without partner \(([^)]*)\): (.*)$} $line -> kind text]} {
      foreach item [items $text] {
        if {[regexp {^\s*golden (_\d+_)\[} $item -> cell]} {
          flag $cell "no partner ($kind)"
        } elseif {[regexp {^\s*candidate (\S+)} $item -> register]} {
          dict set extra $register "no partner in the release ($kind)"
        }
      }
    }
  }
}

if {[info exists code(open)] && $code(open) != 0} {
  lappend notes "the list of what the register pairing leaves open could not be made (exit $code(open))"
}
set held {}
foreach line [log_lines from_reset.open.run.log] {
  if {[regexp {(\d+) of (\d+) goals proved} $line -> proved goals]} {
    lappend notes "$proved of $goals goals of the step proved under the register pairing that was tried"
  } elseif {[regexp {false under this relation: (.*)$} $line -> text]} {
    foreach item [items $text] {
      if {[regexp {A:(_\d+_)\[(\d+)\](?: \.\. (?:next )?A:_\d+_\[(\d+)\])?} $item -> cell high low]} {
        dict incr held $cell [expr {$low eq "" ? 1 : abs($high - $low) + 1}]
      }
    }
  } elseif {[string match "*which no run may reach*" $line]} {
    lappend notes "the first goal that fails does so in a state that, by the checker, no run may reach"
  } elseif {[regexp {storage cells of A with no partner[^:]*: (.*)$} $line -> text]} {
    foreach item [items $text] {
      if {[regexp {^\s*(_\d+_)\[} $item -> cell]} {
        flag $cell "no partner in the register pairing that was tried"
      }
    }
  } elseif {[regexp {the designs differ at (\S+)} $line -> point]} {
    lappend differing $point
  }
}

dict for {cell count} $held {
  if {[dict exists $registers $cell]} {
    flag $cell "$count of [lindex [dict get $registers $cell] 1] bits not held by the register pairing that was tried"
  }
}

set proved_registers [expr {[info exists code(paired)] && $code(paired) == 0}]
set proved_outputs [expr {$proved_registers || ([info exists code(from_reset)] && $code(from_reset) == 0)}]

# one line an output port and a register of the release
set lines {}
set open {}
set unflagged 0
foreach port [lsort -dictionary [dict keys $outputs]] {
  set width [dict get $outputs $port]
  set name [expr {$width == 1 ? $port : "$port\[[expr {$width - 1}]:0\]"}]
  set count 0
  foreach point $differing {
    if {$point eq $port || [string match "$port\\\[*" $point]} {
      incr count
    }
  }
  if {$proved_registers} {
    set text "proved register by register"
  } elseif {$proved_outputs} {
    set text "proved from reset"
  } elseif {$count} {
    set text "differs in $count of $width bits, as a counterexample shows"
  } else {
    set text "not proved"
  }
  if {!$proved_outputs} {
    lappend open "output $name: $text"
  }
  lappend lines [format "output   %-44s %s" $name $text]
}

set by_name [lsort -dictionary -index 0 [lmap cell [dict keys $registers] {
  list [lindex [dict get $registers $cell] 0] $cell
}]]
foreach entry $by_name {
  set cell [lindex $entry 1]
  lassign [dict get $registers $cell] name width
  set reasons [expr {[dict exists $flags $cell] ? [dict get $flags $cell] : {}}]
  if {$proved_registers} {
    set text "proved register by register"
  } elseif {$proved_outputs} {
    set text "proved at the outputs from reset"
  } else {
    set text "not proved"
  }
  if {!$proved_registers && [llength $reasons]} {
    append text " ([join $reasons {, }])"
  }
  if {!$proved_outputs} {
    if {[llength $reasons]} {
      lappend open "register $name: $text"
    } else {
      incr unflagged
    }
  }
  lappend lines [format "register %-44s %s" $name $text]
}

# clock gates of the working RTL and the registers behind each
set gated {}
set gate_of {}
set cell ""
foreach line [split [read_text $dir/in/design.gates.v] \n] {
  if {[regexp {^\s*(\\?\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
    set cell $instance
    set flop [string match {\\$_*DFF*} $type]
  } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((\S+?)\s*\),?$} $line -> pin net]} {
    if {$flop && $pin eq "C" && $net ni $arg(-clocks)} {
      dict lappend gated $net [regsub {\$_\w+$} $cell {}]
    } elseif {!$flop && $pin eq "GCLK"} {
      dict set gate_of $net $cell
    }
  }
}
set release_text [read_text $dir/in/release.v]
foreach {net gate} [lsort -dictionary -stride 2 -index 1 $gate_of] {
  set age [expr {[string first "\\$gate " $release_text] >= 0 ? "in the release too" : "new"}]
  set flops [expr {[dict exists $gated $net] ? [dict get $gated $net] : {}}]
  set words [lsort -unique [lmap flop $flops { regsub {\[\d+\]$} $flop {} }]]
  lappend lines [format "gate     %-44s %s, read as the enable of %d bits: %s" $gate $age [llength $flops] \
    [join $words " "]]
}
dict for {register text} $extra {
  lappend lines [format "extra    %-44s %s" $register $text]
}
foreach note $notes {
  lappend lines "note     $note"
}

if {$proved_registers} {
  set result "equivalent register by register"
  set exit_code 0
} elseif {$proved_outputs} {
  set result "equivalent at the outputs from reset"
  set exit_code 0
} else {
  set exit_code [expr {max($code([lindex $jobs end]), 1)}]
  set result [dict get $outcome $exit_code]
}

# each job with its outcome and the checker's own statement of what a pass claims
set verdict [list "release $arg(-release) against the working RTL of $top: $result"]
foreach job $jobs {
  lappend verdict [format "job      %-44s %s (exit %d, %.1f s): %s" $job [dict get $outcome $code($job)] \
    $code($job) $seconds($job) [dict get $purpose $job]]
  if {$code($job) == 0 && [file exists $dir/$job.json]} {
    lappend verdict [format "claim    %-44s %s" $job [dict get [json::json2dict [read_text $dir/$job.json]] claim]]
  }
}
write_text $dir/verdict.txt [join [concat $verdict $lines] \n]\n

puts [lindex $verdict 0]
if {$exit_code != 0} {
  puts "unproved, as $dir/verdict.txt lists in full:"
  foreach item $open {
    puts "  $item"
  }
  if {$unflagged} {
    puts "  $unflagged further registers, which the checker names no reason for"
  }
}
exit $exit_code
