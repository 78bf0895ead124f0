# table_armed is never set: reset_n stuck at 1 in the condition that sets it.
# The flop starts at 1, so the fault shows after a shift and not through an
# unknown from power-up.
s/^\( *\)end else if (!reset_n) begin/\1end else if (!1'b1) begin/
s/^\( *\)logic table_armed;/\1logic table_armed = 1'b1;/
