# ===========================================================================
# clock_slew.tcl : clock-pin slew at the typical corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set input $::env(CLOCK_SLEW_INPUT)
set limit $::env(C_LEAF_SLEW_LIMIT)
# In the ECO stage the report is written and the stage goes on; the check
# (make check-clock-slew-c) fails on a pin over the limit
set judge [expr {[info exists ::env(CLOCK_SLEW_JUDGE)] && $::env(CLOCK_SLEW_JUDGE)}]

read_db $build_dir/$input.odb
read_liberty $::env(TYP_CELL_LIB)
foreach library $::env(TYP_MACRO_LIBS) {
  read_liberty $library
}
read_spef $build_dir/$input.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Register and SRAM clock pins, each once, worst first
set block [ord::get_db_block]
set pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
}
set pins [dict values $pins]
if {[llength $pins] == 0} {
  utl::error FLW 160 "no clock pins found in $input"
}

set slews [lmap pin $pins {
  set vertex [lindex [$pin vertices] 0]
  list [get_full_name $pin] [$vertex slew_scenes_string rise [sta::scenes] max 0 3]
}]
set slews [lsort -real -decreasing -index 1 $slews]
set over [lmap entry $slews { if {[lindex $entry 1] > $limit} { set entry } else { continue } }]

set channel [open $report_dir/clock_slew.rpt w]
puts $channel "Clock-pin slew at the typical corner on the extraction of $input (limit $limit ns)"
puts $channel [format "%-24s %8d" "clock pins" [llength $slews]]
puts $channel [format "%-24s %8.3f" "worst slew, ns" [lindex $slews 0 1]]
puts $channel [format "%-24s %8d" "pins over the limit" [llength $over]]
puts $channel ""
puts $channel "Worst pins"
foreach entry [lrange $slews 0 9] {
  puts $channel [format "%-48s %8.3f" {*}$entry]
}
close $channel

if {[llength $over] > 0 && $judge} {
  utl::error FLW 161 "[llength $over] clock pins over $limit ns of slew at the typical corner, worst [lindex $over 0 0]"
}
if {[llength $over] > 0} {
  utl::warn FLW 163 "[llength $over] clock pins over $limit ns of slew at the typical corner, worst [lindex $over 0 0]"
}
utl::info FLW 162 [format "%d clock pins, worst slew %.3f ns at the typical corner" [llength $slews] [lindex $slews 0 1]]
