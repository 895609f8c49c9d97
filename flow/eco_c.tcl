# ===========================================================================
# eco_c.tcl : stepping C repair on the routed block, by extracted parasitics
# ===========================================================================

# Stepping A's ECO sessions (flow/eco.tcl), with the clock tree's leaves,
# balance and root delay set on the first session's extraction, and cells
# downsized on setup slack in that session too.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_routed.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]

# Destroys the wires of those fixed clock nets whose pins changed since
# the given pins were read (an antenna diode added by repair_antennas), so
# that the next detailed route connects them afresh, and returns the nets
# that stay fixed. A fixed net that the antenna repair left with no wire,
# its pins unchanged, is routed again as well. In release build rel11 a
# diode on clknet_leaf_1_clk stopped stepping C's last ECO session at
# release_clock_wires, and in a rerun a fixed net with no wire stopped it
# there again.
proc unfix_changed_clock_wires {nets pins_before} {
  set pins_now [clock_net_pins]
  set kept {}
  set rerouted 0
  foreach net $nets {
    set name [$net getName]
    set same_pins [expr {[dict get $pins_now $name] eq [dict get $pins_before $name]}]
    if {$same_pins && [$net getWire] ne "NULL"} {
      lappend kept $net
    } else {
      # The antenna repair may have taken the wire off already
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  utl::info FLW 138 "$rerouted fixed clock nets gained pins or lost their wire and are routed again"
  return $kept
}

# Names of the clock nets that have pins to join and no wire
proc clock_nets_without_wire {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pin_count > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The balancing about the mean leaves late subtrees whose own spread keeps
# their chain buffers (run c-3: sinks up to 0.14 ns after the window). If
# the sinks still spread over ECO_CLOCK_WINDOW, the window is moved to end
# at the latest sink and the early subtrees are delayed into it. The delay
# cells are chosen by their estimated delay and inserted in one pass, with
# the parasitics refreshed afterwards: a net split by insert_buffer loses
# its extracted parasitics until then, so a delay measured right after the
# insertion reads the split net without its wire. Returns a line for the
# report.
proc balance_to_latest_sink {} {
  set root [[[ord::get_db_block] findBTerm [get_full_name [get_ports clk]]] getNet]
  lassign [arrival_window [tree_sinks $root]] early late
  if {$late - $early <= $::env(ECO_CLOCK_WINDOW)} {
    return [format "clock balance to the latest sink: not needed, sinks from %.3f to %.3f ns" $early $late]
  }
  set ::window_end   $late
  set ::window_start [expr {$late - $::env(ECO_CLOCK_WINDOW)}]
  set ::delay_count  0
  pad_early_subtrees $root
  refresh_parasitics
  lassign [arrival_window [tree_sinks $root]] new_early new_late
  format "clock balance to the latest sink: window %.3f to %.3f ns; %d delay cells added; sinks from %.3f to %.3f ns, %.3f to %.3f ns before" \
    $::window_start $::window_end $::delay_count $new_early $new_late $early $late
}

# The delay cell whose estimated delay is nearest to the shortfall without
# exceeding the room, or an empty string
proc padding_cell {short room} {
  set chosen ""
  set best 1e9
  foreach {cell delay} $::env(CTS_DELAY_ESTIMATES) {
    if {$delay <= $room && abs($delay - $short) < $best} {
      set chosen $cell
      set best [expr {abs($delay - $short)}]
    }
  }
  return $chosen
}

# Delay cells ahead of each subtree that arrives before the window and has
# room to move as a whole; below the others, ahead of their own subtrees,
# and last ahead of the early sinks of a leaf
proc pad_early_subtrees {net} {
  foreach iterm [net_loads $net] {
    set output [tree_cell [$iterm getInst]]
    if {$output eq ""} {
      continue
    }
    lassign [arrival_window [tree_sinks $output]] early late
    if {$early >= $::window_start} {
      continue
    }
    set cell [padding_cell [expr {$::window_start - $early}] [expr {$::window_end - $late}]]
    if {$cell ne ""} {
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_delay
      [$iterm getNet] setSigType CLOCK
      incr ::delay_count
    } else {
      pad_early_subtrees $output
    }
  }
  set early_sinks {}
  set early_latest 0.0
  foreach iterm [net_loads $net] {
    if {[tree_cell [$iterm getInst]] ne ""} {
      continue
    }
    set arrival [sink_arrival $iterm]
    if {$arrival ne "" && $arrival < $::window_start} {
      lappend early_sinks $iterm
      set early_latest [expr {max($early_latest, $arrival)}]
    }
  }
  if {[llength $early_sinks] == 0} {
    return
  }
  set earliest [lindex [arrival_window $early_sinks] 0]
  set cell [padding_cell [expr {$::window_start - $earliest}] [expr {$::window_end - $early_latest}]]
  if {$cell eq ""} {
    return
  }
  lassign [[[lindex $early_sinks 0] getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $early_sinks { sta_pin $iterm }] \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_delay
  [[lindex $early_sinks 0] getNet] setSigType CLOCK
  incr ::delay_count
}

# A register or SRAM clock pin further than the given length from its leaf
# driver gets a buffer of its own beside it: a long leaf wire left the
# capture registers of the line buffer 565 um from an sg13g2_buf_16 and
# 0.149 ns of slew at the typical corner, which no driver size mends.
# Returns the number of buffers inserted.
proc buffer_far_sinks {length cell} {
  set inserted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $inst] || !([$master isSequential] || [$master isBlock])} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $length * $::dbu} {
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_reach
      [$iterm getNet] setSigType CLOCK
      incr inserted
    }
  }
  return $inserted
}

