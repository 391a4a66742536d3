set floorplan(utilization) 0.45
