Front-end port registers at their pins
======================================

The front-end port has 33 inputs (``fe_valid``, ``fe_sample_0``,
``fe_sample_1``) and 4 outputs (``fe_blank``, ``fe_gain_step``) on the west
edge. Each input goes through its port buffer to one register of
``elr_fe_port`` (``port_valid`` and the 32 bits of ``port_sample``), and each
output is driven by one output register through its port buffer. The
Raglan-ELR plan (Front-end port, Timing budget) puts these 37 registers within
50 um of their pins. Layout run 7 did not hold them there.

Cause
-----

Placement treated the port registers like any other. In layout run 7
(layout of ``2b282b8``, rebuilt unchanged by ``b809cba``) the output
registers and ``port_valid`` lay 227 to 278 um from their pins on the final
layout, beside the compare registers, and 26 of the 32 ``port_sample``
registers 53 to 265 um. Nothing measured it, so the floorplan check now
follows each ``fe_*`` port through its buffers to the register on it and
measures from the pin's centre to the register's centre along both axes.
On the placed and the final layout of run 7 it fails 31 of the 37
registers. From the final layout::

  FAIL u_fe_port.fe_gain_step\[1\]$_DFF_PP0_ lies 277.9 um from its pin fe_gain_step[1], over 50
  FAIL u_fe_port.port_valid$_DFF_PP0_ lies 231.4 um from its pin fe_valid, over 50
  FAIL u_fe_port.port_sample\[18\]$_DFF_P_ lies 264.6 um from its pin fe_sample_1[2], over 50
  port registers: 37 on 37 fe_* ports, the farthest 277.9 um from its pin (u_fe_port.fe_gain_step\[1\]$_DFF_PP0_ from fe_gain_step[1])
  check_floorplan: 31 faults in /var/cache/raglan_elr/base_build/flow/5_final.def

Fix
---

Placement now sets the registers down before the first global placement
and fixes them for the rest of the flow:

- Registers are found from the ports, through any buffers, not by name.
- Each goes to the free place nearest its pin in a 40 um strip along the
  west edge of the core, taking the row's orientation. The strip can hold
  two registers to a row, but one to a row was enough here.
- Two sites are left free beside each register, so that a larger drive
  from repair does not overlap its neighbour.
- A register with no free place within 50 um stops the stage with an error.

All 37 land in one column at the core edge, one register to a row. The
placement log and the check agree::

  Port registers: 37 fixed beside the fe_* pins, the farthest 25.0 um from its pin
  port registers: 37 on 37 fe_* ports, the farthest 25.0 um from its pin (u_fe_port.port_sample\[16\]$_DFF_P_ from fe_sample_1[0])
  check_floorplan: final targets met in build/flow/5_final.def

Port paths
----------

``make fe-paths`` times each ``fe_*`` port path of the final layout in
OpenROAD, with parasitics extracted from the routed DEF by OpenRCX and the kit's
rules, and the functional constraints read with the tree built, so that the
4.33 ns budgets count from the registers' mean clock arrival. It reports the
setup and hold slack of every port at the slow and the fast corner, which is
the margin left on our side of the budget. The same extraction serves both
corners, so its figures differ a little from sign-off's, which takes maximum
RC at the slow corner.

=====================  ===========  ==========  ===========  ===========
Worst margin (ns)      Run 7, in    New, in     Run 7, out   New, out
=====================  ===========  ==========  ===========  ===========
Setup, slow            +0.893       +0.897      +1.044       +1.106
Hold, slow             +0.362       +0.534      +0.800       +0.834
Setup, fast            +1.607       +1.638      +1.694       +1.687
Hold, fast             +0.119       +0.177      +0.282       +0.342
=====================  ===========  ==========  ===========  ===========

"In" is the worst of the 33 input paths and "out" the worst of the 4 output
paths. New is the layout built by ``5c0b31d`` at 4 threads, which
``6ff3877`` rebuilds byte for byte. The input
margins stay near 0.9 ns at the slow corner, where the plan expected about
2.1 ns. In both layouts the hold repair has made every input's port buffer
a delay cell (``sg13g2_dlygate4sd3_1`` or ``sg13g2_dlygate4sd2_1``), and in
the new layout it added two ``sg13g2_buf_1`` after it on 11 of the inputs.
The worst input path takes 0.87 ns from pin to register at the slow corner.
The inputs' hold budget is 0 ns from the mean arrival, and in this
extraction the registers at the west edge are clocked up to 0.18 ns after
the mean at the fast corner.

The report fails on a missing corner or path. Without the fast Liberty
(``make fe-paths FLOW_FAST_LIBS=``) it stops at once::

  FAIL no Liberty for the fast corner

With a copy of the constraints that lacks the two input delays of the
front-end inputs (``sed '/\$front_end_inputs$/d' constraints/func.sdc``,
given as ``FE_PATHS_SDC``) it fails all 132 input rows::

  FAIL no setup path for fe_sample_0[0] at the slow corner
  fe_paths: 132 faults in build/flow/5_final.def

Before and after
----------------

Both layouts were built from the same netlist at 4 threads. Run 7 at 4
threads is byte for byte the same as at 8. Sign-off figures of the new
layout come from ``signoff run --only slack,clocks``, and those of run 7
from its whole run.

