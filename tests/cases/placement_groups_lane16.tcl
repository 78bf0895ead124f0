# A seventeenth lane, which the block does not have
lappend groups lane16 {^gen_lane\[16\]\.}
