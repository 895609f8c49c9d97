# ===========================================================================
# stitch.tcl : scan chains stitched by placement
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage global

set block [ord::get_db_block]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]

# ---------------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------------

set flops [lmap inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { set inst } else { continue }
}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_master {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[[$other getInst] getMaster] getName]
    }
  }
  return ""
}

# A reset synchroniser's first stage samples a constant one and feeds the
# second stage alone. The two are stitched together, so that no chain can
# end on the first.
set followers {}
foreach flop $flops {
  if {[driver_master [$flop findITerm D]] ne $tie_high} {
    continue
  }
  set seconds {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
      lappend seconds [$iterm getInst]
    }
  }
  if {[llength $seconds] == 1} {
    dict set followers $flop [lindex $seconds 0]
  }
}

# Units of one flip-flop, or two for a synchroniser, at the first one's place
set seconds [dict values $followers]
set units {}
foreach flop $flops {
  if {$flop in $seconds} {
    continue
  }
  set members [list $flop]
  if {[dict exists $followers $flop]} {
    lappend members [dict get $followers $flop]
  }
  lappend units [list {*}[centre $flop] $members]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Equal stripes from west to east, one chain each. A chain runs south down
# the stripe's west half and back north up its east half, so that both its
# ends lie near the scan ports on the north edge.
set chains   $::env(SCAN_CHAINS)
set per_chain [expr {double([llength $units]) / $chains}]
set by_x     [lsort -integer -index 0 $units]

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $by_x [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set half   [expr {[llength $stripe] / 2}]
  set down   [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set up     [lsort -integer -index 1 [lrange $stripe $half end]]
  set order  {}
  foreach unit [concat $down $up] {
    lappend order {*}[lindex $unit 2]
  }
  lappend orders $order
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

proc output_net {flop} {
  return [[$flop findITerm Q] getNet]
}

set report [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach flop $order {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $flop]
  }

  # The port was tied low until now: the cells that tied it go, back to
  # the first one that drives something else
  set net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 &&
         [[lindex [$net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }

  puts $report "chain $chain [llength $order] flip-flops"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

write_stage stitched