===========================  ===============  ===============
Figure                       Run 7            New
===========================  ===============  ===============
Registers over 50 um         31 of 37         0 of 37
Farthest register            277.9 um         25.0 um
Flow's setup, final (aim)    -0.13 ns, -2     -0.27 ns, -39
Flow's hold, final           +0.11 ns         +0.11 ns
Insertion delay, tree step   1.93 ns          2.14 ns
Cells, without fill          125,935          127,253
Area, cells and macros       3,027,397 um2    3,044,121 um2
Core utilization             71.5%            71.9%
Router violations            0                0
Edges over capacity          500              807
Sign-off setup               +0.833 ns        +0.666 ns
Sign-off hold                +0.092 ns        +0.074 ns
Sign-off port skew           0.08 ns          0.18 ns
Sign-off clock skew          0.30 ns          0.58 ns
Sign-off clock latency       1.95 ns          1.99 ns
===========================  ===============  ===============

The flow's setup reading is given with its TNS in ns. Edges are counted
over the global router's adjusted capacity, and every one still has free
tracks. The worst setup paths of the new
layout are in the loop unit (``u_loop_unit.phase[2]``), far from the port,
where run 7's were the stacker of station 6.

Fixing 37 cells changes the whole global placement, so we built both flows
again with ``place_seed`` 2 to see how far such a change moves the layout by
itself, with sign-off's slack and clocks checks on both. The setting stays
at 1.

===========================  ===============  ===============
Seed 2                       Run 7's flow     New
===========================  ===============  ===============
Flow's setup, final (aim)    -0.23 ns, -19    +0.01 ns, 0
Cells, without fill          126,883          127,750
Area, cells and macros       3,016,930 um2    3,049,328 um2
Edges over capacity          876              478
Sign-off setup               +0.809 ns        +0.737 ns
Sign-off hold                +0.101 ns        +0.100 ns
Sign-off port skew           0.14 ns          0.29 ns
Sign-off clock skew          0.42 ns          0.51 ns
===========================  ===============  ===============

The flow's own setup reading moves by more between seeds than between the
two flows, in both directions, so we read its change at seed 1 as placement
noise. Sign-off's readings do not move that way. At both seeds the fixed
registers cost 0.07 to 0.17 ns of setup slack and add 0.09 to 0.28 ns of
clock skew, and the area grows by 0.6% and 1.1%. The area is spread over
hold, fanout and repair buffers, and only the hold buffers grew at both
seeds (from 2,772 to 3,087 cells at seed 1 and from 2,834 to 3,427 at
seed 2), which fits the larger skew. At seed 2 the worst port register is a
stacker register of station 0, not one of the front-end port.

Open points
-----------

- Every figure passes, but the change is not free. Sign-off's setup slack
  falls by 0.07 to 0.17 ns and the clock skew grows at both seeds. We have
  not found the mechanism. The registers sit about 640 um west of the tap
  that feeds them, and we suspect the tree step balancing its quarter to
  them.
- The port skew rose from 0.08 to 0.18 ns, still within sign-off's bound.
  The column of registers spans the boundary between the north-west and
  south-west taps, and nothing in the clock tree step balances the port
  registers to the mean. Sign-off's item
  ``port_skew/func/slow_1p08V_125C/clk`` reads::

    0.18344 ns (at most 0.5), u_fe_port.port_sample[2]$_DFF_P_/CLK at 2.169, mean 1.985; 0 of 745 port registers over

- We did not find which hold endpoints account for the added hold buffers.
- The scan shift and four-state reset simulations of the new final netlist
  pass (``scan_shift: 16 passed, 0 failed``, ``reset_x: 5 passed, 0
  failed``), and the equivalence checker proves it equal to the RTL.
  Sign-off's placement and electrical checks pass on it as well (``signoff
  run --only placement,electrical``). Not run on the new layout: the whole
  sign-off, and DRC and LVS of the GDS.
- ``make fe-paths`` is not part of ``make ci``. It takes about 5 minutes,
  most of it in extraction and in reading the SPEF twice.

Closure layout
--------------

On the closure layout (run 8, ``7270b60``, 8 threads) the registers stay
beside their pins and every port path has margin at both corners::

  port registers: 37 on 37 fe_* ports, the farthest 44.9 um from its pin (u_fe_port.fe_blank\[0\]$_DFF_PP0_ from fe_blank[0])
  fe_paths: slow setup margin +0.987 ns, worst at fe_sample_1[8]
  fe_paths: slow hold margin +0.492 ns, worst at fe_sample_0[11]
  fe_paths: fast setup margin +1.652 ns, worst at fe_sample_1[8]
  fe_paths: fast hold margin +0.181 ns, worst at fe_sample_0[11]

=====================  ==========  ==========
Worst margin (ns)      In          Out
=====================  ==========  ==========
Setup, slow            +0.987      +1.144
Hold, slow             +0.492      +0.693
Setup, fast            +1.652      +1.740
Hold, fast             +0.181      +0.248
=====================  ==========  ==========

"In" is the worst of the 33 paths from an ``fe_*`` input to its register,
"out" the worst of the 4 paths from a flag register to its output. The
margins are what remains on the block's side of the 4.33 ns budgets, counted
from the registers' mean clock arrival. Sign-off's port skew on the same
layout is 0.366 ns at the slow corner, against its bound of 0.5 ns.
