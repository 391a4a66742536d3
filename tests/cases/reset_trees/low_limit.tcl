set reset_trees(levels) {rst_n 1 presetn 3 scan_en 11}
