# The path bank enables ignore table_enable (stuck at 1), the congestion banks keep it
s/^\( *path_enable\[bank\] = \)table_enable & /\11'b1 \& /
