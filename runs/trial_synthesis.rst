Trial synthesis at 16 lanes
===========================

The first full-size synthesis of the whole block sets the number of
correlator lanes and, with scan, the outline. It ran at commit ``de65f12``
(flow files of ``05fb890``) with ``make synth``. It maps at the slow corner with the SRAMs' timing and wires
from the technology LEF, keeps every register under its own name and
polarity, and keeps the instantiated clock gates.

Results
-------

=======================================  ============  ===============
Figure                                   Cells         Area (um2)
=======================================  ============  ===============
All cells, macros included               101,218       2,464,821
Logic cells, without buffers, ties and   98,003        1,541,305
macros
Registers                                15,407        754,974
Buffers of the netlist                   3,186         29,475
Tie cells                                18            131
Clock gates (all from the RTL)           207
Macros                                   11            893,910
=======================================  ============  ===============

The buffers are removed at the floorplan and placement builds its own trees,
so the logic count is the one that sizes the block. Synthesis added no clock
gate of its own, as the enables outside the gated units hold only 47 bits in
small sets.

The same script on the RTL as it stood just before LANES changed, with 24
lanes, gave 121,400 cells (117,369 without buffers and ties) and
1,863,657 um2 of standard cells. A single lane at 24 lanes is 2,447 cells.
Sixteen lanes is the divisor of 96 nearest 100,000 cells.

The estimate of the layout met the clock by 2 ps; the latest path is the
station timebase's wrap (``g_station[6].u_stacker_slice.next_open``).

Outline
-------

With scan twins in place of the registers, the cells take 1,765,526 um2. At
63% utilization with the macros the core is 2,599.20 x 1,625.40 um (1.60:1)
and the die 2,618.40 x 1,640.52 um, or 4.30 mm2. The north row needs a core
of 2,582 um at least, to keep the middle of the edge clear of the pair P0
and its halo, so 63% decides the width.
