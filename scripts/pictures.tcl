# ===========================================================================
# pictures.tcl : layout and congestion pictures of the routed block
# ===========================================================================

read_db $::env(PICTURES_ODB)

set block      [ord::get_db_block]
set height     [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$height / 800}]
file mkdir $::env(PICTURES_DIR)

# Supply nets and fill hidden, so that signal wires and cells show
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURES_DIR)/routed_layout.png

# Routing demand against capacity, estimated from the nets' boxes
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURES_DIR)/routed_congestion.png
