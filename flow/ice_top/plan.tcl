# ice_top plan margins, in um

# Channel between tile columns, at most
set tile_channel 8.0

# Grid of the tile columns: a multiple of the M3 and M5 pin pitches (0.036 and 0.048 um)
# and of the site width (0.054 um), so that every tile copy lands on the same tracks
set column_grid 0.432

# Room between the banks and the tiles above and below the spine. Each bank stands
# almost the height of the spine, so east-west buses cross the bays only in these
# channels, and with 2.7 um the bays did not route.
set bank_room 12.0

# West and east ends, for the stream and report registers
set end_margin [expr {12 * $column_grid}]

# Routing room on each side of a tile's pin group, in its bay channel
set channel_room 2.0

# Gap between the two stacked averaged banks. Macro placement moves a bank onto the
# track grid, which made two banks that touched overlap.
set bank_gap 0.54

# Return the spine height: the tallest bank with room above and below, in whole double rows
proc spine_height {block bank_room} {
  set tallest 0.0
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set tallest [expr {max($tallest, [lindex [size_um [$inst getMaster]] 1])}]
    }
  }
  return [expr {ceil(($tallest + 2 * $bank_room) / 0.54) * 0.54}]
}

# Return the pitch of the tile columns, on the column grid and no more than the channel apart
proc column_pitch {tile_width tile_channel column_grid} {
  return [expr {floor(($tile_width + $tile_channel) / $column_grid) * $column_grid}]
}
