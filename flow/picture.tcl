source [file join [file dirname [info script]] common.tcl]

read_db $work/place.odb

# The viewer saves images only once its window exists, so the views run
# inside gui::show, which returns when they are done.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 800 $work/placed.png

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 800 $reports/place_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 800 $reports/place_rudy.png
} false
