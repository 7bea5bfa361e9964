# TIES
# Liberty's fanout limit of 8 holds on a tie cell's output too. Ties counted
# by fanout alone spread over up to 720 um where the registers without a
# reset thin out; a span of 200 um takes about 100 ties more.
set tie_fanout 8
set tie_span 200

# RESET DISTRIBUTION
# The core reset's synchronizer and the release registers of the regions
# are found by instance name. The RTL has a release register for each
# region, so a netlist without them stops the place stage. A netlist of the
# earlier RTL needs 0 here, and its synchronizer then feeds every core reset
# pin through one tree.
set reset_sync_pattern {u_core_reset_sync.*}
set reset_release_pattern {u_release_*}
set reset_releases_expected 1
set reset_tree_fanout 8
set reset_leaf_span 200
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set reset_root_buffer sg13g2_buf_16
# Every tree starts with a row of delay cells (about 0.32 ns each at the
# fast corner and 0.7 ns at the slow one), so that removal keeps over 1 ns
# at the fast corner. Behind the clock tree the tree alone gave 0.52 ns of
# removal and two cells 1.00 ns, with 2.51 ns of recovery at the slow
# corner. A third cell shares the margin between the two checks, and a
# fourth followed when removal read 0.925 ns at a stacker register on
# sign-off's parasitics of a routed layout with three, against 1.836 ns of
# recovery.
set reset_root_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
# Logic loads of a release register, such as clock gate enables, are driven
# through this buffer ahead of the delay row.
set reset_logic_buffer sg13g2_buf_2
# The scan data input that follows a release register in its chain is
# driven through this buffer beside the register.
set reset_scan_buffer sg13g2_buf_2

# SCAN MODE TREE
# The SRAM wrappers' bypass selects line the macros' pin edges, and the
# gates behind its inverter stand apart all over the core. A cluster spans
# at most 200 um at the leaves and twice as much a level up: counted by
# fanout alone, one sg13g2_buf_2 drove loads across the core with 1.41 ns of
# slew at the slow corner on global routes.
set scan_mode_port scan_mode
set scan_mode_fanout 8
set scan_mode_leaf_span 200
set scan_mode_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set scan_mode_port_buffer sg13g2_buf_16

# SLEWS OF CONSTANT NETS
# Ports whose trees each stage reads for slew with their constants lifted.
set slew_tree_ports {scan_mode scan_en}
