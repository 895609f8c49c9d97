# ===========================================================================
# eco.tcl : timing repair on the routed block, by extracted parasitics
# ===========================================================================

# Hold into the SRAMs and setup on long routes read worse once extracted
# than on the global routes. Repairs are made on the extracted parasitics,
# and only the nets whose pins changed are routed again. A last session at
# the slow corner mends what the fast corner's hold buffers cost.

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(ECO_CORNER)

# The extraction's capacitance scaled to the corner, as sign-off takes it,
# read ahead of the constraints, whose port delays count from the
# registers' mean clock arrival as the parasitics give it
read_db $build_dir/$::env(ECO_INPUT).odb
if {$corner eq "slow"} {
  set libraries [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)]
} else {
  set libraries [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]
}
foreach library $libraries {
  read_liberty $library
}
read_spef $build_dir/$::env(ECO_INPUT)_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(SETRC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUSTMENT_UPPER)

set eco_report $report_dir/$::env(ECO_OUTPUT).rpt
file delete $eco_report
report_corners $eco_report "Routed, extracted, before repair"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Transitions and setup at the slow corner only. The SRAMs' input slew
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
  set_case_analysis 0 $static_ports
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  set_max_transition 1.2 [current_design]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

detailed_placement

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
  utl::error FLW 130 "placement is not legal after the repair at the $corner corner"
}

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------

set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set antenna_nets [check_antennas]
}
set detailed_seconds [expr {[clock seconds] - $start}]

set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

estimate_parasitics -global_routing
report_corners $eco_report "After repair, estimated from the global routes"

set channel [open $eco_report a]
puts $channel [format "%-32s %8d" "cells added, resized or moved" $changed_cells]
puts $channel [format "%-32s %8d" "nets routed again" [dict size $changed_nets]]
puts $channel [format "%-32s %8d" "router violations" $violations]
puts $channel [format "%-32s %8d" "nets over antenna ratio" $antenna_nets]
puts $channel [format "%-32s %8d" "detailed route, seconds" $detailed_seconds]
close $channel

write_stage $::env(ECO_OUTPUT)
