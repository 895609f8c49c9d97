# ===========================================================================
# check_views.tcl : timing model against the full design
# ===========================================================================

# Run twice at one corner. The design session times the routed block as
# the model was written: one corner with the extraction scaled to it as
# sign-off takes it, no driving cell, the register clock traced from clk,
# no derates and no uncertainty. Every budgeted port then gets a zero
# delay from clk and outputs a test load, and the worst slacks go to a
# table. The model session (sta) times the Liberty model in a one-cell
# netlist under the same conditions and compares. An output's shortest
# clock-to-output is shown but not judged: the model holds one delay for
# each arc, that of the longest path.

set side      $::env(CHECK_VIEWS_SIDE)
set corner    $::env(VIEWS_CORNER)
set check_dir $::env(CHECK_VIEWS_DIR)
set design    $::env(TOP)
set test_load 0.050

# The model interpolates its output arcs between load points, which gave
# up to 11 ps on route-q2-e's slow corner
set tolerance 0.020

set figures_file $check_dir/design_$corner.tsv
set wrapper_file $check_dir/${design}_model_check.v
file mkdir $check_dir

# The design session runs in openroad, the model session in sta
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Ports with a budget in the functional mode
proc budget_inputs {} {
  return [get_ports -filter "direction == input" {pix_* s_axil_*}]
}
proc budget_outputs {} {
  return [get_ports -filter "direction == output" {out_* s_axil_*}]
}

# Zero port delays from clk, a test load and no uncertainty
proc set_model_conditions {load} {
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay 0 -clock clk [budget_inputs]
  set_output_delay 0 -clock clk [budget_outputs]
  set_load $load [budget_outputs]
}

# Worst setup and hold slack of each port, in ns
proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [budget_inputs] [budget_outputs]] {
    set name [get_full_name $port]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

if {$side eq "design"} {

  # -------------------------------------------------------------------------
  # Full design
  # -------------------------------------------------------------------------

  read_db $::env(VIEWS_SOURCE)/$design.odb
  if {$corner eq "slow"} {
    set libraries [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)]
  } elseif {$corner eq "typ"} {
    set libraries [concat [list $::env(TYP_CELL_LIB)] $::env(TYP_MACRO_LIBS)]
  } elseif {$corner eq "fast"} {
    set libraries [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]
  } else {
    fail "unknown corner $corner"
  }
  foreach library $libraries {
    read_liberty $library
  }

  # Constraints as the model's session reads them
  source [file join [file dirname [info script]] .. flow common.tcl]
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  delete_generated_clock [get_clocks {aclk_fwd aclk}]

  # The model holds neither derates nor the constraints' port delays
  unset_timing_derate
  foreach port [concat [budget_inputs] [budget_outputs]] {
    unset_input_delay $port
    unset_output_delay $port
  }
  set period [get_property [get_clocks clk] period]
  set_model_conditions $test_load
  source $::env(SETRC_TCL)

  # The extraction at the corner's capacitance, as sign-off takes it. It
  # is read after the test loads are set: timed before, the output nets
  # would keep reductions made with the constraints' loads.
  read_spef $::env(VIEWS_SPEF)

  # A port that reaches no cell has no path
  set block [ord::get_db_block]
  set channel [open $figures_file w]
  puts $channel "period\t$period"
  puts $channel "parasitics\t$::env(VIEWS_SPEF)"
  dict for {name slacks} [port_slacks] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
      set slacks {- -}
    }
    puts $channel "$name\t[join $slacks \t]"
  }
  close $channel

  # One-cell netlist of the model, bus by bus, supplies aside
  set buses [dict create]
  foreach port [get_ports -filter "direction == input || direction == output" *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $direction $bit]
    } else {
      dict lappend buses $name [list $direction {}]
    }
  }
  set channel [open $wrapper_file w]
  puts $channel "module ${design}_model_check ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {bus bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lmap bit $bits {lindex $bit 1}]
    if {[lindex $indices 0] eq ""} {
      puts $channel "  $direction $bus;"
    } else {
      set indices [lsort -integer $indices]
      puts $channel "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    }
    lappend connections ".$bus\($bus\)"
  }
  puts $channel "  $design u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "[dict size [port_slacks]] ports timed at the $corner corner"

} elseif {$side eq "model"} {

  # -------------------------------------------------------------------------
  # Model
  # -------------------------------------------------------------------------

  set design_slacks [dict create]
  set channel [open $figures_file]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "period"} {
      set period [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "parasitics"} {
      set parasitics [lindex $fields 1]
    } elseif {[llength $fields] == 3} {
      dict set design_slacks [lindex $fields 0] [lrange $fields 1 2]
    } else {
      fail "$figures_file: unparsed line: $line"
    }
  }
  close $channel
  if {![info exists period] || [dict size $design_slacks] == 0} {
    fail "$figures_file holds no figures"
  }
  if {![info exists parasitics]} {
    fail "$figures_file names no parasitics"
  }

  set model_file $::env(CHECK_VIEWS_MODEL)
  read_liberty $model_file
  read_verilog $wrapper_file
  link_design ${design}_model_check
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_model_conditions $test_load

  # Compare
  set report_file $check_dir/compare_$corner.rpt
  set channel [open $report_file w]
  puts $channel "$model_file against $::env(VIEWS_SOURCE) with $parasitics at the $corner corner, tolerance $tolerance ns"
  puts $channel [format "%-24s %-6s %10s %10s %10s" port check design model difference]
  set misses 0
  set compared 0
  set checked 0
  set model_slacks [port_slacks]
  dict for {name slacks} $design_slacks {
    set checks {setup hold}
    if {[get_property [get_ports $name] direction] eq "output"} {
      set checks {setup min}
    }
    foreach check $checks design_slack $slacks model_slack [dict get $model_slacks $name] {
      set design_timed [expr {[string is double -strict $design_slack] && abs($design_slack) < 1e6}]
      set model_timed [expr {[string is double -strict $model_slack] && abs($model_slack) < 1e6}]
      if {!$design_timed && !$model_timed} {
        puts $channel [format "%-24s %-6s %10s %10s %10s" $name $check - - "no path"]
        continue
      }
      if {$check ne "min"} {
        incr checked
      }
      if {!$design_timed || !$model_timed} {
        puts $channel [format "%-24s %-6s %10s %10s %10s over" $name $check $design_slack $model_slack "one path"]
        incr misses
        continue
      }
      set difference [expr {$model_slack - $design_slack}]
      set mark ""
      if {$check eq "min"} {
        set mark " shown"
      } elseif {abs($difference) > $tolerance} {
        set mark " over"
        incr misses
      }
      if {$check ne "min"} {
        incr compared
      }
      puts $channel [format "%-24s %-6s %10.3f %10.3f %10.3f%s" $name $check $design_slack $model_slack $difference $mark]
    }
  }
  close $channel
  if {$compared == 0} {
    fail "no port of $model_file was timed"
  }
  if {$misses > 0} {
    fail "$misses of $checked port checks of $model_file differ from the design by more than $tolerance ns (see $report_file)"
  }
  puts "$compared of $checked port checks of $model_file agree with the design within $tolerance ns"

} else {
  fail "unknown side $side"
}
