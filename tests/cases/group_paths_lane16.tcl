# A group for a seventeenth lane, which the block does not have
lappend path_groups "S4 health, lane 16" [list -to [get_pins -quiet "gen_lane?16?.u_lane.s4_unhealthy*/D"]]
