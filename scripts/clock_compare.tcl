# ===========================================================================
# clock_compare.tcl : insertion delay and skew against a reference
# ===========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow clock_balance.tcl]
source [file join [file dirname [info script]] .. flow clock_plan.tcl]

set corner $::env(CLOCK_CORNER)
set scale  [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set libraries [dict create \
  slow [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)] \
  typ  [concat [list $::env(TYP_CELL_LIB)] $::env(TYP_MACRO_LIBS)] \
  fast [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]]

foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF)] {
  if {![file exists $file]} {
    utl::error FLW 170 "$file does not exist"
  }
}
read_db $::env(CLOCK_ODB)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
set spef [file rootname $::env(CLOCK_REPORT)].spef
exec python3 [file join [file dirname [info script]] scale_spef.py] $::env(CLOCK_SPEF) $spef $scale
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# Every edge-triggered register that clk reaches, SRAMs apart
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
sta::find_timing_cmd 0
set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrival clk]} { expr {1e9 * [lindex [dict values [dict get $arrival clk]] 0]} } else { continue }
}]
if {[llength $arrivals] == 0} {
  utl::error FLW 171 "no register clock pin of clk found"
}
set figures [dict create \
  registers [llength $arrivals] \
  earliest  [tcl::mathfunc::min {*}$arrivals] \
  latest    [tcl::mathfunc::max {*}$arrivals] \
  mean      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  port_mean [port_insertion_delay] \
  port_registers [llength [port_register_clock_pins]]]
dict set figures skew [expr {[dict get $figures latest] - [dict get $figures earliest]}]

set channel [open $::env(CLOCK_REPORT) w]
puts $channel "# clk at the registers of $::env(CLOCK_ODB), $corner corner, ns"
dict for {name value} $figures {
  if {![string is integer $value]} {
    set value [format %.3f $value]
  }
  puts $channel [format "%-16s %10s" $name $value]
}

# ---------------------------------------------------------------------------
# Against the reference
# ---------------------------------------------------------------------------

set failures {}
if {[info exists ::env(CLOCK_REFERENCE)]} {
  set reference [dict create]
  set input [open $::env(CLOCK_REFERENCE)]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^([a-z_]+)\s+([-0-9.]+)$} $line found name value]} {
      dict set reference $name $value
    }
  }
  close $input
  if {![dict exists $reference port_mean]} {
    utl::error FLW 172 "$::env(CLOCK_REFERENCE) holds no port_mean figure"
  }
  set difference [expr {[dict get $figures port_mean] - [dict get $reference port_mean]}]
  puts $channel [format "%-16s %10.3f   limit %.3f" port_difference $difference $::env(CLOCK_TOLERANCE)]
  if {abs($difference) > $::env(CLOCK_TOLERANCE)} {
    lappend failures [format "port registers' mean insertion delay differs from the reference by %.3f ns" $difference]
  }
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  puts $channel [format "%-16s %10s   limit %.3f" skew_limit "" $::env(CLOCK_SKEW_LIMIT)]
  if {[dict get $figures skew] > $::env(CLOCK_SKEW_LIMIT)} {
    lappend failures [format "skew %.3f ns over %.3f ns" [dict get $figures skew] $::env(CLOCK_SKEW_LIMIT)]
  }
}
close $channel

if {[llength $failures] > 0} {
  utl::error FLW 173 [join $failures "; "]
}
utl::info FLW 174 [format "clk at the %s corner: skew %.3f ns, port registers' mean %.3f ns" $corner \
  [dict get $figures skew] [dict get $figures port_mean]]
