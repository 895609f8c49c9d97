# ===========================================================================
# timing_figures.tcl : routed timing figures at one mode and corner
# ===========================================================================

# One mode and one corner per session: with two corners loaded the divided
# register clock takes the slow corner's latency at the fast one too, which
# hides hold misses. The Makefile runs one session for each pair and joins
# their reports.

source [file join [file dirname [info script]] .. flow common.tcl]

set mode   $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)

set libraries [dict create \
  slow [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)] \
  typ  [concat [list $::env(TYP_CELL_LIB)] $::env(TYP_MACRO_LIBS)] \
  fast [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]]
set constraints [dict create \
  func  $::env(SDC_FUNC) \
  shift $::env(SDC_SHIFT)]
if {![dict exists $libraries $corner]} {
  utl::error FLW 140 "unknown corner $corner"
}
if {![dict exists $constraints $mode]} {
  utl::error FLW 141 "unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Routed database and parasitics
# ---------------------------------------------------------------------------

read_db $::env(FIGURES_ODB)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

# The extraction at the corner's capacitance, as sign-off takes it, ahead
# of the constraints, whose port delays count from the registers' mean
# clock arrival with wires
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1
read_constraints [dict get $constraints $mode]
source $::env(SETRC_TCL)

set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

if {[llength [sta::endpoints]] == 0} {
  utl::error FLW 142 "no timing endpoints in $::env(FIGURES_ODB)"
}

# Worst paths as {endpoint slack startpoint}, one for each endpoint
proc worst_paths {side count slack_max} {
  set paths {}
  set seen {}
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend paths [list $endpoint [get_property $end slack] [get_full_name [get_property $end startpoint]]]
  }
  return [lrange $paths 0 [expr {$count - 1}]]
}

# First hierarchy level of a pin's instance
proc unit_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {[$pin is_top_level_port]} {
    return port
  }
  set path [split [get_full_name [$pin instance]] /]
  if {[llength $path] == 1} {
    return top
  }
  return [lindex $path 0]
}

set report [open $::env(FIGURES_REPORT) w]

puts $report [string repeat = 75]
puts $report "$mode mode, $corner corner"
puts $report [string repeat = 75]
puts $report ""

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set slack_figures {}
foreach side {max min} {
  set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
  if {$worst > 1e6} {
    utl::error FLW 143 "no constrained $side path in $mode mode"
  }
  dict set slack_figures $side [list $worst \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}] \
    [sta::endpoint_violation_count $side]]
}

puts $report "Slack (ns) and failing endpoints"
puts $report [format "%-6s %10s %10s %10s" check worst total failing]
foreach side {max min} check {setup hold} {
  puts $report [format "%-6s %10.3f %10.3f %10d" $check {*}[dict get $slack_figures $side]]
}
puts $report ""

# ---------------------------------------------------------------------------
# Transitions over stepping B's limit
# ---------------------------------------------------------------------------

set transition_limit 0.8

# The pins of a net leave out its ports, whose transitions are read apart
set port_transitions {}
foreach port [get_ports *] {
  dict set port_transitions [get_full_name $port] [get_property $port slew_max]
}

set worst_transition 0.0
set slow_nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set transitions [lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]
  foreach bterm [$db_net getBTerms] {
    lappend transitions [dict get $port_transitions [$bterm getName]]
  }
  if {[llength $transitions] == 0} {
    continue
  }
  set transition [tcl::mathfunc::max {*}$transitions]
  set worst_transition [expr {max($worst_transition, $transition)}]
  if {$transition <= $transition_limit} {
    continue
  }
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_name [[$driver getInst] getName]
  } else {
    set driver_name [join [lmap bterm [$db_net getBTerms] {$bterm getName}]]
  }
  lappend slow_nets [list [get_full_name $net] $transition [string tolower [$db_net getSigType]] $driver_name]
}
if {$worst_transition == 0.0} {
  utl::error FLW 144 "no net has a transition"
}
set slow_nets [lsort -real -decreasing -index 1 $slow_nets]
set slow_clock_nets [lsearch -all -index 2 $slow_nets clock]

puts $report [format "Nets over %.3f ns transition: %d (clock nets %d), worst %.3f ns" \
  $transition_limit [llength $slow_nets] [llength $slow_clock_nets] $worst_transition]
puts $report [format "%-50s %10s %-7s %s" net transition type driver]
foreach net [lrange $slow_nets 0 9] {
  puts $report [format "%-50s %10.3f %-7s %s" {*}$net]
}
puts $report ""

# ---------------------------------------------------------------------------
# Hold endpoints under stepping B's margin
# ---------------------------------------------------------------------------

# The slack already includes stepping A's 40 ps of hold uncertainty, and
# B's full 60 ps is counted on top of it, so the ECO's cells are overstated
set hold_limit 0.060
set hold_paths [worst_paths min [llength [sta::endpoints]] $hold_limit]

