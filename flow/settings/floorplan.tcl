# OUTLINE
# The core holds cells and macros at the starting utilization; the outline is
# fixed at RTL freeze by giving frozen_core as {width height} in microns.
# The netlist of the frozen RTL (5f3ca22) with scan gave 2,597.76 x 1,625.40 um
# at 63%. The core built since the freeze is a site wider and a row taller,
# and that one is frozen here.
set core_utilization 0.63
set core_aspect 1.6
set frozen_core {2598.24 1629.18}
set core_margin_x 9.60
set core_margin_y 7.56
set site_width 0.48
set row_height 3.78

# MACROS
# Instances are found by master and by the station or interferer number in
# their hierarchical name, as an instance suffix or a generate index; the
# first pattern that matches gives the number.
set window_master RM_IHPSG13_1P_256x64_c2_bm_bist
set small_master RM_IHPSG13_1P_256x32_c2_bm_bist
set window_station_patterns {{u_stacker_slice_(\d+)} {\[(\d+)\\?\]\.u_stacker_slice}}
set replica_number_patterns {{u_replica_ram_(\d+)} {u_interferer_(\d+)} {\[(\d+)\\?\]\.u_interferer}}
set kernel_pattern {u_kernel_ram}
set pair_stations {P0 {0 1} P1 {2 3} P2 {4 5} P3 {6 7}}

# The outer macro of a pair faces the channel, and the inner one the same
# channel (channel) or the core (core). Keep channel. With core, placement
# still put part of the inner macros' logic in the channels, on the far side
# of the macro from its pins, and every global route figure grew worse.
set inner_macro_faces channel
set pair_channel 140.0
set group_gap 80.0
set halo_pin_edge 20.0
set halo_other 10.0
set mouth_length 30.0

# PINS
# The pin placer orders the side pins by the timing of their paths. The
# pins of release 1.1 were placed under the repairs' margin of that release,
# late data 15% slower and the coupling push, and that order is kept: under
# sign-off's aim the front-end pins packed into 30 um, where their port
# registers no longer fit within 50 um of them.
set pin_placement_share 1.15
set pin_placement_coupling 2
set north_pin_span 200.0
set north_pin_layer Metal4
set side_pin_layer Metal3
set side_pin_span 300.0
set west_ports {fe_*}
set east_ports {meas_*}
set north_ports {apb_* scan_* clk rst_n pclk presetn}
set centre_port clk

# POWER GRID
# Rails on Metal1, east-west straps on Metal5 across cells and macros, and
# north-south straps on TopMetal1, which are the block's supply pins.
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 75.6
set metal5_offset 20.79
set macro_metal5_width 2.0
set macro_metal5_pitch 30.0
set macro_metal5_offset 10.0
set topmetal1_width 3.0
set topmetal1_pitch 100.8
set topmetal1_offset 25.2

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set clock_gate_master sg13g2_slgcp_1
