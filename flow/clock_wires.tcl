# ===========================================================================
# clock_wires.tcl : clock wires held fixed through an ECO route
# ===========================================================================

# The detailed router reads a routed database without the clock_trunk rule
# of its wires, so the trunk nets lose their taper at the pins and come
# back with spacing markers that its first iterations leave alone. Later
# iterations reroute those nets around the markers, and a segment split at
# a worker edge is written with one point only, which leaves the net open
# for the next session (DRT-0206). Clock wires that a session keeps are
# therefore marked FIXED for the detailed route, which the router neither
# reroutes nor writes back, and are marked ROUTED again afterwards.

# Destroys the wires of every clock net and returns their number
proc destroy_clock_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Rewrites one wire with every path of the given type. The router writes
# paths, rules, points, vias and patches only, so any other record stops
# the session rather than being lost.
proc set_wire_type {net type} {
  set wire [$net getWire]

  # Patch offsets, read from the raw wire, since the decoder's getRect
  # takes no arguments from Tcl. A patch is opcode 14 and three operands.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  for {set code [$decoder next]} {$code != 12} {set code [$decoder next]} {
    switch -- $code {
      0  { lappend records [list path [$decoder getLayer] NULL] }
      4  { lappend records [list point {*}[$decoder getPoint]] }
      5  { lappend records [list extended {*}[$decoder getPoint_ext]] }
      6  { lappend records [list via [$decoder getVia]] }
      7  { lappend records [list tech_via [$decoder getTechVia]] }
      8  {
        lappend records [list rectangle {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      }
      9  { lappend records [list iterm [$decoder getITerm]] }
      10 { lappend records [list bterm [$decoder getBTerm]] }
      11 { lset records end 2 [$decoder getRule] }
      default {
        utl::error FLW 136 "wire of [$net getName] holds record $code, which cannot be rewritten"
      }
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach record $records {
    set values [lrange $record 1 end]
    switch -- [lindex $record 0] {
      path {
        lassign $values layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point     { $encoder addPoint {*}$values }
      extended  { $encoder addPoint {*}$values }
      via       { $encoder addVia {*}$values }
      tech_via  { $encoder addTechVia {*}$values }
      rectangle { $encoder addRect {*}$values }
      iterm     { $encoder addITerm {*}$values }
      bterm     { $encoder addBTerm {*}$values }
    }
  }
  $encoder end
}

# Pins of every clock net, by net name
proc clock_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Marks FIXED every clock wire whose net kept the pins given, and destroys
# the wires of clock nets whose pins changed, so that those are routed
# again. Returns the fixed nets and the number of clock nets left to route.
proc fix_clock_wires {pins_before} {
  set block [ord::get_db_block]
  set fixed {}
  set unrouted 0
  dict for {name pins} [clock_net_pins] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } elseif {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      set_wire_type $net FIXED
      lappend fixed $net
    } else {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  return [list $fixed $unrouted]
}

# Marks the given wires ROUTED again. A fixed net that gained a pin in the
# meantime (an antenna diode) was left open by the router, so it stops the
# session.
proc release_clock_wires {nets pins_before} {
  set pins_now [clock_net_pins]
  foreach net $nets {
    set name [$net getName]
    if {[dict get $pins_now $name] ne [dict get $pins_before $name]} {
      utl::error FLW 137 "clock net $name changed its pins while its wire was fixed"
    }
    set_wire_type $net ROUTED
  }
}
