# ===========================================================================
# clock_routed.tcl : clock latencies balanced on the routed tree
# ===========================================================================

# Sourced by the ECO stage after flow/clock_balance.tcl, whose procedures
# it uses. Timing comes from the extraction of the routed tree, with the
# nets that change estimated from their placement.

# Arrival of clk at a pin of the tree, in ns
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {1e9 * [$path arrival]}]
}

# Input loads of a net
proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

# Manhattan distance between two instances in um
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}
}

# The clock input of a tree cell
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# A buffer of a chain: it drives one load, and without it its driver would
# drive that load over no more than a tree wire's length. Returns its load,
# or an empty string.
proc chain_load {inst output} {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(CLOCK_BUFFERS) && $master ni $::env(CTS_DELAY_CELLS)} {
    return ""
  }
  set loads [net_loads $output]
  if {[llength $loads] != 1} {
    return ""
  }
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set load [lindex $loads 0]
  set length [expr {[distance [$driver getInst] $inst] + [distance $inst [$load getInst]]}]
  if {$length > $::env(CTS_CLOCK_WIRE_LENGTH)} {
    return ""
  }
  return $load
}

# Removes a chain buffer and gives its load to the buffer's driver.
# remove_buffers stops with GRT-0703 on a routed net during the
# incremental global route; the netlist edits here mark the nets for it.
proc remove_chain_buffer {inst load} {
  set input_net  [[clock_input $inst] getNet]
  set output_net [$load getNet]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $load connect $input_net
}

# Chain buffers ahead of a late subtree are removed, from the root down,
# while some sink of the subtree lies after the window and the earliest
# one, less the buffer's delay in place, stays inside it
proc remove_late_buffers {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    while {1} {
      set output [tree_cell $inst]
      if {$output eq ""} {
        break
      }
      set load [chain_load $inst $output]
      if {$load eq ""} {
        break
      }
      lassign [arrival_window [tree_sinks $output]] early late
      set input_arrival  [pin_arrival [sta_pin [clock_input $inst]]]
      set output_arrival [pin_arrival [sta_pin [$output getFirstOutput]]]
      if {$input_arrival eq "" || $output_arrival eq ""} {
        break
      }
      set delay [expr {$output_arrival - $input_arrival}]
      if {$late <= $::window_end || $early - $delay < $::window_start} {
        break
      }
      set next [$load getInst]
      remove_chain_buffer $inst $load
      incr ::removed_count
      set inst $next
    }
    set output [tree_cell $inst]
    if {$output ne ""} {
      remove_late_buffers $output
    }
  }
}

# Balances the sinks of clk into a window of ECO_CLOCK_WINDOW about their
# mean arrival: delay cells ahead of early subtrees, as in the tree stage,
# then chain buffers out of late ones. Returns a line for the report.
proc balance_routed_tree {} {
  set root [[[ord::get_db_block] findBTerm [get_full_name [get_ports clk]]] getNet]
  sta::find_timing_cmd 0
  set arrivals [lmap iterm [tree_sinks $root] { sink_arrival $iterm }]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  set first_early [tcl::mathfunc::min {*}$arrivals]
  set first_late  [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ::window_start [expr {$mean - $::env(ECO_CLOCK_WINDOW) / 2.0}]
  set ::window_end   [expr {$mean + $::env(ECO_CLOCK_WINDOW) / 2.0}]
  set ::delay_count   0
  set ::removed_count 0
  balance_net $root
  remove_late_buffers $root
  lassign [arrival_window [tree_sinks $root]] early late
  return [format "clock balance: window %.3f to %.3f ns; %d delay cells added, %d chain buffers removed; sinks from %.3f to %.3f ns, %.3f to %.3f ns before" \
    $::window_start $::window_end $::delay_count $::removed_count $early $late $first_early $first_late]
}

# Slew at a clock pin, the worse edge, in ns
proc pin_slew {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set rise [$vertex slew_scenes_string rise [sta::scenes] max 0 4]
  set fall [$vertex slew_scenes_string fall [sta::scenes] max 0 4]
  expr {max($rise, $fall)}
}

# A leaf buffer whose register or SRAM clock pins read over the limit on
# the extraction takes the next larger clock buffer, round by round, until
# none is over or the largest is reached. In build rel13 the tree stage
# had put an sg13g2_buf_4 at the centroid of a leaf 300 um across, which
# left two capture registers of the line buffer at 224 ps at the typical
# corner. Returns the number of steps taken.
proc size_slow_leaves {limit} {
  set cells $::env(CLOCK_BUFFERS)
  set steps 0
  for {set round 0} {$round < [llength $cells]} {incr round} {
    sta::find_timing_cmd 0
    set grown {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set index [lsearch -exact $cells [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $cells] - 1} {
        continue
      }
      set worst 0.0
      foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          set worst [expr {max($worst, [pin_slew $iterm])}]
        }
      }
      if {$worst > $limit} {
        lappend grown [list $inst [lindex $cells [expr {$index + 1}]]]
      }
    }
    if {[llength $grown] == 0} {
      break
    }
    foreach entry $grown {
      lassign $entry inst cell
      replace_cell [$inst getName] $cell
    }
    incr steps [llength $grown]
  }
  return $steps
}

# Register and SRAM clock pins over the limit, worst first, as pairs of
# pin name and slew
proc slow_clock_pins {limit} {
  sta::find_timing_cmd 0
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set slew [pin_slew $iterm]
        if {$slew > $limit} {
          lappend slow [list [get_full_name [sta_pin $iterm]] $slew]
        }
      }
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}
