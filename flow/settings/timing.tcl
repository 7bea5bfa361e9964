# SIGN-OFF READING
# Sign-off reads late data at its tables with no coupling push, on one
# extraction of the routed metal whose capacitance it scales for each corner.
# With these factors and sign-off's parasitics (flow/reading.tcl) the flow's
# reading of the routed layout came out 0.097 ns below sign-off's setup slack
# on layout run 8, equal on run 9 and 0.048 ns above it on run 10, and within
# 3 ps of its hold slack on all three. The route gate judges this reading.
set signoff_share 1.01
set signoff_coupling 1
set signoff_capacitance {slow 1.12 fast 0.88}

# AIM OF REPAIRS
# Every stage repairs against sign-off's reading. What each stage's estimate
# was seen to read above sign-off's slack on the routed layout is covered by
# that stage's own setup and hold margins, in the stage settings.
set repair_share $signoff_share
set repair_coupling $signoff_coupling
