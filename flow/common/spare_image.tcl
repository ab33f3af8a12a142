# Spare cell picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show instances without wires, grid, fill or tap cells
set picture {
  # Mark the spare cells, and the tiles and SRAMs of a top, in colours of their own
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    } elseif {$master eq "ice_tile"} {
      gui::highlight_inst [$inst getName] 1
    } elseif {[string match fakeram_* $master]} {
      gui::highlight_inst [$inst getName] 3
    }
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show $picture false
