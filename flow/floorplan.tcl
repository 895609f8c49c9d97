# ===========================================================================
# floorplan.tcl : frozen outline, rows and tracks
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints $::env(SDC_FUNC)

# ABC's buffers are sized for a wire load that placement replaces
remove_buffers

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant of a module, which drives
# hundreds of SRAM pins. Each tie cell gets at most TIE_MAX_FANOUT loads:
# neighbouring pins of one macro, or loads in name order elsewhere, so the
# placer can put every tie cell beside its pins.
set block [ord::get_db_block]
set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set ties [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} { set inst } else { continue }
}]

foreach tie $ties {
  set output [lindex [lmap iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0]
  set net [$output getNet]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set offset [[[$iterm getMTerm] getBBox] xMin]
      lappend keyed [list [$inst getName] $offset $iterm]
    } else {
      lappend keyed [list "" [$inst getName] $iterm]
    }
  }
  set loads [lmap entry [lsort -index 0 [lsort -index 1 -dictionary $keyed]] {lindex $entry 2}]

  set group 0
  for {set first $::env(TIE_MAX_FANOUT)} {$first < [llength $loads]} {incr first $::env(TIE_MAX_FANOUT)} {
    incr group
    set name [$tie getName]_$group
    set copy [odb::dbInst_create $block [$tie getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_$group]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm [lrange $loads $first [expr {$first + $::env(TIE_MAX_FANOUT) - 1}]] {
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
}

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Flip-flops count at the area of their scan twins, which replace them later
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$db findMaster [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
# The outline is fixed at the RTL freeze, so that a later netlist keeps the
# die, the pins and the slot of every later stepping. The core is inset by
# the margins, and the starting utilization follows the netlist.
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {length step name} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    utl::error FLW 208 "$name $length um is not a whole number of sites or rows"
  }
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um along horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-32s %12.1f um2" "cell area, scan flip-flops" $cell_area]
puts $report [format "%-32s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-32s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-32s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-32s %12.2f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [read [open $report_dir/floorplan.rpt]]

write_stage floorplan
