# ===========================================================================
# global_place.tcl : global placement, legalised
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pins

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The placer's routability model keeps back the same capacity as the router
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUSTMENT_UPPER)

# Timing weights the nets only: the resizer's trial buffers are dropped, so
# the placed netlist is the one the floorplan was sized for
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -keep_resize_below_overflow 0

# The channel density caps served global placement only; the detailed
# placer would take them as hard blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------------------
# SRAM port registers
# ---------------------------------------------------------------------------

# Each read capture flip-flop, and each launch register whose output goes
# to one macro pin alone, is moved below the pin it serves. Registers that
# drive several macros, such as the raw rows' common address, stay where
# the placer put them. The legaliser below then spreads them over the rows
# under the pin edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set offset [expr {round($::env(PORT_REGISTER_OFFSET) * $dbu)}]
set port_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$iterm isClocked]} {
      continue
    }
    set registers {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [$load getInst]
        }
      }
    } else {
      set driver NULL
      set shared 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[$other getInst] ne $macro} {
          set shared 1
        }
      }
      if {$driver ne "NULL" && !$shared && [[$driver getMaster] isSequential]} {
        lappend registers $driver
      }
    }

    # Beyond the edge that holds the pin
    lassign [$iterm getAvgXY] found x y
    foreach register $registers {
      set master [$register getMaster]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set register_y [expr {[$box yMin] - $offset - [$master getHeight]}]
      } else {
        set register_y [expr {[$box yMax] + $offset}]
      }
      $register setLocation [expr {$x - [$master getWidth] / 2}] $register_y
      lappend port_registers $register
    }
  }
}

# Each register once, in the order found. The list is never sorted on its
# object handles: they order by memory address, which changes from run to
# run, and the tie cells below would be created in a different order.
set unique_registers [dict create]
foreach register $port_registers {
  dict set unique_registers [$register getName] $register
}
set port_registers [dict values $unique_registers]

# A cell that drives port registers alone, such as the clock gate of a
# macro's capture registers or a tie cell on their resets, goes to their
# centre. A tie cell shared with other loads gives the port registers a
# tie cell of their own there instead.
set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set sinks_of {}
foreach register $port_registers {
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend sinks_of [[$iterm getNet] getName] $register
    }
  }
}
set followers 0
dict for {net_name registers} $sinks_of {
  set net [$block findNet $net_name]
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$net getBTermCount] > 0} {
    continue
  }
  if {$sinks != [llength $registers]} {
    if {[[$driver getMaster] getName] ni $tie_masters} {
      continue
    }
    set tie [odb::dbInst_create $block [$driver getMaster] [$driver getName]_port]
    set tie_net [odb::dbNet_create $block [$net getName]_port]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        [$tie findITerm [[$iterm getMTerm] getName]] connect $tie_net
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $registers} {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    set driver $tie
  }
  set x 0
  set y 0
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  $driver setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $driver setPlacementStatus PLACED
  incr followers
}
utl::info FLW 40 "[llength $port_registers] SRAM port registers and $followers cells that drive them alone moved to the macro pins"

# Legal positions for scan stitching and the floorplan checks
detailed_placement

write_stage global
