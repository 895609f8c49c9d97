# ===========================================================================
# cts_c.tcl : stepping C clock tree and setup repair
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_routed.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]

# Setup at the slow corner; hold is repaired in sessions of its own
open_scene placed slow func

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::dbu $dbu

set tree_report $report_dir/clock_tree.rpt
file delete $tree_report

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Global placement leaves a gate wherever its enable logic pulls it. Each
# gate goes to the centre of its registers, so that its branch starts
# where its sinks are.
set moved_gates [place_gates_at_centroids]
detailed_placement
utl::info FLW 141 "$moved_gates clock gates placed at their registers' centroids"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The forwarded clock shares its net with the register clock, which stops
# the tree builder (CTS-0114), and the builder balances no register that a
# generated clock reaches (CTS-0179). Both are removed here and read again
# once the tree is built.
set forwarded_ports [get_property [get_clocks aclk_fwd] sources]
delete_generated_clock [get_clocks {aclk_fwd aclk}]

# Leaves of at most 8 sinks within 60 um, and no dummy loads. The builder
# puts its largest buffer everywhere; leaves are sized below. On the
# smallest buffer, the clusters that drive the clock gates took 0.6 ns
# with their wire buffers, and set the insertion delay.
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none

report_tree_levels $tree_report "Tree as built"

# Long tree wires
repair_clock_nets -max_wire_length $::env(CTS_CLOCK_WIRE_LENGTH)

# Clock nets over the fanout limit are split, in order of position, among
# buffers of their own
proc load_count {net} {
  llength [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
}

set crowded_nets [lmap net [tree_nets] {
  if {[load_count $net] > $::env(CTS_CLUSTER_SIZE)} { set net } else { continue }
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
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_split
    [[lindex $group 0 1] getNet] setSigType CLOCK
  }
}
utl::info FLW 142 "[llength $crowded_nets] clock nets over $::env(CTS_CLUSTER_SIZE) loads split"

# Every net of the tree is a clock net, so that the router tells trunk
# from leaf and the timer propagates through it
foreach net [tree_nets] {
  $net setSigType CLOCK
}

# ---------------------------------------------------------------------------
# Leaves and trunk
# ---------------------------------------------------------------------------

# The builder strings chains of its largest buffer ahead of some gated
# branches as delay (up to 17 in a row before the register clock's gate,
# which then arrived 0.7 ns after the bulk of the sinks). They are
# removed, by name, and the branches balanced by delay cells below.
set delay_buffers [lmap inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { $inst getName } else { continue }
}]
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
utl::info FLW 151 "[llength $delay_buffers] delay buffers of the builder removed"

# Leaf buffers sized for 100 ps of clock-pin slew at the typical corner on
# the placement estimate, buf_2 the smallest. Trunk buffers keep the
# largest size: smaller ones add over a nanosecond of insertion delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized_leaves [size_leaves $::env(C_LEAF_LOADS)]
utl::info FLW 143 "$resized_leaves leaf buffers resized to their load"

# Nets between tree buffers get double width and spacing, and the router
# keeps them on the clock layers. Leaf nets stay on the default rule.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [tree_nets] {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $loads] > 0 && [llength [tree_children $net]] == [llength $loads]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 144 "$trunk_nets trunk nets on the clock_trunk rule"

# ---------------------------------------------------------------------------
# Latency balancing and root delay
# ---------------------------------------------------------------------------

# The builder strings delay buffers ahead of the register clock's gated
# branch, which then arrives up to 0.7 ns after the bulk of the sinks.
# The sinks are balanced into a window about their mean instead: delay
# cells ahead of early subtrees from the root down, and chain buffers out
# of late ones (flow/clock_balance.tcl, flow/clock_routed.tcl). The
# buffers that it puts ahead of early sinks are sized as leaves.
proc balance_tree {} {
  estimate_parasitics -placement
  utl::info FLW 145 [balance_routed_tree]
  estimate_parasitics -placement
  utl::info FLW 153 "[size_leaves $::env(C_LEAF_LOADS)] leaf buffers resized after balancing"
}