puts $report [format "Hold endpoints under %.3f ns slack: %d" $hold_limit [llength $hold_paths]]
puts $report [format "%-50s %10s %s" endpoint slack startpoint]
foreach path [lrange $hold_paths 0 9] {
  puts $report [format "%-50s %10.3f %s" {*}$path]
}
puts $report ""

# ---------------------------------------------------------------------------
# ECO size against stepping B's 4% of instances
# ---------------------------------------------------------------------------

set instance_counts [dict create macros 0 fill 0 tap 0 diodes 0 logic 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    dict incr instance_counts macros
  } elseif {$type eq "CORE_SPACER"} {
    dict incr instance_counts fill
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr instance_counts tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    dict incr instance_counts diodes
  } else {
    dict incr instance_counts logic
  }
}
set eco_base [expr {[dict get $instance_counts logic] + [dict get $instance_counts diodes]}]
set eco_limit [expr {int(0.04 * $eco_base)}]

# One cell for each slow net's driver and each hold endpoint
set eco_drivers [llength [lsort -unique [lmap net $slow_nets {lindex $net 3}]]]
set eco_cells [expr {$eco_drivers + [llength $hold_paths]}]
set eco_share [expr {100.0 * $eco_cells / $eco_base}]

puts $report "Instances"
dict for {kind count} $instance_counts {
  puts $report [format "  %-10s %8d" $kind $count]
}
puts $report "The 4% is of the standard cells without fill and tap cells (logic and diodes): $eco_base"
puts $report [format "ECO cells: %d drivers of slow nets + %d hold endpoints = %d, %.2f%% (limit %d)" \
  $eco_drivers [llength $hold_paths] $eco_cells $eco_share $eco_limit]
puts $report ""

# ---------------------------------------------------------------------------
# Worst setup paths
# ---------------------------------------------------------------------------

set setup_paths [worst_paths max 10 1e30]
if {[llength $setup_paths] == 0} {
  utl::error FLW 145 "no setup path in $mode mode"
}

puts $report "Worst setup paths (ns)"
puts $report [format "%-12s %10s %-50s %s" unit slack endpoint startpoint]
foreach path $setup_paths {
  lassign $path endpoint slack startpoint
  puts $report [format "%-12s %10.3f %-50s %s" [unit_of $endpoint] $slack $endpoint $startpoint]
}
puts $report ""

# ---------------------------------------------------------------------------
# SRAM paths
# ---------------------------------------------------------------------------

# Worst setup path of one SRAM, or {} if none
proc memory_path {direction pins} {
  set ends [find_timing_paths $direction $pins -path_delay max -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [$inst getName] [[$inst getMaster] getName]
  }
}
if {[dict size $memories] == 0} {
  utl::error FLW 146 "no SRAM in $::env(FIGURES_ODB)"
}

puts $report "SRAM paths: worst setup slack of the read (from the SRAM) and of its inputs (ns)"
puts $report [format "%-16s %-32s %8s %-36s %8s %s" sram macro read "read endpoint" inputs "input startpoint to pin"]
foreach name [lsort [dict keys $memories]] {
  set cell   [get_cells $name]
  set read   [memory_path -from $cell]
  set inputs [memory_path -to [get_pins -of_objects $cell -filter "direction == input"]]
  if {$read eq {}} {
    utl::error FLW 147 "$name has no timed read path in $mode mode"
  }
  lassign $read read_slack read_start read_end

  # The macros check their inputs only while A_MEN is high, and the shift
  # mode holds it low: there, and only there, the inputs are untimed
  if {$inputs ne {}} {
    lassign $inputs input_slack input_start input_end
    set input_figures [format "%8.3f %s to %s" $input_slack $input_start [lindex [split $input_end /] end]]
  } elseif {$mode eq "shift"} {
    set input_figures [format "%8s" untimed]
  } else {
    utl::error FLW 148 "$name has no timed input path in $mode mode"
  }
  puts $report [format "%-16s %-32s %8.3f %-36s %s" $name [dict get $memories $name] \
    $read_slack $read_end $input_figures]
}
puts $report ""
close $report

# ---------------------------------------------------------------------------
# Summary line
# ---------------------------------------------------------------------------

set summary [open $::env(FIGURES_SUMMARY) w]
puts $summary [format "%-6s %-6s %9s %9s %7s %9s %9s %7s %9s %9s %9s %7s" \
  mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing \
  [format ">%.1f ns" $transition_limit] [format "<%.3f ns" $hold_limit] "ECO cells" "ECO %"]
puts $summary [format "%-6s %-6s %9.3f %9.3f %7d %9.3f %9.3f %7d %9d %9d %9d %7.2f" \
  $mode $corner {*}[dict get $slack_figures max] {*}[dict get $slack_figures min] \
  [llength $slow_nets] [llength $hold_paths] $eco_cells $eco_share]
close $summary

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Skew, insertion delay and clock-pin slew of this mode and corner, by the
# clock-tree stage's own report, into the session's folder
set report_dir [file rootname $::env(FIGURES_REPORT)]_clock
file mkdir $report_dir
source [file join [file dirname [info script]] clock_report.tcl]
