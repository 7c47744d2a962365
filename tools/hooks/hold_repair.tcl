# the layout tool pads ends that meet the hold margin too, unless asked to keep nothing in hand there
set hold_misses_options {-hold_missed_only}
