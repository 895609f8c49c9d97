# ===========================================================================
# views.tcl : hand-off timing models, abstract and constraints
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

set corner    $::env(VIEWS_CORNER)
set mode      $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)
set design    $::env(TOP)
file mkdir $views_dir

read_db $::env(VIEWS_SOURCE)/$design.odb

# One corner per session: with several loaded, the model takes the slow
# corner's clock-to-output at the fast one too and hides hold misses
if {$corner eq "slow"} {
  set libraries [concat [list $::env(SLOW_CELL_LIB)] $::env(SLOW_MACRO_LIBS)]
} elseif {$corner eq "typ"} {
  set libraries [concat [list $::env(TYP_CELL_LIB)] $::env(TYP_MACRO_LIBS)]
} elseif {$corner eq "fast"} {
  set libraries [concat [list $::env(FAST_CELL_LIB)] $::env(FAST_MACRO_LIBS)]
} else {
  utl::error FLW 160 "unknown corner $corner"
}
foreach library $libraries {
  read_liberty $library
}

# The extraction's capacitance scaled to the corner, as sign-off takes it,
# read ahead of the constraints, whose port delays count from the
# registers' mean clock arrival as the parasitics give it
read_spef $::env(VIEWS_SPEF)

if {"model" in $::env(VIEWS_OUTPUTS) && "constraints" in $::env(VIEWS_OUTPUTS)} {
  utl::error FLW 162 "a timing model and the constraints are written in sessions of their own"
}

# A model's arcs start at the pins, where the chip times its own drivers:
# the constraints are read with set_driving_cell left out
if {"model" in $::env(VIEWS_OUTPUTS)} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $::env(SDC_FUNC)
} elseif {$mode eq "shift"} {
  read_constraints $::env(SDC_SHIFT)
} else {
  utl::error FLW 161 "unknown mode $mode"
}
if {"model" in $::env(VIEWS_OUTPUTS)} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}
source $::env(SETRC_TCL)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Written as read, with each port delay's reference register resolved
if {"constraints" in $::env(VIEWS_OUTPUTS)} {
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer that the block uses is blocked whole, so the chip routes
# over it on TopMetal2 only
if {"abstract" in $::env(VIEWS_OUTPUTS)} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

if {"model" in $::env(VIEWS_OUTPUTS)} {
  # The model relates arcs only to clock ports. The register clock's
  # source is the divider's gate inside the block, so its registers and
  # the forwarded clock are timed from clk through that gate instead.
  delete_generated_clock [get_clocks {aclk_fwd aclk}]

  # The parasitics are read again to drop the output nets' reductions,
  # which were made with the constraints' output loads while the port
  # delays were resolved. write_timing_model sets those loads aside but
  # keeps the reductions, which made every clock-to-output 64 ps too long
  # at the slow corner.
  read_spef $::env(VIEWS_SPEF)

  write_timing_model -library_name $design -cell_name $design $views_dir/${design}_$corner.lib
}
