set floorplan(die) {2037.80 1272.96}
