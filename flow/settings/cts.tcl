# CORE CLOCK TRUNK
# From the pin at the middle of the north edge, a spine runs down to the
# middle of the core and branches west and east to four taps, one for each
# quarter of the core. Every stage is about 0.4 to 0.7 mm of wire. Places are
# shares of the core's width and height; each stage names its driver.
set trunk_clock clk
set trunk_buffer sg13g2_buf_16
set trunk {
  root    {0.50 0.98} port
  spine   {0.50 0.74} root
  hub     {0.50 0.50} spine
  west    {0.25 0.50} hub
  east    {0.75 0.50} hub
  tap_nw  {0.25 0.70} west
  tap_sw  {0.25 0.30} west
  tap_ne  {0.75 0.70} east
  tap_se  {0.75 0.30} east
}

# TREES BEHIND THE TAPS
# IHP's Liberty allows a fanout of 8, on clocks too. A leaf cluster spans
# less than a macro's height, so that none reaches from a pair's channel to
# the core below it, which its wire could reach only round the macro.
set leaf_fanout 8
set leaf_diameter 80
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A gated tree spans a few clusters beside its gate, and its buffers run only
# while the gate is open. Built from sg13g2_buf_16 as the taps' trees are,
# 2,813 of them took 9.9 mW of the workload's 24.6 mW clock power and 128,000
# um2 on layout run 10. With sg13g2_buf_4 at most, the root of the largest
# gated tree drove its branches with 0.32 ns of slew at the slow corner on
# global routes, over the clock limit of 0.23 ns, so sg13g2_buf_8 may serve
# where the load needs it.
set gated_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set insertion_limit 3.0
set gate_master sg13g2_slgcp_1
set gate_output GCLK

# SRAM CLOCKS
# The SRAMs are clocked this long before the registers' mean at the slow
# corner, without derates, to cover the 1.02 ns hold of their data inputs
# and lengthen their 5.2 ns reads. More is out of reach from the taps.
set sram_clock_early 0.8
set sram_clock_tolerance 0.1
set sram_feed_buffer sg13g2_buf_16
# Clock pins of one pair's SRAMs lie about 140 um apart, across its channel.
set sram_pair_reach 200
set sram_delay_buffer sg13g2_buf_2

# CHANNEL ENTRIES
# A clock net from outside a pair's channel reaches its loads inside only
# through a mouth, and such a leaf read 0.306 ns at the slow corner on a
# trial layout. A net whose way through the mouth is longer than the reach
# gets a buffer at the mouth that drives its loads in the channel.
set channel_entry_buffer sg13g2_buf_16
set channel_entry_reach 250
set channel_entry_offset 15

# REPAIR
# Behind the tree the estimate read setup up to 0.34 ns above sign-off's
# routed slack (layout run 9) and hold up to 0.021 ns above it (run 8). Each
# margin is that gap and a guard of 0.1 ns for setup and 0.02 ns for hold.
set setup_margin 0.44
set hold_margin 0.04
