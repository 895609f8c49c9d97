# ===========================================================================
# utilization.tcl : cell, macro and core area and local density
# ===========================================================================

# Standalone it reads CHECK_ODB; sourced, it measures the open database
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------------------
# Centre column density
# ---------------------------------------------------------------------------

# The column between the two stacks, cut into square bins; each placed
# cell counts in the bin of its centre
set column_left  [$core xMin]
set column_right [$core xMax]
set core_centre  [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] <= $core_centre} {
    set column_left [expr {max($column_left, [$box xMax])}]
  } else {
    set column_right [expr {min($column_right, [$box xMin])}]
  }
}

set bin   [expr {round($::env(DENSITY_BIN) * $dbu)}]
set bins  {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $column_left || $x >= $column_right} {
    continue
  }
  set key  [list [expr {($x - $column_left) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $bins $key]} {
    set area [expr {$area + [dict get $bins $key]}]
  }
  dict set bins $key $area
  incr placed
}
set peak_density 0.0
set peak_bin {0 0}
dict for {key area} $bins {
  if {100.0 * $area / $bin / $bin > $peak_density} {
    set peak_density [expr {100.0 * $area / $bin / $bin}]
    set peak_bin $key
  }
}
set peak_x [expr {double($column_left + [lindex $peak_bin 0] * $bin) / $dbu}]
set peak_y [expr {double([$core yMin] + [lindex $peak_bin 1] * $bin) / $dbu}]

puts [format "%-32s %12.1f um2" "standard cell area" $cell_area]
puts [format "%-32s %12.1f um2" "macro area" $macro_area]
puts [format "%-32s %12.1f um2" "core area" $core_area]
puts [format "%-32s %12.2f %%" "utilization" $utilization]
puts [format "%-32s %12.2f um" "centre column width" [expr {double($column_right - $column_left) / $dbu}]]
puts [format "%-32s %12.1f %% at %.0f, %.0f um" "centre column peak density" $peak_density $peak_x $peak_y]