set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)

set libraries [dict create \
  slow [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)] \
  fast [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]]
set constraints [dict create \
  func  $::env(SDC_FUNC) \
  shift $::env(SDC_SHIFT)]

# ---------------------------------------------------------------------------
# Database, libraries and parasitics
# ---------------------------------------------------------------------------

# The extraction's capacitance scaled to the corner, as sign-off takes it,
# read ahead of the constraints, whose port delays count from the
# registers' mean clock arrival as the parasitics give it
read_db $build_dir/$input.odb
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_spef $build_dir/${input}_$corner.spef
set ::clock_tree_built 1
read_constraints [dict get $constraints $mode]
source $::env(SETRC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUSTMENT_UPPER)

set eco_report $report_dir/$output.rpt
file delete $eco_report
report_corners $eco_report "$mode mode, $corner corner: routed, extracted, before repair"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_pins_before [clock_net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Nets that the repair changes are estimated from their placement, and
# every other net keeps its extracted parasitics. Without an estimate the
# resizer times a changed net with no wire at all (EST-0027). Estimates
# from the global routes fail on nets that an earlier session rerouted
# (RSZ-0074, no global route to one of the pins).
estimate_parasitics -placement
read_spef $build_dir/${input}_$corner.spef

# Clock tree on its extraction: leaves resized to their extracted load,
# which the placement estimate set, then the sinks balanced into a window
# about their mean (flow/clock_routed.tcl), the buffers that the
# balancing put ahead of early sinks sized too (in run c-2 they left two
# SRAM clock pins at 124 and 134 ps at typical), then the root delay set to
# stepping A's insertion delay at the port registers. Late clock gates are
# given drivers by the tree stage only: rewired inside the incremental
# global route, their source nets stopped the next buffer insertion with
# GRT-0703. Every clock net is routed again below.
if {$::env(ECO_CLOCK)} {
  set ::eco_spef $build_dir/${input}_$corner.spef
  set ::dbu [$block getDbUnitsPerMicron]
  set ::cell_delay [dict create {*}$::env(CTS_DELAY_ESTIMATES)]
  set clock_lines [list "leaf buffers resized: [size_leaves $::env(C_LEAF_LOADS)]"]
  lappend clock_lines [balance_routed_tree]
  set far_sinks [buffer_far_sinks $::env(MAX_WIRE_LENGTH) [lindex $::env(CLOCK_BUFFERS) 0]]
  lappend clock_lines "clock pins over $::env(MAX_WIRE_LENGTH) um from their leaf driver buffered: $far_sinks"
  refresh_parasitics
  lappend clock_lines [balance_to_latest_sink]
  lappend clock_lines "leaf buffers resized after balancing: [size_leaves $::env(C_LEAF_LOADS)]"
  lappend clock_lines [adjust_root_delay $::env(C_PORT_INSERTION) $::env(C_PORT_TOLERANCE)]
  refresh_parasitics
  set channel [open $eco_report a]
  foreach line $clock_lines {
    utl::info FLW 151 $line
    puts $channel $line
  }
  close $channel
}

# Transitions and setup in the functional mode. The SRAMs' input slew
# limits are tighter at the typical corner than the slow corner's slew
# falls, so slew and load keep a margin. Scan enable and test mode are
# constant in both modes, so their case analysis is lifted for the repair
# of their fanout trees.
if {$::env(ECO_SETUP)} {
  set static_ports [get_ports {scan_en test_mode}]
  set_max_transition $::env(REPAIR_SLEW) [current_design]
  unset_case_analysis $static_ports
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) \
    -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  set_case_analysis [expr {$mode eq "shift"}] $static_ports
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  set_max_transition 0.8 [current_design]
}

# Cells on paths with setup slack to spare are downsized. The power
# recovery keeps no setup margin of its own, so the setup uncertainty is
# raised by the margin that covers the difference between this stage and
# sign-off while it runs. The port buffers and port registers are left
# alone: in run c-2 the recovery took 41 output port buffers down to
# sg13g2_buf_1 and moved the timing model's clock-to-output on out_* by up
# to 0.3 ns at 50 fF.
if {$::env(ECO_POWER)} {
  set area_before [rsz::design_area]
  set port_cells [port_path_cells]
  set_dont_touch $port_cells
  set_clock_uncertainty -setup [expr {0.3 + $::env(ECO_SETUP_MARGIN)}] [all_clocks]
  repair_timing -recover_power 100
  set_clock_uncertainty -setup 0.3 [all_clocks]
  unset_dont_touch $port_cells
  # Smaller drivers left four SRAM data inputs over the SRAMs' own slew
  # limit in run c-2, so transitions and loads are repaired again
  set_max_transition $::env(REPAIR_SLEW) [current_design]
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) \
    -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
  set_max_transition 0.8 [current_design]
  set line [format "power recovery: cell area %.0f to %.0f um2" [expr {1e12 * $area_before}] [expr {1e12 * [rsz::design_area]}]]
  utl::info FLW 152 $line
  set channel [open $eco_report a]
  puts $channel $line
  close $channel
}

