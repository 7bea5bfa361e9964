Runs
====

Each run that decided something has a record beside this table. Setup
slack is read at the slow corner and hold at the fast corner, both with OCV
and uncertainty. Areas count cells and macros, and cell counts are instances
without fill, macros included.

===============  =======  ============  ========  ===  =========  ========  ===  ==========  =======  ===================
Run              Commit   Stage         WNS (ns)  TNS  Hold (ns)  Overflow  DRC  Area (um2)  Cells    Record
===============  =======  ============  ========  ===  =========  ========  ===  ==========  =======  ===================
trial synthesis  de65f12  synthesis     0.00 est  0    -          -         -    2,464,821   101,218  trial_synthesis.rst
first layout     05fb890  placement     +0.37     0    -          -         -    2,760,762   111,929  place_timing.rst
first layout     05fb890  clock tree    +0.56     0    +0.10      -         -    2,884,459   115,795  place_timing.rst
first layout     05fb890  global route  +0.15     0    +0.10      0         -    2,889,726   116,334  place_timing.rst
first layout     05fb890  GDS           +0.48     0    +0.09      0         0    2,889,726   116,334  place_timing.rst
===============  =======  ============  ========  ===  =========  ========  ===  ==========  =======  ===================

The synthesis slack is its estimate of the layout, met by 2 ps. Its own
timing, with wires by fanout and ideal clocks, reads -1.40 ns.
