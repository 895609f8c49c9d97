# ===========================================================================
# clock_wires.tcl : clock nets routed again in an ECO session
# ===========================================================================

# A detailed route on a database read from disk writes the clock nets that
# it did not route itself with pieces missing: their extracted capacitance
# fell from 28.5 to 26.7 pF in the first ECO session of run route-q2-g,
# and the next detailed route stopped with DRT-0206 (pin not visited) on
# 100 to 380 of them (runs route-q2-f and route-t2). Clock nets that the
# session routes again from their guides are written whole (28.5 pF), and
# the next session routes clean (trials eco-t3 and eco-t4). Every ECO
# session that routes therefore destroys the clock nets' wires first.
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
