# SRAMS
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_count 11
set bypass_port scan_mode

# BYPASS CELLS
# Release 1.2's A_DOUT nets carry at most 31 fF and the read paths keep
# 0.914 ns or more of setup slack at the slow corner (make eco-measure), so
# the smallest mux serves every bit in place of the macro's output.
set mux_master sg13g2_mux2_1
set xor_master sg13g2_xor2_1
set tap_master sg13g2_buf_1
set address_bits 8

# SELECT TREE
# Leaves drive eight mux selects along one macro's pin edge, and a buffer
# beside each macro drives its leaves. The levels above group at most eight
# of these within a square of select_span microns, and the root at the port
# drives millimetres of wire to them: with sg13g2_buf_4 there, a slew of
# 2.543 ns reached a trunk buffer's input at the slow corner, over the
# 2.507 ns limit.
set leaf_master sg13g2_buf_2
set branch_master sg13g2_buf_4
set trunk_master sg13g2_buf_16
set select_fanout 8
set select_span 1000.0

# PLACEMENT
# New cells start one row outside the pin edge's halo and are legalized
# with every start cell locked.
set pin_edge_halo 20.0
set row_height 3.78

# REPAIR
# Hold is repaired at the ends that miss the ECO stage's hold margin of
# release 1.2. Setup is repaired only if the change brings the worst slack
# under the ECO stage's setup margin.
set antenna_rounds 3
