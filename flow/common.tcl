# ===========================================================================
# common.tcl : libraries, constraints and checkpoints for every stage
# ===========================================================================

set_thread_count $::env(THREADS)

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $build_dir $report_dir

# Slow corner only: placement times setup
proc read_libraries {} {
  read_liberty $::env(SLOW_CELL_LIB)
  foreach lib $::env(SLOW_MACRO_LIBS) {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $messages line]} {
    utl::error FLW 1 "$sdc: $line"
  }
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
  read_libraries
  read_constraints $::env(SDC_FUNC)
  source $::env(SETRC_TCL)
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}
