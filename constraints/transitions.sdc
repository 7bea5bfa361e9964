# TRANSITION LIMITS
# Data at the slow corner take 15% of the core period. The clock network
# takes sign-off's 150 ps at the typical corner, scaled to the slow corner
# (Raglan-ELR plan, Timing budget). The SRAMs' input pins keep their own
# tighter limits from Liberty.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.23 [all_clocks]
