Whole sign-off of layout run 6
==============================

This was the first whole ``signoff run`` (``make signoff`` without its rebuild, ``--out build/signoff-full``), on the routed layout of run 6: RTL of ``5f3ca22``, flow of ``33c12bc``, finished and streamed again with the configuration of ``de117a6`` (IR feed points at the chip's TopMetal2 crossings, the unread APB inputs allowed). It took both modes at the slow, typical and fast corners.

Results
-------

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
        note: the design has 97413 of the 200000 cells planned
  PASS  placement    3 of 3 items passed
  PASS  bench        10 of 10 items passed
  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  crossings    8 of 8 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      12 of 12 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      12 of 12 items passed
  PASS  macros       11 of 11 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed

The static drop, fed at 208 points a rail, is 1.42 mV (0.12%) on VDD and 1.05 mV (0.09%) on VSS, far inside the 3% that the block shares with the chip's grid. LVS treats the SRAMs as black boxes, as the kit ships them.

Failed
------

::

  FAIL  rtl          5 of 6 items passed, 4205 s
        fail registers: 4688 of 15414 registers' next states differ from the
        RTL: u_correlator.g_lane[0].u_lane.accumulator[0], ... and 4683 more

Every differing register is in the correlator lanes: 768 chain, 720 shadow and 640 each of result, product, carry-save sum and carry, and accumulator bits, with 648 more left undecided in the stacker slices. The lanes are the registers behind the clock gates that the clock-tree step copied (69 copies), and the equivalence checker proves the same final netlist equal to the RTL only once such copies are allowed to power up alike (``make equiv``). We take the copied gates as the likely cause, not yet shown. The next step is a layout whose tree builder does not copy clock gates, or, if the check still fails there, a closer look at which lane registers differ. The miss stands in signoff/pending. A closer reading since then finds the cause in how the check names the lane-control copies' elements, not in the copied gates (rtl_check.rst).

Not finished
------------

DRC with the kit's deck and its extra rules, and the mutants, goals and record checks, had not ended when this record was written, so the run gave no verdict. The extra rules run on one core each and had taken over 45 minutes. No result of them is claimed here.
