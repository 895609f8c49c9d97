# ===========================================================================
# grid.tcl : power grid on Metal1, Metal5 and TopMetal1
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails on Metal1, Metal5 straps along the rows, TopMetal1 straps across
# them carrying the block's supply pins; TopMetal2 belongs to the chip
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins

# Metal5 straps lie midway between two rails, so that no rail loses its via
# stack to TopMetal1 under a strap: offset and half pitch in whole rows
set row_height [expr {double([[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
if {abs(fmod($::env(STRAP5_PITCH) / 2, $row_height)) > 1e-6} {
  utl::error FLW 31 "Metal5 strap pitch $::env(STRAP5_PITCH) um is not an even number of rows"
}
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP5_WIDTH) -pitch $::env(STRAP5_PITCH) \
  -offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAPT1_WIDTH) -pitch $::env(STRAPT1_PITCH) \
  -offset [expr {$::env(STRAPT1_PITCH) / 4}]

# Narrow via stacks from the rails: a stack as wide as the TopMetal1 strap
# would block the vertical tracks of Metal2 and Metal4 under every strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4 (VDD! low, VDDARRAY! above
# it, VSS! the full height): Metal5 straps cross them at a pitch that puts
# at least two pairs over the short VDD! pins
set sram_masters [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else { continue }
}]
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains Core \
  -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP5_WIDTH) -pitch $::env(MACRO_STRAP5_PITCH) \
  -offset [expr {$::env(MACRO_STRAP5_PITCH) / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every supply pin on its net and every net joined to the block's pins
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 30 "[llength $loose] supply pins unconnected, such as [lindex $loose 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage grid
