# ===========================================================================
# pins.tcl : pixel ports south in stream order, all others north
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set south_pitch [expr {round($::env(PIN_PITCH_SOUTH) * $dbu)}]
set north_pitch [expr {round($::env(PIN_PITCH_NORTH) * $dbu)}]
set track [[[[ord::get_db] getTech] findLayer $::env(PIN_LAYER_SOUTH)] getPitch]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Groups from west to east; bits of a bus in ascending order. The readout
# and the formatter sit below the block, in this order.
set pixel_groups  {pix_valid pix_sof pix_sol pix_eol pix_eof pix_data*}
set output_groups {out_valid out_sof out_sol out_eol out_eof out_bayer* out_white*}

# The clock in the middle of the north edge, the write channel west of it
# and the read channel east of it
set north_groups {scan_in* scan_en test_mode rst_n axil_rst_n s_axil_aw* s_axil_w* s_axil_b* clk axil_clk
                  s_axil_ar* s_axil_r* scan_out*}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set placed {}
proc ordered {groups} {
  set names {}
  foreach group $groups {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $group $name] && $name ni $::placed && [$bterm getSigType] eq "SIGNAL"} {
        lappend matched [list [regsub {\[[0-9]+\]$} $name ""] [bit_index $name] $name]
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 40 "no port matches $group"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend names [lindex $entry 2]
      lappend ::placed [lindex $entry 2]
    }
  }
  return $names
}

set pixel_ports  [ordered $pixel_groups]
set output_ports [ordered $output_groups]
set north_ports  [ordered $north_groups]

set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { $bterm getName } else { continue }
}]
if {[llength $placed] != [llength $signal_ports]} {
  utl::error FLW 41 "[expr {[llength $signal_ports] - [llength $placed]}] ports are in no group"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# x on a track of the pin layer, in microns
proc on_track {x} {
  return [expr {double(round($x / $::track) * $::track) / $::dbu}]
}

proc place_row {ports first_x pitch y layer} {
  set x $first_x
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list [on_track $x] [expr {double($y) / $::dbu}]] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# South: pixel input ends one pitch west of the centre, output starts one
# pitch east. The wide pitch spreads the port registers.
set pixel_start  [expr {$centre - [llength $pixel_ports] * $south_pitch}]
set output_start [expr {$centre + $south_pitch}]
place_row $pixel_ports  $pixel_start  $south_pitch [$die yMin] $::env(PIN_LAYER_SOUTH)
place_row $output_ports $output_start $south_pitch [$die yMin] $::env(PIN_LAYER_SOUTH)

# North: centred on the clock
set clock_index [lsearch $north_ports clk]
set north_start [expr {$centre - $clock_index * $north_pitch}]
place_row $north_ports $north_start $north_pitch [$die yMax] $::env(PIN_LAYER_NORTH)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $report_dir/pins.rpt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts $report [format "%-20s %-8s %10.2f %10.2f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
close $report

write_stage pins
