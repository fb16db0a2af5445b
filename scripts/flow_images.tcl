# ----------------------------------------------------------------------
# flow_images.tcl    Pictures of a placed or routed level
# ----------------------------------------------------------------------
# openroad -gui under xvfb-run: LLR_IMAGE_ODB names the database and
# LLR_IMAGE_STEM the file stem of the pictures. The GUI draws only once it
# is shown, so the views are saved from inside gui::show.

read_db $::env(LLR_IMAGE_ODB)

proc save_views { stem } {
  set block  [ord::get_db_block]
  set height [ord::dbu_to_microns [[$block getBBox] getDY]]
  set resolution [expr { $height / 1200.0 }]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells, macros and pins
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $resolution ${stem}_placement.png

  # Supply grid
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  save_image -resolution $resolution ${stem}_grid.png

  # Congestion estimate and cell density
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution ${stem}_congestion.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution ${stem}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # Wires and cells together
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -resolution $resolution ${stem}_layout.png
}

gui::show "save_views $::env(LLR_IMAGE_STEM)" false
