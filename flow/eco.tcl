# ===========================================================================
# eco.tcl : timing repair on the routed block, by extracted parasitics
# ===========================================================================

# Hold into the SRAMs and setup on long routes read worse once extracted
# than on the global routes. Repairs are made on the extracted parasitics,
# and only the nets whose pins changed are routed again.
#
# Each session loads one mode at one corner: with two corners loaded the
# divided register clock takes the slow corner's latency at the fast one
# too, which showed 313 false hold misses of up to 1.3 ns. The slow
# session writes the nets of paths short of setup there, and the fast
# session's hold repair leaves them untouched, since it cannot see the
# slow corner's setup: a 0.73 ns hold buffer on a product's operand cost
# run route-q2-e its last setup miss.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_routed.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]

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

# Clock latencies on the routed tree. The tree stage balanced them on the
# placement estimate to 0.215 ns of skew at the slow corner (run
# route-q2-f), but routed and extracted they spread over 0.519 ns (run
# route-q2-h): the u_raw0 and u_raw1 clock pins and two line-buffer capture
# branches came 0.15 to 0.38 ns after the mean, behind chains of the
# builder's delay buffers, and the tree stage can only add delay. The
# first session balances the sinks of clk into a window about their mean
# on the extraction: delay cells ahead of early subtrees, chain buffers out
# of late ones. Leaves whose clock pins are still slow on the extraction
# are then sized up. Every clock net is routed again below.
if {$::env(ECO_BALANCE)} {
  set ::dbu [$block getDbUnitsPerMicron]
  set ::cell_delay [dict create {*}$::env(CTS_DELAY_ESTIMATES)]
  set balance_line [balance_routed_tree]
  utl::info FLW 135 $balance_line
  set steps [size_slow_leaves $::env(ECO_CLOCK_SLEW)]
  set slow_pins [slow_clock_pins $::env(ECO_CLOCK_SLEW)]
  set slew_line [format "clock leaves sized up for %.3f ns of slew at the %s corner: %d steps, %d clock pins still over" \
    $::env(ECO_CLOCK_SLEW) $corner $steps [llength $slow_pins]]
  utl::info FLW 209 $slew_line
  set channel [open $eco_report a]
  puts $channel $balance_line
  puts $channel $slew_line
  foreach entry $slow_pins {
    puts $channel [format "  %-60s %.3f ns" {*}$entry]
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
  set_max_transition 1.2 [current_design]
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

# SRAM input nets whose slew at the SRAM pin is over ECO_MACRO_INPUT_SLEW
# get a buffer after their driver (flow/macro_inputs.tcl). The hold repair
# above comes after repair_design, and in build rel15 it left a delay cell
# driving u_raw5/u_macro/A_DIN[1] at 0.620 ns against the SRAMs' limit of
# 0.595 ns at the slow corner. In the slow sessions only, whose corner
# that limit binds.
if {$corner eq "slow"} {
  set macro_buffers [buffer_macro_inputs $::env(ECO_MACRO_INPUT_SLEW) $::env(ECO_MACRO_INPUT_BUFFER) \
    [list $::env(ECO_MACRO_INPUT_BUFFER) $::env(ECO_MACRO_STRONG_DRIVER)]]
  set line "SRAM input nets over $::env(ECO_MACRO_INPUT_SLEW) ns: $macro_buffers buffers inserted"
  utl::info FLW 210 $line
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

# A session that routes also routes every clock net again from its guides
# (flow/clock_wires.tcl gives the cause)
set rerouted_clock_nets 0
if {$changed_cells > 0} {
  set rerouted_clock_nets [destroy_clock_wires]
}

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 130 "placement is not legal after the repair in $mode mode at the $corner corner"
}

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------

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
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    set antenna_nets [check_antennas]
  }
}
set detailed_seconds [expr {[clock seconds] - $start}]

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
