# ===========================================================================
# clock_wires.tcl : clock nets routed again in an ECO session
# ===========================================================================

# A clock net that an earlier ECO session's detailed route wrote reads
# back in pieces, and the next detailed route then stops with DRT-0206
# (pin not visited) on 100 to 380 clock nets that no session changed
# (runs route-q2-f and route-t2). A second session that routed every clock
# net again from its guides ended with 0 violations (run eco-t3).
# Destroys the wires of every clock net and returns their number.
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