# A gate far from the root hangs below a string of wire buffers, and its
# branch arrived up to 0.45 ns after the others (the red solver lane).
# Late gates get a driver of their own from earlier in the tree, twice,
# each time followed by the balancing (flow/clock_plan.tcl).
set cell_delay [dict create {*}$::env(CTS_DELAY_ESTIMATES)]
foreach pass {1 2} {
  estimate_parasitics -placement
  set_window_about_mean
  set drivers [drive_late_gates_in_rounds $::env(C_GATE_DRIVER) $::env(C_GATE_DRIVER_DELAY)]
  utl::info FLW 152 "$drivers drivers added ahead of late clock gates"
  balance_tree
}

# Stepping A's insertion delay at the port registers, so that the chip's
# tree and the port budgets see no change. The difference is put between
# the clk port and the root in single buffers.
proc root_delay {} {
  set root_cell [lindex $::env(CLOCK_BUFFERS) 0]
  lassign [set_root_delay $::env(C_PORT_INSERTION) $root_cell [dict get $::cell_delay $root_cell]] added arrival
  utl::info FLW 146 [format "%d root delay buffers, port registers' mean arrival %.3f ns, target %.3f ns" \
    $added $arrival $::env(C_PORT_INSERTION)]
}
root_delay

# ---------------------------------------------------------------------------
# Forwarded clock
# ---------------------------------------------------------------------------

# The builder leaves an output port on the root of its gated branch, so
# the forwarded clock would leave about 0.9 ns ahead of the registers that
# take the port's inputs. The port is moved onto the nearest leaf of that
# branch with room for one more load.
foreach port $forwarded_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set root  [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set nearest  ""
  set distance inf
  set branch [list $root]
  for {set index 0} {$index < [llength $branch]} {incr index} {
    foreach child [tree_children [lindex $branch $index]] {
      lappend branch [output_net $child]
    }
  }
  foreach leaf $branch {
    if {$leaf eq $root || [llength [tree_children $leaf]] > 0 || [load_count $leaf] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$length < $distance} {
      set nearest  $leaf
      set distance $length
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 147 "no leaf of [$root getName] has room for [$bterm getName]"
  }
  # The port's net takes the port's name, and the branch root a name of its
  # own: the netlist would otherwise join root and leaf under one name
  set port_name [$bterm getName]
  $bterm disconnect
  $root rename "${port_name}_root"
  $bterm connect $nearest
  $nearest rename $port_name
  utl::info FLW 148 [format "%s on %s, driver %.1f um away" [$bterm getName] [$nearest getName] \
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

# Chains of rebuffer cells that setup repair at placement strung on side
# branches are removed, by name, and the paths repaired afresh
set rebuffers [lmap inst [$block getInsts] {
  if {[string match *rebuffer* [$inst getName]]} { $inst getName } else { continue }
}]
utl::info FLW 149 "[llength $rebuffers] rebuffer cells removed"
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
}

set_max_transition $::env(REPAIR_SLEW) [current_design]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# Setup reads about 0.6 ns worse on the global routes than on the
# placement estimate, so the margin here is the larger one
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
remove_rebuffer_chains
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering

set_max_transition 0.8 [current_design]

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Repair and legalisation shift some leaves, so the tree is balanced once
# more on the legal placement, with the generated clocks removed, and the
# root delay set again
delete_generated_clock [get_clocks {aclk_fwd aclk}]
balance_tree
root_delay
read_constraints $::env(SDC_FUNC)
detailed_placement

utl::teeStringBegin
check_placement -verbose
set placement_findings [utl::teeStringEnd]
if {[regexp {FAIL|ERROR} $placement_findings]} {
  utl::error FLW 150 "placement is not legal after the clock tree"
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

report_tree_levels $tree_report "Tree after balancing, root delay and repair"
set channel [open $tree_report a]
puts $channel [format "port registers' mean arrival of clk at the slow corner: %.3f ns (target %.3f ns)" \
  [port_insertion_delay] $::env(C_PORT_INSERTION)]
close $channel

source [file join [file dirname [info script]] .. scripts clock_report.tcl]

write_stage tree
