# ===========================================================================
# clock_plan.tcl : stepping C clock tree procedures
# ===========================================================================

# Shared by stepping C's tree stage and its first ECO session. They need
# ::dbu and the procedures of flow/clock_balance.tcl. The tree is traced
# by cell function, since the nets behind the clock gates are not all
# marked as clock nets.

# Netlist edits made outside the resizer leave the estimator's parasitics
# invalid, and its next command then stops (EST-0104). The placement
# estimate is made again and, in an ECO session, the extraction read over
# it, so that only the changed nets keep the estimate.
proc refresh_parasitics {} {
  estimate_parasitics -placement
  if {[info exists ::eco_spef]} {
    read_spef $::eco_spef
  }
}

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
        || [string match sg13g2_inv_* $master]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Tree cells below a net: buffers and delay cells on their input, clock
# gates on their clock pin
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      if {[output_net $inst] ne ""} {
        lappend children $inst
      }
    }
  }
  return $children
}

# Every net of the tree below the clk port, root first
proc tree_nets {} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach child [tree_children [lindex $nets $index]] {
      lappend nets [output_net $child]
    }
  }
  return $nets
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Each gate moves to the centre of the cells that its output drives
proc place_gates_at_centroids {} {
  set moved 0
  foreach gate [lmap inst [[ord::get_db_block] getInsts] { if {[is_clock_gate $inst]} { set inst } else { continue } }] {
    set xs {}
    set ys {}
    foreach iterm [[output_net $gate] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$gate getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $gate setLocation $x $y
    incr moved
  }
  return $moved
}

# ---------------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------------

# Each tree buffer takes the smallest master whose load limit covers its
# net's capacitance, from the leaves up, so that a driver sees its loads'
# new input capacitance. Limits are pairs of master and load in pF,
# smallest first. With leaves_only, trunk buffers keep their size.
# Returns the number of buffers resized.
proc size_tree_buffers {limits leaves_only} {
  set resized 0
  set scene [sta::cmd_scene]
  foreach net [lreverse [tree_nets]] {
    if {$leaves_only && [llength [tree_children $net]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set driver [$driver getInst]
    set load [expr {1e12 * [[sta::find_net [$net getName]] capacitance $scene max]}]
    set chosen [lindex $limits end-1]
    foreach {master limit} $limits {
      if {$load <= $limit} {
        set chosen $master
        break
      }
    }
    # The forwarded clock's port keeps stepping A's driver, so that its
    # arcs in the timing model do not change
    if {[llength [$net getBTerms]] > 0} {
      set chosen $::env(C_PORT_CLOCK_DRIVER)
    }
    if {[[$driver getMaster] getName] ne $chosen} {
      replace_cell [$driver getName] $chosen
      incr resized
    }
  }
  return $resized
}

proc size_leaves {limits} {
  set resized [size_tree_buffers $limits 1]
  refresh_parasitics
  return $resized
}

# The balancing window of ECO_CLOCK_WINDOW about the mean arrival of the
# sinks of clk
proc set_window_about_mean {} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  sta::find_timing_cmd 0
  set arrivals [lmap iterm [tree_sinks $root] { sink_arrival $iterm }]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ::window_start [expr {$mean - $::env(ECO_CLOCK_WINDOW) / 2.0}]
  set ::window_end   [expr {$mean + $::env(ECO_CLOCK_WINDOW) / 2.0}]
}

# A clock gate far from the root reaches it through a string of wire
# buffers, and its branch arrives a few stages after the others. Such a
# gate, whose sinks' mean arrival lies after the window, gets a buffer of
# its own beside it, driven from the nearest earlier tree net that arrives
# at least that buffer's delay ahead of where the gate's clock pin must
# be, and with room for one more load. Buffers left without loads are
# removed. Returns the number of gates moved.
proc drive_late_gates {cell delay} {
  set moved 0
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] { if {[is_clock_gate $inst]} { set inst } else { continue } }]
  set centre [expr {($::window_start + $::window_end) / 2}]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set input_net [$clock_pin getNet]
    set output [output_net $gate]
    if {$input_net eq "NULL" || $output eq ""} {
      continue
    }
    sta::find_timing_cmd 0
    set arrivals [lmap iterm [tree_sinks $output] { sink_arrival $iterm }]
    set arrivals [lsearch -all -inline -not -exact $arrivals ""]
    set gate_arrival [pin_arrival [sta_pin $clock_pin]]
    if {[llength $arrivals] == 0 || $gate_arrival eq ""} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean <= $::window_end} {
      continue
    }
    set needed [expr {$gate_arrival - ($mean - $centre)}]
    # Earlier tree nets, nearest first
    set source ""
    set net $input_net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        break
      }
      set input [clock_input [$driver getInst]]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
      set net_arrival [pin_arrival [sta_pin $input]]
      if {$net_arrival ne "" && $net_arrival + $delay <= $needed && [llength [net_loads $net]] < $::env(CTS_CLUSTER_SIZE)} {
        set source $net
        break
      }
    }
    if {$source eq ""} {
      continue
    }
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $clock_pin]] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_gate_driver
    set gate_net [$clock_pin getNet]
    $gate_net setSigType CLOCK
    set buffer_input [clock_input [[$gate_net getFirstOutput] getInst]]
    $buffer_input disconnect
    $buffer_input connect $source
    # Buffers that drove only the gate
    set net $input_net
    while {$net ne $source && [llength [net_loads $net]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set input [clock_input $inst]
      set next [expr {$input eq "" ? "" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$next eq ""} {
        break
      }
      set net $next
    }
    refresh_parasitics
    incr moved
  }
  return $moved
}

