# ===========================================================================
# power_breakdown.tcl : workload power by class at the typical corner
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_SDC POWER_REPORT TYP_CELL_LIB TYP_MACRO_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 260 "$name is not set"
  }
}

set libraries [concat [list $::env(TYP_CELL_LIB)] $::env(TYP_MACRO_LIBS)]
set inputs [list \
  database    $::env(POWER_ODB) \
  parasitics  $::env(POWER_SPEF) \
  activity    $::env(POWER_ACTIVITY) \
  constraints $::env(POWER_SDC)]
foreach library $libraries {
  lappend inputs library $library
}
foreach {kind path} $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 261 "$kind file $path is missing or unreadable"
  }
}

# Names that a file refers to and the design lacks stop the run
proc read_checked {kind path command} {
  utl::teeStringBegin
  uplevel #0 $command
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found.*$} $messages line]} {
    utl::error FLW 262 "$kind file $path: $line"
  }
}

# ---------------------------------------------------------------------------
# Design, parasitics and activity
# ---------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_checked parasitics $::env(POWER_SPEF) [list read_spef $::env(POWER_SPEF)]

# The activity file fills an array in the ::so namespace, which it does
# not create itself
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set instances [sta::network_leaf_instances]

# Annotation is counted before the constraints are read, because their
# clocks and case analysis then take over the activity of some pins. The
# SRAM models give A_DOUT a clock-to-output arc, which OpenSTA's activity
# propagation does not cross, so the read paths keep no activity although
# the file lists them. Such pins are listed in the report by cell pin.
set pins 0
set annotated 0
set unannotated [dict create]
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} {
    utl::error FLW 263 "instance [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } else {
      dict incr unannotated "[get_property $inst ref_name]/[regsub {\[[0-9]+\]$} [$pin port_name] {}]"
    }
  }
  $iterator finish
}
set coverage [expr {100.0 * $annotated / $pins}]
if {$coverage < 95.0} {
  utl::error FLW 264 [format "activity file %s annotates %d of %d pins (%.1f%%), under 95%%" \
    $::env(POWER_ACTIVITY) $annotated $pins $coverage]
}

set ::clock_tree_built 1
read_checked constraints $::env(POWER_SDC) [list read_sdc $::env(POWER_SDC)]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is traced from the clk port through buffers, inverters and the
# clock gates' clock pins, since the gated branches' nets are not marked as
# clock nets. Every other load ends the trace: register and SRAM clock
# pins, and the diodes on tree nets, which stay with the logic.
set clock_gate_cells {sg13g2_lgcp_* sg13g2_slgcp_*}

proc tree_cell {pin} {
  set cell [[$pin instance] liberty_cell]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return 1
  }
  foreach pattern $::clock_gate_cells {
    if {[string match $pattern [$cell name]] && [$pin port_name] eq "CLK"} {
      return 1
    }
  }
  return 0
}

set tree_level [dict create]
set net_level  [dict create]
set sinks      [dict create]
set frontier   [list [[[sta::find_pin clk] term] net]]
set level 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    dict set net_level $net $level
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      if {![tree_cell $pin]} {
        dict incr sinks "[get_property $inst ref_name]/[$pin port_name]"
        continue
      }
      if {[dict exists $tree_level $inst]} {
        continue
      }
      dict set tree_level $inst [expr {$level + 1}]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[$output net] ne "NULL"} {
          lappend next [$output net]
        }
      }
    }
  }
  set frontier $next
  incr level
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers $inst 1
}

# Hold cells can stand between a port and its buffer, so port buffers are
# found by the names that buffer_ports gives them, not by the port net
proc instance_class {inst} {
  if {[dict exists $::tree_level $inst]} {
    return clock
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return sram
  }
  if {[dict exists $::registers $inst]} {
    return register
  }
  set cell [$inst liberty_cell]
  set name [get_full_name $inst]
  if {[$cell is_buffer] && [regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  }
  if {[$cell is_buffer] && [string match *sram_read_buffer_* $name]} {
    return read_buffer
  }
  if {[llength [get_pins -of_objects $inst -filter "direction == output"]] == 0} {
    return physical
  }
  return logic
}

# Sums of {cells internal switching leakage total}
proc add_power {table key power} {
  upvar 1 $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  set row [dict get $sums $key]
  set sum [list [expr {[lindex $row 0] + 1}]]
  foreach value [lrange $row 1 end] added $power {
    lappend sum [expr {$value + $added}]
  }
  dict set sums $key $sum
}

set scene     [sta::cmd_scene]
set by_class  [dict create]
set by_level  [dict create]
set by_master [dict create]
set by_pair   [dict create]
set total     [dict create]
foreach inst $instances {
  set power [sta::instance_power $inst $scene]
  add_power by_class [instance_class $inst] $power
  add_power total all $power
  if {[dict exists $tree_level $inst]} {
    set level  [dict get $tree_level $inst]
    set master [get_property $inst ref_name]
    add_power by_level $level $power
    add_power by_master $master $power
    add_power by_pair [list $level $master] $power
  }
}

# Tree capacitance by the level of each net's driver, the clk port being
# level 0
set capacitance [dict create]
dict for {net level} $net_level {
  set pin_capacitance 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set port [$pin liberty_port]
    if {$port ne "NULL"} {
      set pin_capacitance [expr {$pin_capacitance + [$port capacitance $scene max]}]
    }
  }
  set wire_capacitance [$net wire_capacitance $scene max]
  if {![dict exists $capacitance $level]} {
    dict set capacitance $level {0 0.0 0.0}
  }
  lassign [dict get $capacitance $level] nets wire pin
  dict set capacitance $level [list [incr nets] [expr {$wire + $wire_capacitance}] \
    [expr {$pin + $pin_capacitance}]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report line reported_total]} {
  utl::error FLW 265 "no total found in the output of report_power"
}

