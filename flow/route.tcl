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
# Only the repaired nets are routed again. Setup is mended by sizing alone:
# with buffering the repair strung 32 rebuffer cells in a row on one
# u_solver_b path (-0.60 ns before, -1.03 ns after), and such chains can't
# be removed inside an incremental global route. Nor are buffers removed:
# a removal inside the incremental global route underflows the router's
# edge usage (GRT-0228 or GRT-0229, a usage of 65533 to 65535).
global_route -start_incremental

set_max_transition $::env(REPAIR_SLEW) [current_design]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_buffer_removal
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
# Decoupling capacitance
# ---------------------------------------------------------------------------

# The kit's decap cells are placed here, ahead of detailed routing, because
# as fill after routing they break Metal1 spacing. They take free sites
# only, so that no placed cell moves once the global routes exist.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_capacitance [dict create]
foreach cell $::env(DECAP_CELLS) capacitance $::env(DECAP_CAPACITANCE) {
  dict set cell_capacitance $cell $capacitance
}
set decap_master [[ord::get_db] findMaster [lindex $::env(DECAP_CELLS) 0]]
set decap_width  [$decap_master getWidth]

# Spots beside every clock buffer and clock gate
set spots {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      lappend spots [list [$box xMax] [$box yMin]]
      break
    }
  }
}
set clock_spots [llength $spots]

# Spots beside the SRAM supply pins: one at each periphery supply strap,
# in the first row below the pin edge. Macros stand in R0, so the pin
# shapes only shift by the origin.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  lassign [$macro getOrigin] origin_x origin_y
  set row_y [expr {[$box yMin] - ([$box yMin] - [[$block getCoreArea] yMin]) % $row_height - $row_height}]
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] ne "POWER"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] == 0} {
          lappend spots [list [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}] $row_y]
        }
      }
    }
  }
}

# The rest first, where the static drop is largest, since the command
# takes no placed decap cell
analyze_power_grid -net VDD
set spot_capacitance [expr {[llength $spots] * [dict get $cell_capacitance [lindex $::env(DECAP_CELLS) 0]]}]
insert_decap -target_cap [expr {$::env(DECAP_TARGET) - $spot_capacitance}] -cells $cell_capacitance

# Free spans of each row, by the row's lower edge
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free [dict create]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set y     [$box yMin]
  set start [$box xMin]
  set spans {}
  if {[dict exists $occupied $y]} {
    set spans [lsort -integer -index 0 [dict get $occupied $y]]
  }
  foreach span $spans {
    lassign $span left right
    if {$right <= $start || $left >= [$box xMax]} {
      continue
    }
    if {$left > $start} {
      dict lappend free $y [list $start $left [$row getOrient] [$box xMin]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    dict lappend free $y [list $start [$box xMax] [$row getOrient] [$box xMin]]
  }
}

# One decap cell in the free span nearest to (x, y), searched over the
# row at y and the rows next to it
set decaps 0
proc place_decap {x y} {
  set best {}
  foreach row_y [list $y [expr {$y - $::row_height}] [expr {$y + $::row_height}]] {
    if {![dict exists $::free $row_y]} {
      continue
    }
    set index 0
    foreach span [dict get $::free $row_y] {
      lassign $span left right orient origin
      if {$right - $left >= $::decap_width} {
        set position [expr {min(max($x, $left), $right - $::decap_width)}]
        set position [expr {$origin + ($position - $origin) / $::site_width * $::site_width}]
        if {$position < $left} {
          incr position $::site_width
        }
        set distance [expr {abs($position - $x) + abs($row_y - $y)}]
        if {$position + $::decap_width <= $right && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $row_y $index $position $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best distance row_y index position orient
  set inst [odb::dbInst_create $::block $::decap_master decap_spot_$::decaps]
  $inst setOrient $orient
  $inst setLocation $position $row_y
  $inst setPlacementStatus PLACED
  incr ::decaps

  # The span is split around the new cell
  set spans [dict get $::free $row_y]
  lassign [lindex $spans $index] left right orient origin
  set pieces {}
  if {$position > $left} {
    lappend pieces [list $left $position $orient $origin]
  }
  if {$position + $::decap_width < $right} {
    lappend pieces [list [expr {$position + $::decap_width}] $right $orient $origin]
  }
  dict set ::free $row_y [lreplace $spans $index $index {*}$pieces]
  return 1
}

set clock_decaps 0
set sram_decaps 0
set spot_index 0
foreach spot $spots {
  if {[incr spot_index] <= $clock_spots} {
    incr clock_decaps [place_decap {*}$spot]
  } else {
    incr sram_decaps [place_decap {*}$spot]
  }
}
utl::info FLW 92 "$clock_decaps of $clock_spots decap cells beside clock drivers,\
  $sram_decaps of [expr {[llength $spots] - $clock_spots}] beside SRAM supply pins"
global_connect

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 93 "placement is not legal after decap insertion"
}

set decap_count 0
set decap_area 0.0
set decap_capacitance 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $cell_capacitance $name]} {
    incr decap_count
    set decap_area [expr {$decap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    set decap_capacitance [expr {$decap_capacitance + [dict get $cell_capacitance $name]}]
  }
}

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
puts $channel [format "%-32s %8d" "decap cells" $decap_count]
puts $channel [format "%-32s %8.0f" "decap area, um2" $decap_area]
puts $channel [format "%-32s %8.1f" "decap capacitance, pF" $decap_capacitance]
puts $channel [format "%-32s %8d" "router violations" $violations]
puts $channel [format "%-32s %8d" "nets over antenna ratio" $antenna_nets]
puts $channel [format "%-32s %8d" "global route, seconds" $global_seconds]
puts $channel [format "%-32s %8d" "detailed route, seconds" $detailed_seconds]
close $channel

write_stage routed
