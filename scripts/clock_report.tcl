# ===========================================================================
# clock_report.tcl : clock skew, insertion delay and slew by corner
# ===========================================================================

# Sourced in a session with the tree built and clocks propagated. Arrivals
# are each register's mean of early and late latency, as the port budgets
# count them; the SRAMs are listed apart.

set latencies [::clock_arrival::latencies]

set block    [ord::get_db_block]
set memories [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
set memory_pins {}
foreach memory $memories {
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend memory_pins [sta::find_pin [$memory getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list $corner] max 0 3]
}

set channel [open $report_dir/clock.rpt w]

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

puts $channel "Registers: arrival of the active edge, mean of early and late (ns)"
puts $channel [format "%-10s %-12s %8s %10s %10s %10s %10s %12s" \
  clock corner registers minimum mean maximum skew "slew, worst"]
dict for {clock pins} $latencies {
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend arrivals $corner [expr {1e9 * $seconds}]
    }
  }
  dict for {corner values} $arrivals {
    set slew 0.0
    dict for {pin corners} $pins {
      set slew [expr {max($slew, [pin_slew $pin $corner])}]
    }
    set count   [llength $values]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts $channel [format "%-10s %-12s %8d %10.3f %10.3f %10.3f %10.3f %12.3f" \
      $clock $corner $count $minimum $mean $maximum [expr {$maximum - $minimum}] $slew]
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

puts $channel ""
puts $channel "SRAM clock pins: latest arrival and slew (ns)"
puts $channel [format "%-28s %-12s %10s %10s" pin corner arrival slew]
foreach pin $memory_pins {
  foreach corner [sta::scenes] {
    set vertex  [lindex [$pin vertices] 0]
    set arrival [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]
    puts $channel [format "%-28s %-12s %10.3f %10.3f" [get_full_name $pin] $corner \
      [expr {1e9 * [dict get $arrival $corner]}] [pin_slew $pin $corner]]
  }
}

close $channel
