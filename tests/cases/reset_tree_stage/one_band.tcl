# the case has no macros, so its core is one band
set floorplan(bands) {west {}}
set floorplan(columns) {}
set reset_trees(band_clearance) {}
set reset_trees(spine) {}
set reset_trees(channel_band) {}
