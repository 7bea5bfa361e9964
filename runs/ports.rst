Port table of the release views
===============================

The integration notes gave port budgets measured on the views of layout
run 7, but the delivered layout is run 8, in which the front-end port
registers stand fixed at their pins and sign-off's port skew rose from 0.08
to 0.366 ns. The notes also gave three insertion delays for one layout:
2.070 and 0.990 ns from the clock-tree check, 2.161 and 1.022 ns in design
review case R11, written before the final layout, and ranges of 0.98 to
2.31 and 0.44 to 1.14 ns with no record.

Port table
----------

``make port-table`` times every port of the hand-off views at the slow and
the fast corner, one OpenSTA session a corner. Each session reads the
netlist with physical cells, that corner's SPEF view and the kit's Liberty,
then the mission-mode constraints with the tree marked as built, so that the
budgets count from the registers' mean arrival, and then the SPEF again for
the port loads. It takes each port's budget, clock, case value or bound
from the constraints as the timer holds them (``write_sdc``), and the worst
setup and hold path from or to the port. A last step joins the corners and
writes the reStructuredText table to ``build/reports/port_table/``. The
target reads only ``build/views`` and committed files and has no make
prerequisites, so ``make -n port-table`` lists the two sessions and the
table step and nothing else.

It fails, with a ``FAIL`` line and a non-zero exit, on a missing or empty
input, a SPEF of another design or corner (by its ``*C_UNIT``), an
unannotated driver, a constraint line or table line it cannot parse, a port
with no constraint, a constrained port with no setup or hold path, a
negative slack, or a corner that did not pass. An input that reaches no pin
inside the block is listed as unread rather than failed.

Run
---

The release 1.0 views of layout run 8 (built from ``7270b60`` at 8 threads)
were copied from the release build into this build folder, and
``make port-table THREADS=4`` ran at ``649f358`` in about 4.5 minutes::

  port table: slow clk registers' mean arrival 1.916 ns, reference g_station[3].u_stacker_slice.spacing[12]$_DFF_PP0_/CLK at 1.916 ns
  port table: slow clk clock pins 1.042 to 2.371 ns without derates, 15335 pins
  port table: fast clk registers' mean arrival 0.848 ns, reference u_loop_unit.g_station[6].ecd_held[16]$_DFF_PP0_/CLK at 0.848 ns
  port table: fast clk clock pins 0.456 to 1.157 ns without derates, 15335 pins
  port table: Front end, west edge: worst setup +0.990 ns at fe_sample_1[8], slow corner
  port table: Timing-block link, east edge: worst setup +0.811 ns at meas_ready, slow corner
  port table: APB, north edge: worst hold +0.156 ns at apb_prdata[17], fast corner
  port table: 258 ports, 251 timed at slow and fast, no negative slack; table in build/reports/port_table/port_table.rst

The 251 timed ports include the two resets, which are bounded from their
pins. The seven others are the two clocks, ``scan_mode`` and ``scan_en``
(held at 0), and ``apb_paddr[1:0]`` and ``apb_penable``, which the APB slave
does not read. Sign-off's mean arrivals of the same layout are 1.918 and
0.849 ns for ``clk`` and 0.368 and 0.160 ns for ``pclk``, against 1.916,
0.848, 0.370 and 0.161 ns here.

The table below gives the worst bit of each group, setup at the slow corner
and hold at the fast corner, inputs first. Run 7's setup figures are its "left to the block" less
"block uses" from the earlier notes, which timed the SDC view with its
reference registers chosen at the slow corner.

==================  ================  ==================  ==============  ================
Group               Run 7, setup      Run 8, setup        Run 7, hold     Run 8, hold
==================  ================  ==================  ==============  ================
``fe_*``            +0.89, +1.01      +0.990, +1.095      +0.14, +0.27    +0.189, +0.242
``meas_*``          +0.83, +1.77      +0.811, +1.561      +0.38, +0.33    +0.285, +0.271
``apb_*``           +8.75, +10.64     +9.768, +11.079     +0.18, +0.24    +0.167, +0.156
``scan_*[14:0]``    +2.85, +3.53      +2.683, +3.327      +0.18, +0.31    +0.162, +0.259
``scan_*[15]``      +13.99, +14.13    +14.075, +14.193    +0.18, +0.19    +0.159, +0.175
==================  ================  ==================  ==============  ================

Between the two layouts the front-end inputs gained 0.10 ns of setup and
0.05 ns of hold. The ``meas_data`` outputs lost 0.21 ns of
setup, and every other hold slack, the front-end outputs' included, fell by
0.01 to 0.10 ns.

Insertion delay
---------------

The block's insertion delay is now the clock-tree check's, from its log of
layout run 8. ``make check-clock-tree THREADS=4`` on the routed DEF of the
release build printed the same lines as the release run::

  clock tree: clk at the slow corner, 15335 sinks, insertion delay 2.070 ns, registers 1.631 to 2.070 ns, mean 1.792 ns
  clock tree: pclk at the slow corner, 90 sinks, insertion delay 0.359 ns, registers 0.357 to 0.359 ns, mean 0.358 ns
  clock tree: clk at the fast corner, 15335 sinks, insertion delay 0.990 ns, registers 0.714 to 0.990 ns, mean 0.790 ns
  clock tree: pclk at the fast corner, 90 sinks, insertion delay 0.156 ns, registers 0.154 to 0.156 ns, mean 0.155 ns

