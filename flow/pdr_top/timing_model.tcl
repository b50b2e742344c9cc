source [file join [file dirname [info script]] setup.tcl]

# one corner a session, because with both loaded the fast view takes the slow
# clock-to-output. the ports' driving cells are left out, so that the chip's
# own drivers are timed once, and the scan enable stays free, so that the
# view has the arcs of both modes
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $::env(RESULTS_DIR)/6_eco.odb
set ::sdc_no_drivers 1
read_stage_constraints 1
set_layout_rules
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options

set view $::env(HANDOFF_DIR)/pdr_top_$corner.lib
write_timing_model $::corner_option $corner -library_name pdr_top_$corner $view

# A Liberty file that serves both corners has a single corner, which is the
# memories' typical view, so the library's comment marks the view as an
# estimate and names them.
set typical_only {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {$lib in $::env(FAST_LIB_FILES)} {
    lappend typical_only [file rootname [file tail $lib]]
  }
}
if {[llength $typical_only] > 0} {
  set note "Estimate: [join $typical_only {, }] have a typical timing view only, which this corner uses."
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regsub {\n(\s*)comment : "";} $text "\n\\1comment : \"$note\";" text]} {
    error "$view has no empty library comment to mark"
  }
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
exit
