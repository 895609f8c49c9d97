# ===========================================================================
# check_constraints.tcl : endpoints one mode leaves unconstrained
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(CHECK_ODB)
read_libraries
read_constraints $::env(CHECK_SDC)

# A clock's own source port, such as the forwarded register clock, is no
# data endpoint
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set findings [utl::teeStringEnd]

set items [lmap line [split $findings "\n"] {
  if {[regexp {^\s+(\S+)} $line -> name] && $name ni $sources} { set name } else { continue }
}]

set report [open $::env(CHECK_REPORT) w]
foreach item [lsort -unique $items] {
  puts $report $item
}
close $report
