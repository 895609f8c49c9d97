# ===========================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ===========================================================================

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A test of this check turns one macro over before checking
if {[info exists ::env(ROTATE_MACRO)]} {
  foreach inst [$block getInsts] {
    if {[regexp "(^|/)$::env(ROTATE_MACRO)/u_macro\$" [$inst getName]]} {
      set left   [[$inst getBBox] xMin]
      set bottom [[$inst getBBox] yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] [expr {$y + $bottom - [[$inst getBBox] yMin]}]
      $inst setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

# Width : height is 3 : 2 within one site or row of rounding, long side south
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.005} {
  fault [format "die aspect %.4f, not %s" $aspect $::env(CORE_ASPECT)]
}

source [file join [file dirname [info script]] utilization.tcl]

# Starting utilization within the stated tolerance of the target, on a
# database before placement repair
set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
if {abs($utilization - $target) > $::env(UTILIZATION_TOLERANCE)} {
  fault [format "utilization %.2f %%, target %.1f %% +- %s" $utilization $target $::env(UTILIZATION_TOLERANCE)]
}
if {$placed > 0 && $peak_density > $::env(CENTRE_DENSITY_MAX)} {
  fault [format "centre column density %.1f %% in a %s um bin, limit %s %%" $peak_density $::env(DENSITY_BIN) \
    $::env(CENTRE_DENSITY_MAX)]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Each macro R0 (pins south) and flush with its side of the core
set west_names $::env(WEST_STACK)
set east_names $::env(EAST_STACK)
set stacks {}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getOrient] ne "R0"} {
    fault "$name is [$macro getOrient], not R0 with its pins south"
  }
  if {![$macro isFixed]} {
    fault "$name is not fixed"
  }
  regexp {(^|/)([^/]+)/u_macro$} $name -> _ unit
  if {$unit in $west_names} {
    if {[$box xMin] != [$core xMin]} {
      fault "$name is not flush with the core's west edge"
    }
    dict lappend stacks west $macro
  } elseif {$unit in $east_names} {
    if {[$box xMax] != [$core xMax]} {
      fault "$name is not flush with the core's east edge"
    }
    dict lappend stacks east $macro
  } else {
    fault "$name is in no stack"
  }
}

# Stack order from north to south, and a channel of its own below every
# macro, CHANNEL_MIN to CHANNEL_MAX tall; the west stack starts at the core's
# south edge
foreach side {west east} {
  set names [expr {$side eq "west" ? $west_names : $east_names}]
  set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [dict get $stacks $side]]
  set order [lmap macro $stack {regsub {(^|.*/)([^/]+)/u_macro$} [$macro getName] {\2}}]
  if {$order ne $names} {
    fault "$side stack from north to south is $order, not $names"
  }
  for {set i 0} {$i < [llength $stack]} {incr i} {
    set box [[lindex $stack $i] getBBox]
    if {$i + 1 < [llength $stack]} {
      set floor [[[lindex $stack [expr {$i + 1}]] getBBox] yMax]
    } else {
      set floor [$core yMin]
    }
    set channel [um [expr {[$box yMin] - $floor}]]
    if {($i + 1 < [llength $stack] || $side eq "west") &&
        ($channel < $::env(CHANNEL_MIN) || $channel > $::env(CHANNEL_MAX))} {
      fault [format "channel below %s is %.2f um, not %s to %s um" [[lindex $stack $i] getName] $channel \
        $::env(CHANNEL_MIN) $::env(CHANNEL_MAX)]
    }
  }
}

# Keep-outs: no row under a macro or its halo, no row shorter than the
# minimum, and no cell centred on a macro (global placement, before
# legalisation, may leave a cell up to one row over a macro's edge)
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $::env(ROW_MIN_WIDTH)} {
    fault "row [$row getName] is [um [$box dx]] um long"
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fault "row [$row getName] lies in the keep-out of [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] + $row_height && $x < [$keep xMax] - $row_height &&
        $y > [$keep yMin] + $row_height && $y < [$keep yMax] - $row_height} {
      fault "[$inst getName] lies on [$macro getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pixel input on the west half of the south edge and output on the east
# half, each in stream order from west to east; every other port north
proc pin_box {name} {
  return [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set south_order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name  [$bterm getName]
  set box   [pin_box $name]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > 5} {
    fault "port $name is on $layer, above Metal5"
  }
  set south [expr {[$box yMin] == [$die yMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  if {[string match pix_* $name]} {
    if {!$south || [$box xMax] > $centre} {
      fault "port $name is not on the west half of the south edge"
    }
  } elseif {[string match out_* $name]} {
    if {!$south || [$box xMin] < $centre} {
      fault "port $name is not on the east half of the south edge"
    }
  } elseif {!$north} {
    fault "port $name is not on the north edge"
  }
}

proc check_order {names} {
  set previous ""
  foreach name $names {
    set x [[pin_box $name] xMin]
    if {$previous ne "" && $x <= [lindex $previous 1]} {
      fault "port $name is not east of [lindex $previous 0]"
    }
    set previous [list $name $x]
  }
}
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
check_order [concat pix_valid pix_sof pix_sol pix_eol pix_eof [bits pix_data 24]]
check_order [concat out_valid out_sof out_sol out_eol out_eof [bits out_bayer 24] [bits out_white 24]]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Every flip-flop a scan flip-flop
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    fault "[$inst getName] is a plain flip-flop"
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  fault "no scan flip-flops"
}

# Once stitched, each scan_in reaches its scan_out through one chain; the
# chains are balanced and none ends on a synchroniser's first stage, whose
# input is a constant one. Placement repair may have buffered the links.
proc downstream {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set found [downstream [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc constant_input {flop} {
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[[$iterm getInst] getMaster] getName] eq [lindex $::env(TIEHI_CELL_AND_PORT) 0]}]
    }
  }
  return 0
}

set first [downstream [[$block findBTerm "scan_in\[0\]"] getNet]]
set stitched [expr {[lindex $first 0] eq "flop"}]
if {$stitched} {
  set lengths {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set reached [downstream [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while {[lindex $reached 0] eq "flop" && $length <= [llength $flops]} {
      set last [lindex $reached 1]
      set reached [downstream [[$last findITerm Q] getNet]]
      incr length
    }
    if {$reached ne [list port "scan_out\[$chain\]"]} {
      fault "scan_in\[$chain\] does not reach scan_out\[$chain\]"
    } elseif {[constant_input $last]} {
      fault "chain $chain ends on [$last getName], which samples a constant one"
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != [llength $flops]} {
    fault "chains hold $total of [llength $flops] scan flip-flops"
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > $::env(CHAIN_IMBALANCE) * $longest + 2} {
    fault "chain lengths $lengths are not balanced"
  }
  puts "scan chains: $lengths"
}

# Scan enable from port scan_en, directly or through repair buffers
proc upstream_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [upstream_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}
set enables [lsort -unique [lmap flop $flops {[$flop findITerm SCE] getNet}]]
foreach net $enables {
  if {[upstream_port $net] ne "scan_en"} {
    fault "scan flip-flops shift on [$net getName], which does not come from scan_en"
  }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals on Metal1 to Metal5; the grid on Metal1, Metal5 and TopMetal1
lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
set tech [[ord::get_db] getTech]
if {[[$tech findLayer $highest] getRoutingLevel] > 5} {
  fault "signal routing reaches $highest"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} {
          fault "supply wire of [$net getName] on $layer"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
        fault "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $faults] > 0} {
  utl::error FLW 80 "[llength $faults] floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