proc power_row {channel label row total} {
  lassign $row cells internal switching leakage sum
  puts $channel [format "%-32s %8d %10.3f %10.3f %10.4f %10.3f %7.1f%%" $label $cells \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $sum}] \
    [expr {100.0 * $sum / $total}]]
}

proc class_row {class} {
  if {[dict exists $::by_class $class]} {
    return [dict get $::by_class $class]
  }
  return {0 0.0 0.0 0.0 0.0}
}

set design_total [lindex [dict get $total all] 4]
set channel [open $::env(POWER_REPORT) w]

puts $channel "Workload power by class at the typical corner"
puts $channel ""
puts $channel [format "%-14s %s" database $::env(POWER_ODB)]
puts $channel [format "%-14s %s" parasitics $::env(POWER_SPEF)]
puts $channel [format "%-14s %s" activity $::env(POWER_ACTIVITY)]
puts $channel [format "%-14s %s" constraints $::env(POWER_SDC)]
puts $channel [format "%-14s %s" libraries [join $libraries "\n               "]]
puts $channel [format "%-14s %d of %d connected cell pins (%.2f%%)" annotated $annotated $pins $coverage]
puts $channel ""

puts $channel "Power by class (mW)"
puts $channel [format "%-32s %8s %10s %10s %10s %10s %8s" class cells internal switching leakage total share]
set logic_total {0 0.0 0.0 0.0 0.0}
foreach class {logic port_buffer read_buffer physical} {
  set logic_total [lmap value $logic_total added [class_row $class] { expr {$value + $added} }]
}
power_row $channel "clock tree and clock gates" [class_row clock] $design_total
power_row $channel "flip-flops" [class_row register] $design_total
power_row $channel "SRAMs" [class_row sram] $design_total
power_row $channel "logic, port and read buffers" $logic_total $design_total
power_row $channel "  logic" [class_row logic] $design_total
power_row $channel "  port buffers" [class_row port_buffer] $design_total
power_row $channel "  SRAM read buffers" [class_row read_buffer] $design_total
power_row $channel "  fill, decap and diodes" [class_row physical] $design_total
power_row $channel "total" [dict get $total all] $design_total
puts $channel [format "%-32s %8s %10s %10s %10s %10.1f" "total of report_power" "" "" "" "" [expr {1e3 * $reported_total}]]
puts $channel ""

puts $channel "Connected cell pins without annotated activity"
puts $channel [format "%-44s %8s" pin count]
foreach key [lsort [dict keys $unannotated]] {
  puts $channel [format "%-44s %8d" $key [dict get $unannotated $key]]
}
puts $channel [format "%-44s %8d" total [expr {$pins - $annotated}]]
puts $channel ""

puts $channel "Clock tree by level from clk (mW, pF), with the nets that each level drives"
puts $channel [format "%-6s %8s %10s %10s %10s %10s" level cells power nets wire pin]
# Dummy loads drive no net, so the deepest level can have cells and no nets
foreach level [lsort -integer -unique [concat [dict keys $by_level] [dict keys $capacitance]]] {
  set row {0 0.0 0.0 0.0 0.0}
  if {[dict exists $by_level $level]} {
    set row [dict get $by_level $level]
  }
  set nets 0
  set wire 0.0
  set pin  0.0
  if {[dict exists $capacitance $level]} {
    lassign [dict get $capacitance $level] nets wire pin
  }
  puts $channel [format "%-6d %8d %10.3f %10d %10.3f %10.3f" $level [lindex $row 0] [expr {1e3 * [lindex $row 4]}] \
    $nets [expr {1e12 * $wire}] [expr {1e12 * $pin}]]
}
set tree_wire [tcl::mathop::+ {*}[lmap row [dict values $capacitance] { lindex $row 1 }]]
set tree_pin  [tcl::mathop::+ {*}[lmap row [dict values $capacitance] { lindex $row 2 }]]
set tree_nets [tcl::mathop::+ {*}[lmap row [dict values $capacitance] { lindex $row 0 }]]
puts $channel [format "%-6s %8d %10.3f %10d %10.3f %10.3f" total [dict size $tree_level] \
  [expr {1e3 * [lindex [class_row clock] 4]}] $tree_nets [expr {1e12 * $tree_wire}] [expr {1e12 * $tree_pin}]]
puts $channel ""

puts $channel "Clock tree by master (mW)"
puts $channel [format "%-24s %8s %10s" master cells power]
foreach master [lsort [dict keys $by_master]] {
  set row [dict get $by_master $master]
  puts $channel [format "%-24s %8d %10.3f" $master [lindex $row 0] [expr {1e3 * [lindex $row 4]}]]
}
puts $channel ""

puts $channel "Clock tree by level and master (mW)"
puts $channel [format "%-6s %-24s %8s %10s" level master cells power]
foreach pair [lsort -index 0 -integer [lsort -index 1 [dict keys $by_pair]]] {
  set row [dict get $by_pair $pair]
  puts $channel [format "%-6d %-24s %8d %10.3f" {*}$pair [lindex $row 0] [expr {1e3 * [lindex $row 4]}]]
}
puts $channel ""

puts $channel "Clock tree loads other than its own cells"
puts $channel [format "%-44s %8s" pin count]
foreach sink [lsort [dict keys $sinks]] {
  puts $channel [format "%-44s %8d" $sink [dict get $sinks $sink]]
}
puts $channel ""

puts $channel "report_power"
puts $channel $power_report
close $channel

utl::info FLW 266 [format "workload power %.3f mW, clock tree and clock gates %.3f mW" \
  [expr {1e3 * $design_total}] [expr {1e3 * [lindex [class_row clock] 4]}]]
