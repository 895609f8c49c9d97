# ===========================================================================
# cts.tcl : clock tree and setup repair
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Setup at the slow corner; hold is repaired in sessions of its own
open_scene placed slow func

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The forwarded clock shares its net with the register clock, which stops
# the tree builder (CTS-0114), and the builder balances no register that a
# generated clock reaches (CTS-0179). Both are removed here, so that clk
# reaches the register clock's flip-flops through the divider's gate, and
# are read again once the tree is built.
set forwarded_ports [get_property [get_clocks aclk_fwd] sources]
delete_generated_clock [get_clocks {aclk_fwd aclk}]

# The SRAMs' clock pins stay on the root net. The builder gives them a
# branch of its own, balanced to the registers' latency, because the
# ungated register leaves nearest to their pins lie 300 to 1,200 um away.

# Leaf clusters hold the kit's fanout limit. Trunk buffers stand 300 um
# apart: at 100 um the farthest registers sat 23 buffers deep, and the
# delay buffers that balance the other branches to them set the insertion
# delay of the whole tree.
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none

# Long tree wires
# The builder leaves a few taps driving clusters up to 2 mm away, such as
# the coefficient buffer's address registers in the south-east corner,
# with 0.74 ns of slew at their pins. Only those are buffered: a shorter
# limit buffers every trunk segment once more and unbalances the tree.
repair_clock_nets -max_wire_length $::env(CTS_CLOCK_WIRE_LENGTH)

# Clock nets over the fanout limit
# The builder's root buffer of a small gated branch can drive 16 loads.
# Its loads are split, in order of position, among buffers of their own.
proc load_count {net} {
  llength [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
}

set crowded_nets [lmap net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [load_count $net] > $::env(CTS_CLUSTER_SIZE)} { set net } else { continue }
}]
foreach net $crowded_nets {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { list [lindex [[$iterm getInst] getLocation] 0] $iterm } else { continue }
  }]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap load $group { sta_pin [lindex $load 1] }]
    lassign [[[lindex $group 0 1] getInst] getLocation] x y
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) end] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_split
    [[lindex $group 0 1] getNet] setSigType CLOCK
  }
}
utl::info FLW 88 "[llength $crowded_nets] clock nets over $::env(CTS_CLUSTER_SIZE) loads split"

# Slow leaves
# A few leaf clusters of free registers are spread wide enough that their
# clock pins see up to 0.2 ns of slew. The pins over the limit get a
# buffer of their own at their centroid.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set slow_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [sta::scenes] max 0 3]
  if {$slew > $::env(CTS_SINK_SLEW)} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $pin
  }
}
dict for {net_name pins} $slow_pins {
  set xs [lmap pin $pins { lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
  insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 1] -load_pins $pins -location [list $x $y] \
    -buffer_name clock_leaf
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}
utl::info FLW 87 "[dict size $slow_pins] leaves with clock pins over $::env(CTS_SINK_SLEW) ns of slew split"

# Trunk rule
# Nets between tree buffers get double width and spacing. The builder's
# own rule is left off, as repair_timing can then stop with ODB-0445.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  set buffer_loads [lmap iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] in $::env(CLOCK_BUFFERS)} { set iterm } else { continue }
  }]
  if {[llength $loads] > 0 && [llength $buffer_loads] == [llength $loads]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 85 "$trunk_nets trunk nets on the clock_trunk rule"

# ---------------------------------------------------------------------------
# Latency balancing
# ---------------------------------------------------------------------------

# The builder balances its register tree against the clock gates' subtrees
# only coarsely, so branch means differ by up to 0.4 ns at the slow corner.
# Delay cells are inserted ahead of the tree cells whose whole subtree
# arrives early, from the root down, until every sink lies within the
# window below the latest one (flow/clock_balance.tcl).

proc balance_tree {} {
  estimate_parasitics -placement
  set root [[[ord::get_db_block] findBTerm [get_full_name [get_ports clk]]] getNet]
  lassign [arrival_window [tree_sinks $root]] first_early ::window_end
  set ::window_start [expr {$::window_end - $::env(CTS_BALANCE_WINDOW)}]
  set ::delay_count 0
  balance_net $root
  estimate_parasitics -placement
  lassign [arrival_window [tree_sinks $root]] early late
  utl::info FLW 86 [format "%d delay cells, sinks from %.3f to %.3f ns, %.3f to %.3f ns before" \
    $::delay_count $early $late $first_early $::window_end]
}

set cell_delay [dict create {*}$::env(CTS_DELAY_ESTIMATES)]
balance_tree

# ---------------------------------------------------------------------------
# Forwarded clock
# ---------------------------------------------------------------------------

# The builder leaves an output port on the root of its gated branch, so
# the forwarded clock would leave about 0.9 ns ahead of the registers that
# take the port's inputs, and every input would miss hold. The port is
# moved onto the nearest leaf of that branch with room for one more load.
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [[sta::sta_to_db_pin $pin] getId] 1
}

# Nets behind tree buffers that load flip-flop clock pins only
proc tree_leaves {net} {
  set leaves {}
  set is_leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::env(CLOCK_BUFFERS)} {
      set is_leaf 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {![dict exists $::flop_clock_pins [$iterm getId]]} {
      set is_leaf 0
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
  return $leaves
}

foreach port $forwarded_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set root  [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set nearest  ""
  set distance inf
  foreach leaf [tree_leaves $root] {
    if {$leaf eq $root || [load_count $leaf] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set driver [lindex [lmap iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else { continue }
    }] 0]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$length < $distance} {
      set nearest  $leaf
      set distance $length
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 82 "no leaf of [$root getName] has room for [$bterm getName]"
  }
  # The port's net takes the port's name, and the branch root a name of its
  # own: the netlist would otherwise join root and leaf under one name
  set port_name [$bterm getName]
  $bterm disconnect
  $root rename "${port_name}_root"
  $bterm connect $nearest
  $nearest rename $port_name
  utl::info FLW 83 [format "%s on %s, driver %.1f um away" [$bterm getName] [$nearest getName] \
    [expr {$distance / $dbu}]]
}

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

estimate_parasitics -placement

set timing_report $report_dir/cts_timing.rpt
file delete $timing_report
report_corners $timing_report "After the clock tree, before repair"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Setup repair at placement strings chains of rebuffer cells on side
# branches of the solver's and line buffer's paths, which then load the
# critical ones. They are removed, by name, and the paths repaired afresh.
set rebuffers [lmap inst [$block getInsts] {
  if {[string match *rebuffer* [$inst getName]]} { $inst getName } else { continue }
}]
utl::info FLW 84 "[llength $rebuffers] rebuffer cells removed"
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
}

# Transitions to 1.0 ns, below the specification's 1.2 ns, as at placement
set_max_transition $::env(REPAIR_SLEW) [current_design]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# Setup reads about 0.6 ns worse on the global routes than on the
# placement estimate, so the margin here is the larger one. Chains that
# the first pass strings are removed and the paths mended by sizing.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
remove_rebuffer_chains
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering

set_max_transition 1.2 [current_design]

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# The cells that repair and legalization moved shift some leaves, so the
# tree is balanced once more on the legal placement. The generated clocks
# are removed for it, as their source latency is not brought up to date
# between insertions, and the constraints are read again after it.
delete_generated_clock [get_clocks {aclk_fwd aclk}]
balance_tree
read_constraints $::env(SDC_FUNC)
detailed_placement

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 81 "placement is not legal after the clock tree"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_corners $timing_report "After repair and detailed placement"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

source [file join [file dirname [info script]] .. scripts clock_report.tcl]

write_stage tree
