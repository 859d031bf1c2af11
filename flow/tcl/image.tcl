# Layout picture of a level, 800 pixels wide, from the placed database unless IMAGE_SOURCE names another,
# and its heat maps with IMAGE_HEATMAPS=1
# The picture needs the GUI's layout view, so the commands run inside it (under xvfb-run when
# there is no display).
set source 3_place
if {[info exists ::env(IMAGE_SOURCE)]} {
  set source $::env(IMAGE_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source.odb
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 800 $::env(REPORTS_DIR)/$source.png

  # placement density and routing congestion, with IMAGE_HEATMAPS
  if {[info exists ::env(IMAGE_HEATMAPS)] && $::env(IMAGE_HEATMAPS)} {
    foreach {map file} {"Placement Density" density "Routing Congestion" congestion} {
      gui::set_display_controls "Heat Maps/$map" visible true
      save_image -width 800 $::env(REPORTS_DIR)/${source}_$file.png
      gui::set_display_controls "Heat Maps/$map" visible false
    }
  }
  exit
} false
