Clock tree
==========

The core clock reaches 15,324 registers and eleven SRAMs through the trunk
and four tap trees, and ``pclk`` reaches 90 registers. Two things changed
here. The insertion delay is now checked on the routed layout, where the
clock-tree step had only printed it, and the SRAMs' early clock is now
set by the flow instead of by the tree builder.

The figures compare layout run 7 (``b809cba``, which the flow rebuilds
byte for byte at 4 threads) with the layout of ``8d79978``, built from the
clock tree on at 4 threads, which ``de7ed50`` rebuilds byte for byte.
Arrivals are the latest rising edges at the clock pins on extracted wires,
without OCV derates. Slacks of the SRAM paths are the flow's extraction
with the constraints' derates. Worst setup, hold and skew are sign-off's,
from ``signoff run --only slack,clocks,parasitics`` on the layout of
``8d79978`` and from the whole run of layout run 7 (Whole sign-off runs,
Run 7).

Insertion delay
---------------

``make check-clock-tree`` reads ``build/flow/5_final.def`` at the slow and
the fast corner, one session each, and extracts the routed wires. It
traces every register and SRAM clock pin back to ``clk`` or ``pclk`` and
fails on a clock net without routed wire, on a sink without an arrival, on
an insertion delay over 3.0 ns at the slow corner, and on an SRAM outside
its band (below). On the layout of ``8d79978``::

  clock tree: clk at the slow corner, 15335 sinks, insertion delay 1.999 ns, registers 1.688 to 1.999 ns, mean 1.796 ns
  clock tree: pclk at the slow corner, 90 sinks, insertion delay 0.481 ns, registers 0.475 to 0.481 ns, mean 0.477 ns
  check_clock_tree: slow corner passes in build/flow/5_final.def
  clock tree: clk at the fast corner, 15335 sinks, insertion delay 0.876 ns, registers 0.741 to 0.876 ns, mean 0.792 ns

The check was seen to fail on three bad inputs. The trunk of layout run 7
was swapped to delay cells by ``make build/cases/slow_trunk.def``
(tests/cases/slow_trunk.tcl), with ``CLOCK_DEF`` set to that layout's
``5_final.def``, which keeps the routed wires::

  FAIL insertion delay of clk is 7.868 ns at the slow corner, over 3.0 ns

The unrouted clock-tree stage of layout run 7 (``CLOCK_DEF`` set to its
``3_cts.def``)::

  FAIL 4113 clock nets have no routed wire, such as clknet_leaf_89_clock_trunk_tap_ne

And layout run 7 itself, against the SRAM band::

  FAIL u_cross_rate.g_interferer[0].u_interferer.u_replica_ram.u_macro arrives 0.635 ns before the registers' mean, not 0.80 +- 0.10 ns

The fast corner's insertion delay has no limit and is printed for chip
integration (Integration notes, Clocks).

SRAM clock latency
------------------

The record of layout run 6 (Sign-off of the first layouts, Timing against
sign-off's reading) says the tree clocked the SRAMs about 1.5 ns before
their capture registers. That figure set the fast corner's earliest arrival
against the slow corner's latest, as the flow's latency report mixes the
two. At the slow corner alone, layout run 7 clocked the window SRAMs 0.79
to 0.83 ns before the registers' mean, the kernel SRAM 0.69 ns and the
replicas 0.64 and 0.67 ns. The tree builder had put them near the top of
the tap trees, where timing led it.

The SRAMs' clock pins now stay off the trees. Once the trees stand, each
is fed by a buffer beside the tap of its quarter, and one that would
arrive too early for its band is delayed by buffers at its pin. The plan
derives 0.8 ns from the SRAMs' clock-to-output, setup and hold (Raglan-ELR
plan, SRAM clock latency), and the check allows 0.1 ns either way. In the
layout of ``8d79978`` no SRAM needed a delay buffer.

``make sram-paths`` times each SRAM's reads (from its clock pin through
``A_DOUT`` to the capture registers) and writes (into its address, data,
mask and enables) at both corners, and fails when an SRAM or a corner lacks
a group. With the kernel SRAM's outputs cut (tests/cases/sram_unread.tcl)
it failed::

  FAIL u_correlator.u_kernel_ram.u_macro has no read path for setup at the fast corner

