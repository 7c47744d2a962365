# the crossing takes the core's reset, and hresetn is a term of the holding registers' load, as in release 1.7
s/\.core_reset      (crossing_reset),/.core_reset      (core_reset),/
s/\.crossing_reset  (crossing_reset),/.crossing_reset  (core_reset),/
s/assign raise = (state == STATE_LAUNCH)/assign raise = hresetn \& (state == STATE_LAUNCH)/
