# usage: tclsh tools/equiv.tcl -top T -rtl FILES -netlist FILE -dir DIR -clocks NAMES -libs FILES
#   -job TEMPLATE [-blackboxes MODULES] [-macro_libs FILES] [-stages DIR] [-tie_pins INSTANCE/PIN...]
#   [-threads N] [-budget SECONDS]

array set arg {-blackboxes {} -macro_libs {} -stages {} -tie_pins {} -threads 8 -budget 3600}
array set arg $argv
set top $arg(-top)

# eqcheck refuses a path through a link and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below
set dir [exec realpath -m $arg(-dir)]
file delete -force $dir
file mkdir $dir/in

proc fail {message} {
  puts stderr "equivalence: $message"
  exit 5
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} result options]} {
    set code [lindex [dict get $options -errorcode] end]
    return [expr {[string is integer -strict $code] ? $code : 5}]
  }
  return 0
}

# reference without the scan outputs, which only the stitched netlist drives
set libs [concat $arg(-libs) $arg(-macro_libs)]
set command [list gatesyn ref --top $top -o $dir/in/reference.v --findings $dir/in/reference.findings \
  --remove-port scan_out --threads $arg(-threads)]
foreach lib $libs {
  lappend command --lib $lib
}
foreach module $arg(-blackboxes) {
  lappend command --blackbox $module
}
if {[run $dir/reference.log {*}$command {*}$arg(-rtl)]} {
  fail "no reference, see $dir/reference.log"
}

# the same ports off a copy of the netlist
set file [open $arg(-netlist)]
set text [read $file]
close $file
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
if {$header_start < 0 || $header_end < 0} {
  fail "no module $top in $arg(-netlist)"
}
set header [string range $text $header_start $header_end]
regsub {,\s*scan_out\M} $header {} header
set text [string replace $text $header_start $header_end $header]
if {![regsub {\moutput\s+(\[[^]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} {
  fail "no output scan_out in $arg(-netlist)"
}

# the stitched chains also run through the black boxes' scan inputs, which
# the RTL ties to 0, and eqcheck compares a box at its pins. With scan_en held
# at 0 no box reads them, so each pin that -tie_pins names (an instance
# pattern and an input of its box) is tied to 0 in the copy as in the RTL.
# Every other pin of every box stays connected and compared
set boxes {}
if {[file exists $dir/in/reference.v.boxes]} {
  set file [open $dir/in/reference.v.boxes]
  set boxes [read $file]
  close $file
}

proc box_input_width {boxes module pin} {
  foreach body [split [string map [list endmodule \x01] $boxes] \x01] {
    if {![regexp [format {\mmodule\s+%s\M} $module] $body]} {
      continue
    }
    if {[regexp [format {\minput\s+\[(\d+):(\d+)\]\s*%s\s*;} $pin] $body -> high low]} {
      return [expr {abs($high - $low) + 1}]
    }
    return [regexp [format {\minput\s+%s\s*;} $pin] $body]
  }
  return 0
}

foreach tie $arg(-tie_pins) {
  set slash [string last / $tie]
  set pattern [string range $tie 0 [expr {$slash - 1}]]
  set pin [string range $tie [expr {$slash + 1}] end]
  if {$slash < 1 || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin] || [llength $arg(-blackboxes)] == 0} {
    fail "-tie_pins $tie names no input of a black box"
  }
  set starts {}
  foreach {whole module_range name_range} [regexp -all -inline -indices \
      [format {\n\s*(%s)\s+([^\s(]+)\s*\(} [join $arg(-blackboxes) |]] $text] {
    set starts [linsert $starts 0 [list $whole $module_range $name_range]]
  }
  set tied 0
  foreach start $starts {
    lassign $start whole module_range name_range
    set name [string range $text {*}$name_range]
    if {![string match $pattern $name]} {
      continue
    }
    set module [string range $text {*}$module_range]
    set width [box_input_width $boxes $module $pin]
    if {$width == 0} {
      fail "$module has no input $pin, which -tie_pins $tie names"
    }
    set end [string first ";" $text [lindex $whole 1]]
    set instance [string range $text [lindex $whole 0] $end]
    if {[regsub [format {\.%s\s*\([^()]*\)} $pin] $instance ".$pin\(${width}'b0\)" instance] != 1} {
      fail "$name has no connection of $pin in $arg(-netlist)"
    }
    set text [string replace $text [lindex $whole 0] $end $instance]
    incr tied
  }
  if {$tied == 0} {
    fail "no instance matches $tie in $arg(-netlist)"
  }
  puts "$tie tied to 0 in the copy on $tied instances"
}

set file [open $dir/in/netlist.v w]
puts -nonewline $file $text
close $file

# an x in the reference may take any value where the findings show one
set golden_x free
set file [open $dir/in/reference.findings]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $file

set reference [list 'in/reference.v']
set netlist [list 'in/netlist.v']
if {[file exists $dir/in/reference.v.boxes]} {
  lappend reference 'in/reference.v.boxes'
  lappend netlist 'in/reference.v.boxes'
}
set hints {}
if {$arg(-stages) ne ""} {
  file copy $arg(-stages) $dir/in/stages
  set hints 'in/stages'
}

# a stage that instantiates a box is read only with the box's declaration
if {$arg(-stages) ne "" && $boxes ne ""} {
  foreach stage [glob -nocomplain -directory $dir/in/stages *.v] {
    set file [open $stage a]
    puts $file $boxes
    close $file
  }
}

# several clocks need the control rule off, which leaves glitches and crossings
# to the timing and crossing checks
set clocks [lmap clock $arg(-clocks) { string cat ' $clock ' }]
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]

set file [open $arg(-job)]
set job [read $file]
close $file
set job [string map [list \
  @REFERENCE@ [join $reference ", "] \
  @NETLIST@ [join $netlist ", "] \
  @TOP@ $top \
  @LIBERTY@ [join [lmap lib $libs { string cat ' $lib ' }] ", "] \
  @GOLDEN_X@ $golden_x \
  @CLOCKS@ [join $clocks ", "] \
  @CONTROL_RULE@ $control_rule \
  @HINTS@ $hints \
  @THREADS@ $arg(-threads) \
  @BUDGET@ $arg(-budget)] $job]
set file [open $dir/job.yaml w]
puts -nonewline $file $job
close $file

cd $dir
set code [run run.log eqcheck --config job.yaml]
set verdict [dict get {0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job refused" 5 "could not run"} $code]
set file [open verdict.txt w]
puts $file "$verdict (eqcheck exit $code, golden_x $golden_x, control_rule $control_rule)"
close $file
puts "equivalence of $arg(-netlist): $verdict"
exit $code
