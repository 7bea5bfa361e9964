# AIM OF REPAIRS
# Repairs count late data 15% slower than sign-off's tables and add the
# delay that switching neighbours may cause. On run 7 this margin read the
# routed layout 0.97 ns worse than sign-off, which keeps the slow corner
# clear of extraction and tree differences at the cost of some repair cells.
set repair_share 1.15
set repair_coupling 2

# SIGN-OFF READING
# Sign-off reads late data at its tables with no coupling push, on one
# extraction of the routed metal whose capacitance it scales for each corner.
# With these factors and sign-off's parasitics (flow/reading.tcl) the flow's
# reading of layout run 8 came within 0.08 ns of sign-off's setup slack, on
# the safe side, and 3 ps of its hold slack. The route gate judges this
# reading.
set signoff_share 1.01
set signoff_coupling 1
set signoff_capacitance {slow 1.12 fast 0.88}