# A session without the slow corner leaves its critical nets alone
set protected {}
if {$corner eq "fast" && $mode eq "func"} {
  set protected [protect_critical_nets $build_dir/eco_critical_nets.txt]
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

if {[llength $protected] > 0} {
  unset_dont_touch $protected
}

# SRAM input nets whose slew at the SRAM pin is over C_MACRO_INPUT_SLEW get
# a buffer after their driver (flow/macro_inputs.tcl), since the resizer
# judges them on estimates that read half the routed capacitance. In the
# slow sessions only, whose corner the SRAMs' limit binds.
if {$corner eq "slow"} {
  set macro_buffers [buffer_macro_inputs $::env(C_MACRO_INPUT_SLEW) $::env(C_MACRO_INPUT_BUFFER) \
    [list $::env(C_MACRO_INPUT_BUFFER) {*}$::env(C_MACRO_STRONG_DRIVERS)]]
  set line "SRAM input nets over $::env(C_MACRO_INPUT_SLEW) ns: $macro_buffers buffers inserted"
  utl::info FLW 174 $line
  set channel [open $eco_report a]
  puts $channel $line
  close $channel
}

if {$corner eq "slow" && $mode eq "func"} {
  write_critical_nets $build_dir/eco_critical_nets.txt $::env(ECO_PROTECT_SLACK)
}

# Cells that the repair left as they were keep their places, so that the
# clock tree's leaves and the routed neighbours stay put, and only new and
# resized cells are legalised
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

report_corners $eco_report "After repair, before routing: extracted wires, changed nets estimated"

# Nets on new, resized or moved cells lose their wires and are routed again
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Cells that the session removed
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed_cells
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}


global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 153 "placement is not legal after the repair in $mode mode at the $corner corner"
}

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------

# Clock wires that the session keeps are held fixed through the detailed
# route, so that the tree balanced on the first session's extraction keeps
# its wires (flow/clock_wires.tcl gives the cause). In run c-2, which
# routed every clock net again in each session, the skew at the slow
# corner grew from 0.34 ns after the first session to 0.42 ns.
set fixed_clock_nets {}
set rerouted_clock_nets 0
if {$changed_cells > 0} {
  lassign [fix_clock_wires $clock_pins_before] fixed_clock_nets rerouted_clock_nets
}

# Each detailed route spends minutes on pin access however few nets it
# routes, so antennas are repaired in the last session only, which checks
# every net
set start [clock seconds]
if {$changed_cells > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
set antenna_nets [check_antennas]
if {$::env(ECO_ANTENNAS)} {
  for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    set fixed_count [llength $fixed_clock_nets]
    set fixed_clock_nets [unfix_changed_clock_wires $fixed_clock_nets $clock_pins_before]
    incr rerouted_clock_nets [expr {$fixed_count - [llength $fixed_clock_nets]}]
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    set antenna_nets [check_antennas]
  }
}
# A clock net with no wire after the last detailed route is open: route
# once more, and stop the session if one is still open
set open_clock_nets [clock_nets_without_wire]
if {[llength $open_clock_nets] > 0} {
  utl::warn FLW 206 "[llength $open_clock_nets] clock nets have no wire after the detailed route: [lrange $open_clock_nets 0 9]"
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set open_clock_nets [clock_nets_without_wire]
  if {[llength $open_clock_nets] > 0} {
    utl::error FLW 207 "[llength $open_clock_nets] clock nets still have no wire: [lrange $open_clock_nets 0 9]"
  }
}
set detailed_seconds [expr {[clock seconds] - $start}]
release_clock_wires $fixed_clock_nets $clock_pins_before

set violations 0
if {$changed_cells > 0 && [file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set channel [open $eco_report a]
puts $channel [format "%-32s %8d" "cells added, resized or moved" $changed_cells]
puts $channel [format "%-32s %8d" "nets routed again" [dict size $changed_nets]]
puts $channel [format "%-32s %8d" "clock nets routed again" $rerouted_clock_nets]
puts $channel [format "%-32s %8d" "nets held untouched" [llength $protected]]
puts $channel [format "%-32s %8d" "router violations" $violations]
puts $channel [format "%-32s %8d" "nets over antenna ratio" $antenna_nets]
puts $channel [format "%-32s %8d" "detailed route, seconds" $detailed_seconds]
close $channel

write_stage $output
