# Picture of a placed or routed level
read_db $::env(RATLINE_DB)

# Draw cells, macros, pins and blockages without the power grid, and
# the signal wires of a routed level
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(RATLINE_ROUTING)]
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Signal and clock nets of a routed level; without them a routed top
  # showed only its partitions' obstructions (ratline_route5, ratline_route7)
  gui::set_display_controls "Nets/*" visible [info exists ::env(RATLINE_ROUTING)]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::env(RATLINE_IMAGE)
}

# The picture needs the GUI's drawing, which gui::show brings up offscreen
gui::show "draw_placement" false
puts "Wrote $::env(RATLINE_IMAGE)"
