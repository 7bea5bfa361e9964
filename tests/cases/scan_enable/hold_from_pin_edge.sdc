# SCAN ENABLE FROM THE CLOCK PINS' EDGES
# The capture constraints as they stand, but scan_en's input delays name no
# reference register, so the tester may change it right at each clock pin's
# edge. The timer keeps one reference pin for all delays of a port and clock
# edge, so the maximum delays lose theirs as well, which only adds setup
# margin. The lines are replaced in the text, because a delay that has a
# reference pin can't be replaced or removed afterwards.
set channel [open constraints/capture.sdc]
set text [read $channel]
close $channel
set replaced 0
foreach outside {core_outside apb_outside} clock {clk pclk} {
  incr replaced [regsub -all -line "^set_input_delay \\{\\*\\}\\\$$outside (-m(in|ax) \[0-9.\]+ (-add_delay )?\\\$scan_enable)\$" \
    $text "set_input_delay -clock $clock \\1" text]
}
if {$replaced != 4} {
  error "hold_from_pin_edge.sdc: $replaced of the 4 input delays of scan_en found in constraints/capture.sdc"
}
eval $text
