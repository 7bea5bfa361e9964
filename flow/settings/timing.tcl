# AIM OF REPAIRS
# Repairs count late data 15% slower than sign-off's tables and add the
# delay that switching neighbours may cause. On run 7 this margin read the
# routed layout 0.97 ns worse than sign-off, which keeps the slow corner
# clear of extraction and tree differences at the cost of some repair cells.
set repair_share 1.15
set repair_coupling 2

# SIGN-OFF READING
# Sign-off reads late data at its tables with no coupling push. With these
# factors the flow's reading of run 7's routed layout came within 0.01 ns of
# sign-off's setup slack and 0.03 ns of its hold slack, and the route gate
# judges this reading.
set signoff_share 1.01
set signoff_coupling 1
