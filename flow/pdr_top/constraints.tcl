source [file join [file dirname [info script]] setup.tcl]

# the mode's constraints with each port budget's reference register named, so
# that they read without the sign-off's procedures
set constraints $::env(VIEW_CONSTRAINTS)
read_libraries
read_db $::env(RESULTS_DIR)/6_eco.odb
set_layout_rules
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
set ::clock_tree_built 1
read_constraints $constraints

# a grade's file and the rules that it sources become one file; the common
# file stays apart, as the hand-off holds it
proc constraint_lines {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set lines {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]
        && $name ne "pdr_common.sdc"} {
      lappend lines {*}[constraint_lines [file join [file dirname $file] $name]]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

set lines {}
foreach line [constraint_lines $constraints] {
  if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^(.*)\[at_mean_arrival (\S+)\](.*)$} $line -> before clock after]} {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4} {
      error "$clock has no reference register on the routed top"
    }
    set pin [get_full_name [lindex $reference 3]]
    set line "$before\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]$after"
  }
  lappend lines $line
}
if {[string match *at_mean_arrival* [join $lines]]} {
  error "$constraints uses at_mean_arrival in a form that is not resolved"
}

set stream [open $::env(VIEW_FILE) w]
puts $stream [join $lines "\n"]
close $stream
exit
