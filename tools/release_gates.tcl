array set arg $argv
set_thread_count $arg(-threads)

foreach lib $arg(-libs) {
  read_liberty $lib
}

# registers keep their names and no power-up value is chosen, so that they
# pair with those of the release one to one
set_design_rules -keep_power_up 64
set_register_policy keep
set_keep_registers

read_rtl -top $arg(-top) {*}$arg(-rtl)

# the equivalence checker takes word cells in the golden only, so the RTL is
# written as generic gates before they are optimised
synthesize -dump blast=$arg(-gates) -stop_after blast
