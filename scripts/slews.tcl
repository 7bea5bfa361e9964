source scripts/read_layout.tcl

# LIMIT OF THE LISTING
# The constraints set no transition limit, so the listing's limit is set in
# this session alone, and every pin above it is reported against it.
set listing_limit $::env(SLEWS_LISTING_LIMIT)
set_max_transition $listing_limit [current_design]
tee -file $::env(SLEWS_OUT) -quiet {report_check_types -max_slew -violators -digits 3}

# WORST PINS
set lines 0
set worst 0.0
set input [open $::env(SLEWS_OUT)]
while {[gets $input line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
    incr lines
    if {$slew > $worst} {
      set worst $slew
    }
  }
}
close $input
puts "slews: $lines pins above $listing_limit ns at the $corner corner, worst $worst ns, listed in $::env(SLEWS_OUT)"
