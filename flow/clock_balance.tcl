# ===========================================================================
# clock_balance.tcl : clock latency balancing by delay cells
# ===========================================================================

# Procedures shared by the clock tree stage, which balances on the
# placement estimate, and the first ECO session, which balances again on
# the extraction of the routed tree. They need ::dbu, ::cell_delay (the
# delay of each cell of CTS_DELAY_CELLS, brought up to date as cells are
# placed) and the window from ::window_start to ::window_end in ns.

proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Instances whose output drives a clock net: tree buffers and clock gates
proc tree_cell {inst} {
  set delay_cell [expr {[[$inst getMaster] getName] in $::env(CTS_DELAY_CELLS)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {$delay_cell || [[$iterm getNet] getSigType] eq "CLOCK"} {
        return [$iterm getNet]
      }
    }
  }
  return ""
}

# Register and SRAM clock pins below a net, without the builder's dummy loads
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [tree_cell [$iterm getInst]]
    if {$output ne ""} {
      lappend sinks {*}[tree_sinks $output]
    } elseif {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Arrival of clk in ns
proc sink_arrival {iterm} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
  if {![dict exists $arrival clk]} {
    return ""
  }
  return [expr {1e9 * [lindex [dict values [dict get $arrival clk]] 0]}]
}

proc arrival_window {sinks} {
  sta::find_timing_cmd 0
  set arrivals [lmap iterm $sinks { sink_arrival $iterm }]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  if {[llength $arrivals] == 0} {
    return [list $::window_start $::window_start]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Delay cells ahead of one tree cell's input, while its subtree is early
# and the latest sink stays within the window
proc delay_subtree {input sinks} {
  lassign [arrival_window $sinks] early late
  set cells [lreverse $::env(CTS_DELAY_CELLS)]
  while {$early < $::window_start} {
    set short [expr {$::window_start - $early}]
    set room  [expr {$::window_end - $late}]
    set chosen ""
    foreach cell $cells {
      if {[dict get $::cell_delay $cell] <= $room} {
        set chosen $cell
        if {[dict get $::cell_delay $cell] <= $short} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      return
    }
    lassign [[$input getInst] getLocation] x y
    insert_buffer -buffer_cell $chosen -load_pins [list [sta_pin $input]] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_delay
    [$input getNet] setSigType CLOCK
    set name [[[[$input getNet] getFirstOutput] getInst] getName]
    lassign [arrival_window $sinks] new_early new_late
    dict set ::cell_delay $chosen [expr {$new_early - $early}]
    # A cell that gains nothing ends the loop
    if {$new_early - $early < 0.01} {
      remove_buffers $name
      return
    }
    if {$new_late > $::window_end} {
      remove_buffers $name
      set cells [lrange $cells [expr {[lsearch $cells $chosen] + 1}] end]
      continue
    }
    incr ::delay_count
    set early $new_early
    set late  $new_late
  }
}

proc balance_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [tree_cell [$iterm getInst]]
    if {$output eq ""} {
      continue
    }
    delay_subtree $iterm [tree_sinks $output]
    balance_net $output
  }
  delay_early_sinks $net
}

# Early sinks that share a leaf with later ones get a buffer of their own
proc delay_early_sinks {net} {
  set early_sinks [lmap iterm [tree_sinks $net] {
    set arrival [sink_arrival $iterm]
    if {[$iterm getNet] eq $net && $arrival ne "" && $arrival < $::window_start} { set iterm } else { continue }
  }]
  if {[llength $early_sinks] == 0} {
    return
  }
  set pins [lmap iterm $early_sinks { sta_pin $iterm }]
  lassign [[[lindex $early_sinks 0] getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 1] -load_pins $pins \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_delay
  [[lindex $early_sinks 0] getNet] setSigType CLOCK
  set name [[[[[lindex $early_sinks 0] getNet] getFirstOutput] getInst] getName]
  if {[lindex [arrival_window $early_sinks] 1] > $::window_end} {
    remove_buffers $name
  } else {
    incr ::delay_count
  }
}
