set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/final.odb

# PICTURE
# The routed block without fillers, with its wires, for the README. The GUI
# is opened without a display on Qt's offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Instances/Pins} visible false
  save_image -resolution 0.4 $::env(IMAGE)
" false
