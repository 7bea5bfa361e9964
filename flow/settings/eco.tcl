# REPAIR ON SIGN-OFF'S PARASITICS
# The routed reading on sign-off's parasitics came out up to 0.048 ns above
# sign-off's setup slack and 3 ps above its hold slack (layout runs 8 to 10).
# Each margin is that gap and the guard of the other stages. Slew and load
# keep a tenth of their limits for the nets that the repair routes again.
set eco_setup_margin 0.15
# Release 1.4's first routed layout read hold 0.031 ns in the flow and
# 0.002 ns at sign-off, at a scan input port's first register, so hold
# keeps 0.05 ns.
set eco_hold_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10

# POWER RECOVERY
# Cells on paths with slack are made smaller or lose their buffers. The
# recovery lands below its own margin and is taken back whole if that falls
# under the ECO's: aimed at 0.15 ns on the ECO database of the first build of
# this flow it reached 0.143 ns and undid itself, aimed at 0.17 ns it held
# 0.19 ns and gave back 14,600 um2.
set recover_share 100
set recover_setup_margin 0.17
