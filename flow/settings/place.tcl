# GLOBAL PLACEMENT
set place_density 0.70
set place_seed 1

# FRONT-END PORT REGISTERS
# Registers on the fe_ ports must lie within 50 um of their pins. They are
# fixed in a strip of 40 um along the west edge of the core, which takes two
# registers to a row where the pins crowd. Two sites are left free beside
# each register so that repair can give it a larger drive in place.
set port_register_ports {fe_*}
set port_register_reach 50.0
set port_register_strip 40.0
set port_register_gap 0.96

# SCAN CHAINS
# Chains 0 to 14 take the core domain by location, chain 15 the APB domain.
set core_clock clk
set core_chains 15
set apb_clock pclk
set apb_chain 15
set scan_in_port scan_in
set scan_out_port scan_out
set chain_end_barred {*first_stage*}

# REPAIR
# The placement estimate under sign-off's reading was 0.07 to 0.36 ns below
# sign-off's routed slack on layout runs 8 to 10, so the margin is the guard
# of 0.1 ns alone.
set setup_margin 0.10

# SCAN ENABLE TREE
# Liberty allows a fanout of 8. A leaf cluster spans at most 200 um and each
# level up twice as much, and each level's buffer is sized for that span.
# The fourth level drives the buffers of a quarter of the core: as
# sg13g2_buf_8 it gave 0.96 ns at their inputs at the slow corner on the
# placed layout, against the limit of 1.0 ns.
set scan_enable_fanout 8
set scan_enable_leaf_span 200
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set scan_enable_port_buffer sg13g2_buf_16
