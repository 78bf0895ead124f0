# The stall copy of quad 0 ignores the response arriving at the response register
s/^\( *\)assign arriving = advance & route_valid_s9;/\1assign arriving = advance \& route_valid_s9 \& (region != 0);/
