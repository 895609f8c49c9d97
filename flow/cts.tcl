# ===========================================================================
# cts.tcl : clock tree and setup repair
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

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

# Leaf clusters hold the kit's fanout limit; the root is buffered at a
# fixed distance, as it would otherwise drive the whole trunk alone. The
# builder finds no layout for its dummy loads with two corners loaded
# (CTS-0118), so it balances without them.
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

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

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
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
