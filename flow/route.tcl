# ===========================================================================
# route.tcl : global route, antenna repair, detailed route
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

# Setup at the slow corner; hold is repaired after routing, by corner
set ::clock_tree_built 1
open_scene cts slow func

set routed_report $report_dir/route.rpt
file delete $routed_report

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Most capacity is kept back on Metal2 and Metal3, where the cells' pins
# crowd the detailed router
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUSTMENT_UPPER)

# Overflow stops the stage: the router writes its report only then
set start [clock seconds]
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]

estimate_parasitics -global_routing
report_corners $routed_report "After global route"

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

# Routed wires load some fanout buffers far beyond the placement estimate.
# Only the repaired nets are routed again.
global_route -start_incremental

set_max_transition $::env(REPAIR_SLEW) [current_design]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_max_transition 1.2 [current_design]

detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_corners $routed_report "After repair on the global routes"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Diodes are placed and the nets rerouted globally until the ratios hold
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 90 "placement is not legal after antenna repair"
}

estimate_parasitics -global_routing
report_corners $routed_report "After antenna repair"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Long nets can break the ratios again once detailed: diodes are added
# and the changed nets routed again until none is left
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas]
}
set detailed_seconds [expr {[clock seconds] - $start}]

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 91 "placement is not legal after detailed routing"
}

# The router's report lists one violation a marker
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]

set channel [open $routed_report a]
puts $channel [format "%-32s %8d" "router violations" $violations]
puts $channel [format "%-32s %8d" "nets over antenna ratio" $antenna_nets]
puts $channel [format "%-32s %8d" "global route, seconds" $global_seconds]
puts $channel [format "%-32s %8d" "detailed route, seconds" $detailed_seconds]
close $channel

write_stage routed
