# ===========================================================================
# macro_inputs.tcl : drivers of the SRAMs' input nets, sized by their slew
# ===========================================================================

# The resizer repairs slew on placement estimates. Routed wires into the
# SRAMs' input pins, which sit on the macros' lower edges, read about twice
# the estimate's capacitance. In run c-2 the slow corner's extraction gave
# u_raw5/u_macro/A_DIN[1] 0.731 ns of slew against the SRAMs' limit of
# 0.595 ns, where the placement estimate gave 0.387 ns (0.082 pF of wire
# against 0.040 pF). Of 2,551 SRAM input pins, 43 were over 0.30 ns on the
# extraction and 30 on the estimate. A net into an SRAM whose slew at the
# SRAM pin is over the given limit gets a stronger driver: a smaller buffer
# is replaced by the given buffer, and any other driver gets the given
# buffer after it, at its own place.

# SRAM input pins on signal nets, as odb terminals
proc macro_input_terms {} {
  set terms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend terms $iterm
    }
  }
  return $terms
}

# Returns the number of buffers inserted. Drivers whose master is in
# strong_masters are left as they are.
proc buffer_macro_inputs {limit buffer strong_masters} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set done [dict create]
  set inserted 0
  foreach iterm [macro_input_terms] {
    set net [$iterm getNet]
    set net_name [$net getName]
    if {[dict exists $done $net_name]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew <= $limit} {
      continue
    }
    dict set done $net_name 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 171 "$pin_name: $slew ns, its net has no driving cell"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {$driver_master in $strong_masters} {
      utl::warn FLW 173 [format "%s: %.3f ns, driven by %s (%s), left as it is" $pin_name $slew [$driver_inst getName] $driver_master]
      continue
    }
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell $buffer -net [get_nets $net_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_input_buffer
    incr inserted
    utl::info FLW 172 [format "%s: %.3f ns, driven by %s (%s)" $pin_name $slew [$driver_inst getName] $driver_master]
  }
  return $inserted
}