Its earliest ``clk`` sinks are SRAMs, at 0.965 ns (slow) and 0.431 ns
(fast). The README, design review case R11, the clock tree record and the
integration notes now give 2.070 and 0.990 ns.

The unrecorded ranges of the earlier notes were the first entries of the
Liberty views' rising clock tree arcs, rounded. They are kept in the
integration notes as what the chip's timing reads, each named for what it
measures:

==============  ================  ===================  ================
``clk`` (ns)    Check             Views, SDC driver    Liberty arcs
==============  ================  ===================  ================
Slow            0.965 to 2.070    1.042 to 2.371       0.983 to 2.312
Fast            0.431 to 0.990    0.456 to 1.157       0.436 to 1.137
==============  ================  ===================  ================

The check reads the router's quick extraction of the routed DEF with the
SDC's ``sg13g2_buf_4`` driver at the pin. The middle column is the port
table's line on the SPEF views with the same driver and no derate. The
Liberty arcs are timed on the same SPEF views from an ideal edge, so the
driver accounts for 0.06 ns of ``clk`` (0.15 ns of ``pclk``, 0.213 to 0.220
against 0.365 to 0.372 ns at the slow corner), and the extraction for the
0.30 ns left between the check and the views at the slow corner.

Seen to fail
------------

Each bad input was made in this build folder by the command given.

A views folder holding the netlist and, as the fast SPEF, a link to the slow
one, with no slow SPEF (``make port-table PORT_TABLE_VIEWS=build/cases/views_spoiled``)::

  FAIL build/cases/views_spoiled/raglan_elr_slow.spef is missing
  FAIL build/cases/views_spoiled/raglan_elr_fast.spef is not the fast corner's extraction (capacitance unit 0.88 PF)
  port table: 2 faults, no table written

The mission constraints with the east link's input delays deleted and the
front end's input budget raised from 4.33 to 5.6 ns
(``sed -e '/\$link_inputs$/d' -e 's/-max 4.33 \$front_end_inputs/-max 5.6 $front_end_inputs/'``,
then ``PORT_TABLE_SDC`` set to the copy), 34 faults at the slow corner and
one at the fast::

  FAIL fe_sample_1[8] setup slack -0.280 ns at the slow corner, to u_fe_port.port_sample[24]$_DFF_P_/D
  FAIL meas_ready has no constraint
  FAIL the slow corner did not pass (build/cases/port_table_sdc/slow.tsv ends without '#passed')

The corner tables of the good run with one slack spoiled (``0.81e-``) and
one tab joined, given to the table step alone::

  FAIL build/cases/port_table_tsv/slow.tsv:221: '0.81e-' is not a number
  FAIL build/cases/port_table_tsv/fast.tsv:124: unparsed line 'fe_valid input budget clk 4.33 ...'

And ``STA`` set to a missing program::

  FAIL port table: the slow session printed nothing
  FAIL port table: the fast session printed nothing

What failed or went unchecked
-----------------------------

- The clock-tree check reads the router's quick extraction, which puts the
  latest ``clk`` sink 0.30 ns (slow) and 0.17 ns (fast) earlier than the
  SPEF views with the same driver, and its 3.0 ns limit is judged on that
  figure. On the views the slow corner's latest sink is 2.371 ns.
- The table covers the mission mode alone. Scan shift and the capture mode
  of release 1.1 are not tabled.
- The SDC views fix their reference registers at the slow corner, while the
  table, like sign-off, chooses them at each corner, and at the fast corner
  it chose other registers for both clocks. The script needs the
  constraints' mean-arrival procedure, so it can't time the SDC views
  themselves, and the effect at the fast corner was not measured.
- The table gives the worst bit of each bus. Every bit's figures stay in the
  corner tables of the build folder only.
- ``apb_paddr[1:0]`` and ``apb_penable`` are listed as unread, judged by
  their nets having no load pin in the netlist.
- Each session prints about 500 warnings that ``clk`` and ``pclk`` have no
  common period, one for each path search, into its log.
- ``make port-table`` runs in neither ``make ci`` nor ``make signoff``, and
  the bad inputs above are not kept in tests/cases.

Release 1.1 views
-----------------

``make signoff`` now runs ``make port-table`` after the views, and the
release run of release 1.1 timed every port on the views of layout run 10
(layout of ``fbba059``, run at ``0617eb0``). Its table is the one in the
integration notes (Port budgets).

=====================  ======================  ======================
Worst slack (ns)       Run 8, slow / fast      Run 10, slow / fast
=====================  ======================  ======================
``fe_*`` setup         +0.990                  +0.868
``fe_*`` hold          +0.189                  +0.181
``meas_*`` setup       +0.811                  +0.591
``meas_*`` hold        +0.271                  +0.175
``apb_*`` setup        +9.768                  +9.262
``apb_*`` hold         +0.156                  +0.164
``scan_*`` setup       +2.683                  +2.320
``scan_*`` hold        +0.162                  +0.153
=====================  ======================  ======================

Setup is at the slow corner and hold at the fast one. The registers' mean
arrival on the SPEF views is 1.835 ns for ``clk`` and 0.347 ns for
``pclk`` at the slow corner, and 0.811 and 0.147 ns at the fast corner.
Its ``clk`` clock pins run from 1.050 to 2.206 ns at the slow corner and
from 0.459 to 1.007 ns at the fast corner, within 1 ps of the clock-tree
check, which now reads the layout with sign-off's parasitics (Clock tree,
Release 1.1: the check on sign-off's parasitics). The 0.30 ns gap of the
first bullet of the list above is thereby closed.
