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

# Setup repair can string dozens of rebuffer cells in a row, one load
# each, which only delay the path it meant to mend. Every rebuffer cell
# that drives or is driven by another alone is removed, by name, since
# remove_buffers with no names strips every buffer. Removing buffers
# inside an incremental global route crashes the router, so this serves
# only ahead of routing.
proc remove_rebuffer_chains {} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  if {[dict size $chained] > 0} {
    remove_buffers {*}[dict keys $chained]
  }
  utl::info FLW 2 "[dict size $chained] chained rebuffer cells removed"
  return [dict size $chained]
}
