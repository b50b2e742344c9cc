source [file join [file dirname [info script]] .. flow lib instance_list.tcl]

foreach name {INSTANCE_LAYOUT INSTANCE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
}
if {![file isfile $::env(INSTANCE_LAYOUT)]} {
  error "no database $::env(INSTANCE_LAYOUT)"
}

read_db $::env(INSTANCE_LAYOUT)
set count [write_instance_list $::env(INSTANCE_LIST)]
puts "$count instances of [[ord::get_db_block] getName] in $::env(INSTANCE_LIST)"