# Up to four rounds against one window, since a gate given a driver can
# still arrive late where its new wire is long. Returns the number of
# drivers added.
proc drive_late_gates_in_rounds {cell delay} {
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set moved [drive_late_gates $cell $delay]
    incr total $moved
    if {$moved == 0} {
      break
    }
  }
  return $total
}

# ---------------------------------------------------------------------------
# Insertion delay at the port registers
# ---------------------------------------------------------------------------

# Registers that take a port's input or drive a port, through buffers
proc port_register_loads {net registers} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set registers [port_register_loads [output_net $inst] $registers]
    }
  }
  return $registers
}

proc port_register_driver {net registers} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $registers
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set registers [port_register_driver [$iterm getNet] $registers]
      }
    }
  }
  return $registers
}

# Clock pins of the registers at the pixel and output ports, which the
# chip times against its own tree
proc port_register_clock_pins {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match pix_* $name] && ![string match out_* $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [port_register_loads [$bterm getNet] $registers]
    } else {
      set registers [port_register_driver [$bterm getNet] $registers]
    }
  }
  set pins {}
  dict for {name inst} $registers {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Cells that set the block's port timing: the buffer on every port and the
# registers at the pixel and output ports
proc port_path_cells {} {
  set cells [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  foreach iterm [port_register_clock_pins] {
    dict set cells [[$iterm getInst] getName] 1
  }
  return [lmap name [dict keys $cells] { sta::find_instance $name }]
}

# Mean arrival of clk at the port registers, ns
proc port_insertion_delay {} {
  sta::find_timing_cmd 0
  set arrivals [lmap iterm [port_register_clock_pins] { sink_arrival $iterm }]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  if {[llength $arrivals] == 0} {
    utl::error FLW 140 "no clk arrival at the port registers"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Buffers between the clk port and the root of the tree until the mean
# arrival at the port registers is within half a buffer's delay of the
# target. Returns the number of buffers added.
proc set_root_delay {target cell estimate} {
  set block [ord::get_db_block]
  set port  [$block findBTerm clk]
  set added 0
  set delay $estimate
  set arrival [port_insertion_delay]
  while {$target - $arrival > $delay / 2} {
    set net [$port getNet]
    set root [[lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0] getInst]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_root_delay
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    estimate_parasitics -placement
    set new_arrival [port_insertion_delay]
    set delay [expr {max($new_arrival - $arrival, 0.01)}]
    set arrival $new_arrival
    incr added
  }
  return [list $added $arrival]
}

# On the extraction, in the first ECO session: root delay buffers are
# added while the port registers arrive early by more than half the
# tolerance, and removed while they arrive late by as much. Changed nets
# are estimated from their placement by the session. Returns a line for
# the report.
proc adjust_root_delay {target tolerance} {
  set block [ord::get_db_block]
  set port  [$block findBTerm clk]
  set cell  [lindex $::env(CLOCK_BUFFERS) 0]
  set before [port_insertion_delay]
  set arrival $before
  set added 0
  set removed 0
  while {$arrival - $target > $tolerance / 2} {
    set inst [[lindex [net_loads [$port getNet]] 0] getInst]
    if {![string match clock_root_delay* [$inst getName]]} {
      break
    }
    remove_chain_buffer $inst [lindex [net_loads [output_net $inst]] 0]
    refresh_parasitics
    incr removed
    set arrival [port_insertion_delay]
  }
  while {$target - $arrival > $tolerance / 2} {
    set net  [$port getNet]
    set root [[lindex [net_loads $net] 0] getInst]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_root_delay
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr added
    set arrival [port_insertion_delay]
  }
  format "root delay: %d buffers added, %d removed; port registers' mean arrival %.3f ns, %.3f ns before, target %.3f ns" \
    $added $removed $arrival $before $target
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Tree cells by level and master, with the capacitance each level drives
proc report_tree_levels {file title} {
  set scene [sta::cmd_scene]
  set levels [dict create]
  set level_of [dict create]
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  dict set level_of [$root getId] 0
  foreach net [tree_nets] {
    set level [dict get $level_of [$net getId]]
    foreach child [tree_children $net] {
      dict set level_of [[output_net $child] getId] [expr {$level + 1}]
      dict update levels [expr {$level + 1}] entry {
        dict incr entry [[$child getMaster] getName]
      }
    }
  }
  set wire 0.0
  set pins 0.0
  foreach net [tree_nets] {
    set sta_net [sta::find_net [$net getName]]
    set wire [expr {$wire + [$sta_net wire_capacitance $scene max]}]
    set pins [expr {$pins + [$sta_net pin_capacitance $scene max]}]
  }
  set channel [open $file a]
  puts $channel $title
  puts $channel [format "%-6s %8s  %s" level cells masters]
  foreach level [lsort -integer [dict keys $levels]] {
    set masters [dict get $levels $level]
    puts $channel [format "%-6d %8d  %s" $level [tcl::mathop::+ {*}[dict values $masters]] \
      [join [lmap {master count} [lsort -stride 2 $masters] { list $master $count }] ", "]]
  }
  puts $channel [format "tree nets %d, wire capacitance %.2f pF, pin capacitance %.2f pF" \
    [llength [tree_nets]] [expr {1e12 * $wire}] [expr {1e12 * $pins}]]
  puts $channel ""
  close $channel
}
