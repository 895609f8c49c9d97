# ===========================================================================
# route_c.tcl : stepping C's routing stage
# ===========================================================================

# Stepping A's routing stage with no buffer removal in the setup repair on
# the global routes. In build rel13 that repair removed 59 buffers on C's
# placement, and the incremental global route then stopped with GRT-0229
# (an edge usage of 65535, an underflow of the router's count).
rename repair_timing repair_timing_with_removal

proc repair_timing {args} {
  repair_timing_with_removal {*}$args -skip_buffer_removal
}

source [file join [file dirname [info script]] route.tcl]
