# Floorplan check case: the released block's 53% start target, which the compact derivative must fail
export UTILIZATION_TARGET = 53