A corner without libraries (``CLOCK_CORNERS="slow typical"``) stopped the
run with an error. On the layout of ``8d79978``::

  sram paths: 829 buffers and delay cells ahead of the SRAM inputs
  sram paths: slow read setup +1.104 ns at u_correlator.u_kernel_ram.u_macro
  sram paths: slow write setup +2.674 ns at g_station[5].u_stacker_slice.u_window_ram.u_macro
  sram paths: slow write hold +0.225 ns at g_station[3].u_stacker_slice.u_window_ram.u_macro
  sram paths: fast write hold +0.131 ns at u_cross_rate.g_interferer[0].u_interferer.u_replica_ram.u_macro

=================================  =================  =================  =============
Figure                             Run 7              ``8d79978``        Limit
=================================  =================  =================  =============
Insertion delay, slow              1.962 ns           1.999 ns           3.0 ns
Insertion delay, fast              0.873 ns           0.876 ns
Registers, slow                    1.702 to 1.962 ns  1.688 to 1.999 ns
SRAMs before the mean, slow        0.635 to 0.833 ns  0.782 to 0.839 ns  0.7 to 0.9 ns
SRAMs before the mean, fast        0.263 to 0.349 ns  0.337 to 0.367 ns
SRAM read setup, slow              +0.987 ns          +1.104 ns          0
SRAM read hold, slow               +4.020 ns          +4.004 ns          0
SRAM write setup, slow             +2.608 ns          +2.674 ns          0
SRAM write hold, slow              +0.317 ns          +0.225 ns          0
SRAM read setup, fast              +4.468 ns          +4.532 ns          0
SRAM read hold, fast               +1.362 ns          +1.371 ns          0
SRAM write setup, fast             +4.844 ns          +4.871 ns          0
SRAM write hold, fast              +0.132 ns          +0.131 ns          0
Setup slack, sign-off              +0.833 ns          +0.783 ns          0
Hold slack, sign-off               +0.092 ns          +0.096 ns          0
Clock skew, sign-off               0.30 ns            0.36 ns
Port skew, sign-off                0.08 ns            0.13 ns
Clock slew, typical                66 ps              68 ps              150 ps
Flow's setup reading               -0.13 ns           -0.24 ns
Hold buffers                       2,772              1,900
Buffers ahead of SRAM inputs       1,119              829
Cells without fill                 125,935            126,010
Cell and macro area                3,027,397 um2      3,028,174 um2
Core utilization                   72%                72%
=================================  =================  =================  =============

The kernel SRAM and the replicas now arrive 0.12 to 0.15 ns earlier, and
their reads gain most (kernel +0.12 ns, replicas +0.30 and +0.08 ns). The
slow corner's write hold falls from +0.317 to +0.225 ns with 290 fewer
buffers ahead of the SRAM inputs, because hold repair pads those inputs
only to its margin at the fast corner. Hold buffers are counted by their
instance names in the final netlist, and the buffers ahead of the SRAM
inputs by ``make sram-paths``.

What failed or went unchecked
-----------------------------

- A first build put delay on any SRAM more than 0.05 ns too early. It gave
  one window SRAM a delay buffer, which landed it 0.708 ns early on the
  routed wires, 8 ps inside the band. The same build read +0.097 ns of setup
  and +0.047 ns of hold at sign-off, on the register file's read-back and
  the cross-rate canceller's long wires to station 7, far from any SRAM,
  after the repair on routed wires had undone all its rounds. Delay now
  goes only to an SRAM outside the band. The swing of 0.7 ns on unrelated
  long wires between two trees that differ by one buffer is the flow's, and
  any change to the tree can bring it back.
- Delay buffers are tried one at a time on placement estimates. One step
  took 0.11 ns at the slow corner, and routing moved that SRAM by another
  0.04 ns, so a band narrower than 0.1 ns either way would not hold. This
  path of the flow ran only in the first build.
- The band is checked at the slow corner alone. The fast corner's figures
  are printed but have no limit.
- The scripts time the mission mode only. Sign-off's slack check covers
  scan shift (hold +0.096 ns at the fast corner).
- Sign-off ran only its slack, clocks and parasitics checks on the layout
  of ``8d79978``. Sign-off's port skew rose from 0.08 to 0.13 ns, on the
  stacker registers that feed the window SRAMs, and it passes. DRC, LVS,
  equivalence and the gate-level simulations were not run on it.
- ``make sram-paths`` is a report and runs in neither ``make ci`` nor
  ``make signoff``.
- The hand-off views and the layout picture were not rebuilt from the new
  layout.
- At this run the design review's insertion-delay case still cited the
  figure that the clock-tree step prints, and the README's targets gave
  layout run 7's figures. Both now give the closure layout's figures from
  this check (below).

Closure layout
--------------

