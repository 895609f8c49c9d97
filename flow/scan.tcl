# ===========================================================================
# scan.tcl : every flip-flop replaced by its scan twin
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage macros

# The swap must come before the power grid: on this kit scan_replace
# crashes on a database that has one
scan_replace

# ---------------------------------------------------------------------------
# Scan enable and scan data
# ---------------------------------------------------------------------------

# Every scan flip-flop shifts on port scan_en. Until the chains are stitched
# after placement, each one's scan input is held on its own output.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_Q]
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [$output getNet]
  incr flops
}

# Plain flip-flops left over would have no scan twin in the kit
set plain [lmap inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { $inst getName } else { continue }
}]
if {[llength $plain] > 0} {
  utl::error FLW 20 "[llength $plain] flip-flops without a scan twin, such as [lindex $plain 0]"
}

set report [open $report_dir/scan.rpt w]
puts $report "scan flip-flops $flops"
close $report

write_stage scan
