# ===========================================================================
# global_place.tcl : global placement, legalised
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pins

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Capacity kept back on every layer for detailed routing and the grid's vias
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# Timing weights the nets only: the resizer's trial buffers are dropped, so
# the placed netlist is the one the floorplan was sized for
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -keep_resize_below_overflow 0

# The channel density caps served global placement only; the detailed
# placer would take them as hard blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Legal positions for scan stitching and the floorplan checks
detailed_placement

write_stage global