The first closure run showed that one feed buffer for each SRAM, hung on
its tap after the trees were built, left the north-west tap driving five
tree buffers and four SRAM buffers, over Liberty's fanout of 8, which
sign-off's electrical check failed. Handing those buffers to the trunk net
above the tap made the whole north-west quarter late and broke the port
skew instead (Whole sign-off runs, Closure). The two SRAMs of a pair now
share one feed buffer on their tap, since their clock pins face each other
across the pair's channel, so a tap takes at most two SRAM buffers, and a
tap over the limit stops the step. No SRAM needed a delay buffer.

On the closure layout (run 8, ``7270b60``, 8 threads)::

  clock tree: clk at the slow corner, 15335 sinks, insertion delay 2.070 ns, registers 1.631 to 2.070 ns, mean 1.792 ns
  check_clock_tree: slow corner passes in build/flow/5_final.def
  clock tree: clk at the fast corner, 15335 sinks, insertion delay 0.990 ns, registers 0.714 to 0.990 ns, mean 0.790 ns
  sram paths: 606 buffers and delay cells ahead of the SRAM inputs

=================================  ==============  =============
Figure                             Run 8           Limit
=================================  ==============  =============
Insertion delay, slow              2.070 ns        3.0 ns
Insertion delay, fast              0.990 ns
SRAMs before the mean, slow        0.764 to 0.827  0.7 to 0.9 ns
SRAMs before the mean, fast        0.336 to 0.359
SRAM read setup, slow              +0.942 ns       0
SRAM read hold, slow               +3.980 ns       0
SRAM write setup, slow             +2.562 ns       0
SRAM write hold, slow              +0.266 ns       0
SRAM read setup, fast              +4.484 ns       0
SRAM read hold, fast               +1.351 ns       0
SRAM write setup, fast             +4.798 ns       0
SRAM write hold, fast              +0.133 ns       0
Mean register arrival, sign-off    1.918 ns        3.0 ns
Clock skew, sign-off               0.643 ns
Port skew, sign-off                0.366 ns        0.5 ns
Clock slew, typical, sign-off      68 ps           150 ps
=================================  ==============  =============

Sign-off's figures are from its checks of the same layout (Whole sign-off
runs, Closure). Its clock skew covers every register of ``clk``, the port
registers of the west edge included, which stand fixed at the core's edge
far from the quarter taps.

Release 1.1: the check on sign-off's parasitics
-----------------------------------------------

The check read the router's quick extraction, with one capacitance for
both corners and the flow's via resistances, ten times below the kit's. On
run 8 it gave 2.070 ns at the slow corner, while the SPEF views, which
follow sign-off's parasitics, put the latest ``clk`` pin at 2.371 ns with
the same driver. Two figures for one thing were then in the documents.

The check now reads the layout through flow/reading.tcl, as sign-off
extracts it: the kit's via resistances, one extraction, and the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one. On run 8 it
then gave 2.371 ns and 1.157 ns, the SPEF views' figures to the picosecond,
and a registers' mean of 1.917 ns against sign-off's 1.918 ns.

==============================  ==============  ==============  ==============  ==============
``make check-clock-tree``       Run 8, before   Run 8, after    Run 9           Run 10
==============================  ==============  ==============  ==============  ==============
``clk`` insertion, slow         2.070 ns        2.371 ns        2.224 ns        2.207 ns
``clk`` insertion, fast         0.990 ns        1.157 ns        0.980 ns        1.007 ns
``clk`` registers' mean, slow   1.792 ns        1.917 ns        1.890 ns        1.836 ns
``clk`` registers' mean, fast   0.790 ns        0.848 ns        0.836 ns        0.811 ns
``pclk`` insertion, slow        0.359 ns        0.372 ns        0.360 ns        0.349 ns
``pclk`` insertion, fast        0.156 ns        0.163 ns        0.157 ns        0.149 ns
SRAMs before the mean, slow     0.764 to 0.827  0.809 to 0.875  0.801 to 0.837  0.741 to 0.785
==============================  ==============  ==============  ==============  ==============

Run 9 is the first build of release 1.1 (clean checkout of ``d92f212``)
and run 10 the delivered one (clean checkout of ``fbba059``), both at 8
threads. The check passes on every layout: each insertion delay is under
3.0 ns, and every SRAM lies within the band of 0.7 to 0.9 ns before the
registers' mean at the slow corner. The block's insertion delay is this
check's figure for the delivered layout, 2.207 ns at the slow corner and
1.007 ns at the fast corner, and the README, the design review (R11) and
the integration notes give it so.
