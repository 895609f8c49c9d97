# ===========================================================================
# eco_b.tcl : stepping B hold and transition repair
# ===========================================================================

# Stepping B keeps stepping A's floorplan, pins, clock tree and cells in
# place. Each session repairs one mode at one corner on extracted
# parasitics, moves only the cells that it adds or resizes, and routes
# again only their nets.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

set mode   $::env(ECO_B_MODE)
set corner $::env(ECO_B_CORNER)

# The extraction's capacitance scaled to the corner, read ahead of the
# constraints, whose port delays count from the registers' mean clock
# arrival as the parasitics give it
read_db $build_dir/$::env(ECO_B_INPUT).odb
if {$corner eq "slow"} {
  set libraries [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)]
} elseif {$corner eq "fast"} {
  set libraries [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]
} else {
  utl::error FLW 200 "unknown corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
read_spef $build_dir/$::env(ECO_B_INPUT)_$corner.spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $::env(SDC_B_FUNC)
  set static_value 0
} elseif {$mode eq "shift"} {
  read_constraints $::env(SDC_B_SHIFT)
  set static_value 1
} else {
  utl::error FLW 201 "unknown mode $mode"
}
source $::env(SETRC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUSTMENT_UPPER)

set eco_report $report_dir/$::env(ECO_B_OUTPUT).rpt
file delete $eco_report
report_corners $eco_report "$mode mode, $corner corner, routed and extracted, before repair"
report_check_types -max_slew -violators >> $eco_report

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Fill goes back in the finish stage. The decap cells are filler cells to
# the placer too, so fill is removed by its masters, which keeps the decap
# cells of stepping A in place.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Cells of stepping A are locked through each repair as well as through
# legalisation, because the incremental global route runs the detailed
# placer on every unlocked cell when it updates the parasitics of a new
# buffer.
proc lock_cells {block cells_before} {
  set placement_status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      dict set placement_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $placement_status
}

proc unlock_cells {block placement_status} {
  dict for {name status} $placement_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

set placement_status [lock_cells $block $cells_before]
global_route -start_incremental

# Transitions at the slow corner. Scan enable and test mode are constant in
# each mode, so their case analysis is lifted for the repair of their
# fanout trees.
if {$corner eq "slow"} {
  set static_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $static_ports
  repair_design -slew_margin $::env(ECO_B_LIMIT_MARGIN) -cap_margin $::env(ECO_B_LIMIT_MARGIN)
  set_case_analysis $static_value $static_ports
}

# Setup is not repaired: a hold buffer is only placed where setup keeps its slack
repair_timing -hold -hold_margin $::env(ECO_B_HOLD_MARGIN)
unlock_cells $block $placement_status

# Cells of stepping A keep their size and place during legalisation: only
# new and resized cells move
proc legalise_changed_cells {block cells_before} {
  set placement_status [lock_cells $block $cells_before]
  detailed_placement
  unlock_cells $block $placement_status
}

# A cell of stepping A that was resized beyond its free space has moved in
# legalisation, which the frozen placement forbids. It goes back to its
# size, place and orientation and is marked dont_touch, so that it keeps
# them in this session and the later ones. Returns the cells put back.
proc restore_moved_cells {block cells_before} {
  set restored [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    lappend restored $name
  }
  return $restored
}

legalise_changed_cells $block $cells_before
set restored_cells [restore_moved_cells $block $cells_before]
if {[llength $restored_cells] > 0} {
  utl::info FLW 205 "[llength $restored_cells] cells of stepping A put back in place: [join $restored_cells { }]"
  # The transitions that their resizing repaired are repaired again, now
  # by buffers on their nets
  if {$corner eq "slow"} {
    set placement_status [lock_cells $block $cells_before]
    unset_case_analysis $static_ports
    repair_design -slew_margin $::env(ECO_B_LIMIT_MARGIN) -cap_margin $::env(ECO_B_LIMIT_MARGIN)
    set_case_analysis $static_value $static_ports
    unlock_cells $block $placement_status
  }
  legalise_changed_cells $block $cells_before
}

# Nets on new, resized or moved cells lose their wires and are routed again
set changed_nets [dict create]
set changes [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    dict incr changes added
  } elseif {[dict get $cells_before $name] eq $cell} {
    continue
  } else {
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $cell 0]} {
      dict incr changes resized
    }
    if {[lrange $before 1 end] ne [lrange $cell 1 end]} {
      dict incr changes moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed_cells [expr {[dict size $cells_before] - [llength [$block getInsts]] + [dict get $changes added]}]
set changed_cells [expr {[dict get $changes added] + [dict get $changes resized] + [dict get $changes moved]}]
if {[dict get $changes moved] > 0} {
  utl::error FLW 204 "[dict get $changes moved] cells of stepping A moved after they were put back"
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $report_dir/$::env(ECO_B_OUTPUT)_congestion.rpt

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 202 "placement is not legal after the $mode repair at the $corner corner"
}

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------

# A session that changed nothing keeps its routes as they are
set drc_report $report_dir/$::env(ECO_B_OUTPUT)_drc.rpt
file delete $drc_report
set antenna_nets 0
set start [clock seconds]
set rerouted_clock_nets 0
if {$changed_cells > 0} {
  # Stepping A's clock nets were written by an ECO session's detailed
  # route, so they are routed again from their guides
  set rerouted_clock_nets [destroy_clock_wires]
  detailed_route -output_drc $drc_report -verbose 1

  set antenna_nets [check_antennas]
  for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas]
  }
}
set detailed_seconds [expr {[clock seconds] - $start}]

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Timing after the repair is read in the next session, on its extraction
set channel [open $eco_report a]
puts $channel [format "%-32s %8d" "cells added" [dict get $changes added]]
puts $channel [format "%-32s %8d" "cells resized" [dict get $changes resized]]
puts $channel [format "%-32s %8d" "cells moved" [dict get $changes moved]]
puts $channel [format "%-32s %8d" "cells removed" $removed_cells]
puts $channel [format "%-32s %8d" "cells put back in place" [llength $restored_cells]]
puts $channel [format "%-32s %8d" "nets routed again" [dict size $changed_nets]]
puts $channel [format "%-32s %8d" "clock nets routed again" $rerouted_clock_nets]
puts $channel [format "%-32s %8d" "router violations" $violations]
puts $channel [format "%-32s %8d" "nets over antenna ratio" $antenna_nets]
puts $channel [format "%-32s %8d" "detailed route, seconds" $detailed_seconds]
close $channel

if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 203 "$violations router violations and $antenna_nets antenna nets after the $mode repair at the $corner corner"
}

write_stage $::env(ECO_B_OUTPUT)
