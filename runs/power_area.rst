Power and area of release 1.1 (layout run 10)
=============================================

Release 1.1 is layout run 10, built from ``fbba059`` and signed off by the
release run at ``0617eb0`` (Release 1.1). It draws 81.2 mW on the workload
at the typical corner and places 2,171,810 um2 of standard cells. Release
1.2 must bring these to 74.0 mW and 2,000,000 um2. This record measures where the power and the area of run 10 go, so
that every change of release 1.2 can be weighed against a measured share.
Every figure here is from run 10 unless another run is named.

.. list-table::
   :header-rows: 1

   * - figure
     - layout run 10
     - release 1.2 limit
     - to recover
   * - power on the workload, typical corner (sign-off's ``power_mw``)
     - 81.156 mW
     - 74.0 mW
     - 7.16 mW (8.8%)
   * - standard-cell area (sign-off's ``cell_area_um2``)
     - 2,171,810 um2
     - 2,000,000 um2
     - 171,810 um2 (7.9%)

Method
------

``make power-area`` runs scripts/power_area.py on the DEFs of the seven
stages, from ``1_floorplan.def`` to ``5_final.def``, and on a sign-off
output folder (``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl``). It writes its tables to
``build/reports/power_area.rst`` and prints the main figures. We copied the
DEFs and the files of sign-off's release run from the release build of run
10 into ``build/flow`` and ``build/signoff/record`` unchanged, so nothing
was rebuilt (sha256 ``4fc21a69`` for ``5_final.def``, ``a61c5ab5`` for
``instances.tsv``). The run took 11 s. The tables below are its output at
``3e25751``, copied as they were written.

- Cells are classed by the names that the layout steps give them:
  ``clkbuf*`` and ``clock_*`` (clock tree), ``scan_enable*``, ``input*``
  and ``output*`` (port buffers), ``fanout*``, ``load_slew*``,
  ``max_length*`` and ``max_cap*`` (fanout and slew), ``rebuffer*``,
  ``split*`` and ``remap*`` (setup repair), ``hold*`` and ``sram_input*``.
  Other cells are classed by their Liberty cell as registers, clock gates,
  ties, antenna diodes or logic. Fill cells and the SRAMs are left out of
  the area.
- Areas are the typical Liberty's ``area``. A cell that ends on another
  cell than it was first placed with is counted in its class at its first
  cell's area, and the difference goes to the row ``setup repair,
  resized``. Its cells are counted in their own classes too, so its count
  is left out of the total.
- Power is sign-off's own table of every instance. The clock tree's levels
  are counted through the tree buffers from the trunk taps, and each clock
  gate starts a gated tree of its own. A register is behind a gate when its
  clock pin leads back through buffers to a ``GCLK`` pin.
- A cell without a unit in its name takes the unit of the cells that drive
  its inputs, traced back through buffers, by majority. The clock tree, the
  scan enable tree and the buffers on tie nets are kept apart as units of
  their own.
- Activity is taken from sign-off's activity file. A D toggle rate is given
  as a share of clock cycles.

The script fails with a ``FAIL`` line on a missing or empty input, a line
of a DEF, ``instances.tsv`` or the activity file that it can't read, a DEF
section that ends early or holds another count than its header, an
instance of a cell that the Liberty files don't hold, a final DEF and
``instances.tsv`` that disagree on an instance or its cell, a pin missing
from the activity file, a cell area more than 1% from sign-off's
``cell_area_um2``, and a power more than 0.1% from sign-off's
``power_mw``.

Against sign-off's figures
--------------------------

::

  power_area: cell area 2,179,676 um2 from Liberty, sign-off's cell_area_um2 2,171,810 um2, +7,866 um2 (0.36%)
  power_area: cell area from the LEF sizes 2,171,809.584 um2, -0.000 um2 from sign-off's
  power_area: sg13g2_a22oi_1: Liberty area 10.8486 um2, LEF size 10.8864 um2, 11927 cells, -451 um2
  power_area: sg13g2_sdfrbpq_2: Liberty area 72.576 um2, LEF size 65.3184 um2, 1146 cells, +8,317 um2
  power_area: power 81.156 mW from instances.tsv, sign-off's power_mw 81.156 mW, -0.000%

The Liberty total is 0.36% above sign-off's figure. Sign-off sums the
cell LEF sizes, which give its figure to the last digit, and the typical
Liberty gives two cells another area than their LEF size. Because of
``sg13g2_sdfrbpq_2``, the tables overstate the cost of a register sized
up: 9,380 um2 for 1,034 registers by Liberty, but 1,876 um2 by sign-off's
measure. The release 1.2 limit is judged on sign-off's figure, so the row
``total, LEF sizes`` is the one to compare. The power of the instance table
adds up to sign-off's ``power_mw``. The clock network and the clock gates
together (24.552 mW) are sign-off's ``clock_power_mw``, and the registers
(37.229 mW) are its ``sequential_power_mw``.

Area
----

.. table:: Standard-cell area by class after each stage (um2, typical Liberty)

   =======================  =========  =========  =========  =========  =========  =========  =========
   class                    floorplan  place      cts        groute     route      eco        final
   =======================  =========  =========  =========  =========  =========  =========  =========
   logic                    775,318    762,048    727,777    727,533    727,533    727,533    727,533
   registers                980,955    980,955    980,955    980,955    980,955    980,955    980,955
   clock gates              6,385      6,385      8,143      8,143      8,143      8,143      8,143
   clock tree buffers       0          0          143,599    143,599    143,599    143,599    143,599
   scan enable tree         0          21,216     21,279     21,279     21,279     21,279     21,279
   port buffers             0          1,838      1,838      1,838      1,838      1,838      1,838
   fanout and slew buffers  0          6,898      6,327      27,793     27,793     27,793     27,793
   setup repair             0          124,769    187,782    195,282    195,589    195,589    195,589
   hold cells               0          0          13,017     17,387     26,819     35,689     35,689
   SRAM input buffers       0          0          0          0          0          0          0
   ties                     131        14,370     14,370     14,370     14,370     14,370     14,370
   antenna diodes           0          0          0          5          5          5          5
   setup repair, resized    0          9,183      13,457     22,295     22,841     22,881     22,881
   total                    1,762,789  1,927,662  2,118,543  2,160,481  2,170,765  2,179,676  2,179,676
   total, LEF sizes         1,761,556  1,924,541  2,110,953  2,152,651  2,162,899  2,171,810  2,171,810
   =======================  =========  =========  =========  =========  =========  =========  =========

.. table:: Standard cells by class after each stage

   =======================  =========  =======  =======  =======  =======  =======  =======
   class                    floorplan  place    cts      groute   route    eco      final
   =======================  =========  =======  =======  =======  =======  =======  =======
   logic                    81,679     79,424   76,081   76,043   76,043   76,043   76,043
   registers                15,414     15,414   15,414   15,414   15,414   15,414   15,414
   clock gates              207        207      264      264      264      264      264
   clock tree buffers       0          0        3,858    3,858    3,858    3,858    3,858
   scan enable tree         0          2,234    2,241    2,241    2,241    2,241    2,241
   port buffers             0          252      252      252      252      252      252
   fanout and slew buffers  0          758      701      2,450    2,450    2,450    2,450
   setup repair             0          16,191   22,998   23,910   23,940   23,940   23,940
   hold cells               0          0        1,151    1,702    2,905    4,124    4,124
   SRAM input buffers       0          0        0        0        0        0        0
   ties                     18         1,980    1,980    1,980    1,980    1,980    1,980
   antenna diodes           0          0        0        1        1        1        1
   setup repair, resized    0          3,491    5,872    8,733    8,886    8,935    8,935
   total                    97,318     116,460  124,940  128,115  129,348  130,567  130,567
   added                    -          21,413   13,766   3,841    1,233    1,219    0
   removed                  -          2,271    5,286    666      0        0        0
   resized                  -          3,491    4,827    5,360    202      77       0
   =======================  =========  =======  =======  =======  =======  =======  =======

The synthesized netlist at the floorplan takes 1,761,556 um2 by LEF size.
The layout steps add 410,254 um2 on the way to 2,171,810 um2: placement
162,985, the clock tree 186,412, global routing 41,698, routing 10,248 and
the ECO stage 8,911. Registers (45%) and logic are synthesis's. Of the
cells that the layout steps add, setup repair takes the most (23,940 cells,
195,589 um2, 16,191 of them at placement), then the clock tree (3,858
buffers, 143,599 um2), hold (4,124 cells, 35,689 um2), fanout and slew
buffers (27,793 um2), cells sized up (22,881 um2 net) and the scan enable
tree (21,279 um2).

.. table:: Cells of the final layout on another cell than they first had

   =============================  =====  =================
   class, sized                   cells  area change (um2)
   =============================  =====  =================
   setup repair, up               2,562  9,972
   logic, up                      2,715  9,961
   registers, up                  1,034  9,380
   setup repair, down             1,400  -6,575
   logic, down                    434    -1,281
   registers, down                120    -1,089
   port buffers, up               135    1,078
   scan enable tree, up           204    929
   hold cells, up                 131    546
   fanout and slew buffers, down  78     -336
   fanout and slew buffers, up    78     312
   hold cells, down               43     -15
   port buffers, down             1      -2
   =============================  =====  =================

.. table:: Buffers and inverters on tie nets and in chains before SRAM inputs

   ===========================================  =====  ==========
   buffers                                      cells  area (um2)
   ===========================================  =====  ==========
   on tie nets, setup repair                    1,772  12,234
   on tie nets, fanout and slew buffers         48     352
   before SRAM inputs, hold cells               868    10,752
   before SRAM inputs, setup repair             159    1,490
   before SRAM inputs, fanout and slew buffers  24     258
   ===========================================  =====  ==========

We found these:

- Clock tree leaves. 2,899 of the 3,858 clock buffers are
  ``sg13g2_buf_16`` (131,499 um2), and 2,187 of these are leaves with a
  mean fanout of 5.4. Of them 2,183 are the leaves of the gated trees. The
  tap trees' ``sg13g2_buf_4`` leaves drive 6.0 loads on average. Those
  2,183 leaves would take 67,334 um2 less as ``sg13g2_buf_4`` and 79,217
  um2 less as ``sg13g2_buf_2`` (45.36, 14.52 and 9.07 um2 by LEF size).
- Setup repair. Its 23,940 cells and 8,935 resized cells come from repairs
  that count late data 15% slower than sign-off's tables, while run 10 met
  setup with 0.607 ns to spare at sign-off. Two thirds of that area was
  already in place after placement. How much of it a repair aimed at
  sign-off's reading would leave out was not measured.
- Tie nets. At the floorplan one tie cell drives 9,198 pins: the reset
  pins of the 8,576 registers that have no reset, 67 data pins and SRAM
  BIST pins. The repairs of the placement stage buffered that constant net
  with 1,772 inverters and buffers named ``rebuffer*`` and 48 named
  ``fanout*`` (12,586 um2). Nothing on it switches. A tie cell for each
  group of eight pins would take about 1,080 ties (7,840 um2) in their
  place, which was not tried.
- Hold. Routing added 1,203 hold cells and the ECO stage 1,219 after the
  clock tree's 1,151 and global routing's 551, while run 10 met hold with
  0.110 ns to spare at sign-off. 868 hold cells (10,752 um2) stand in
  chains before SRAM inputs.
- SRAM input buffers. The ECO stage put no buffer before an SRAM input on
  run 10 (``ECO: 0 SRAM inputs on long wires got a buffer beside the pin``
  in its log). The chains before SRAM inputs hold hold cells and 183 repair
  buffers instead.
- Sizing. Cells sized up since they were placed add 9,972 um2 of setup
  repair, 9,961 um2 of logic and 9,380 um2 (1,876 um2 by LEF) of
  registers, and those sized down take back 9,298 um2. Downsizing on the
  routed database could recover part of the rest.

The leaves are the only large item measured here. With them at
``sg13g2_buf_4``, about 104,000 um2 remain to recover, which is about half
of the setup repair's area or a share of it together with hold and sizing.

Power
-----

.. table:: Power on the workload by group (mW, typical corner)

   =======================  =======  ========  =========  =======  ======  ======
   group                    cells    internal  switching  leakage  total   share
   =======================  =======  ========  =========  =======  ======  ======
   clock trunk              9        0.203     0.342      0.0000   0.545   0.7%
   SRAM clock feeds         6        0.132     0.154      0.0000   0.286   0.4%
   tap trees, level 1       23       0.387     0.445      0.0000   0.832   1.0%
   tap trees, level 2       31       0.585     0.662      0.0000   1.246   1.5%
   tap trees, level 3       46       0.622     0.519      0.0000   1.142   1.4%
   tap trees, level 4       74       0.767     0.750      0.0000   1.517   1.9%
   tap trees, level 5       279      1.461     1.715      0.0001   3.176   3.9%
   tap trees, level 6       408      1.649     2.099      0.0001   3.749   4.6%
   tap trees, level 7       147      0.586     0.729      0.0000   1.314   1.6%
   gated trees, level 1     258      0.398     0.496      0.0004   0.895   1.1%
   gated trees, level 2     1,045    1.977     1.261      0.0016   3.240   4.0%
   gated trees, level 3     1,484    4.463     1.223      0.0023   5.689   7.0%
   gated trees, level 4     34       0.081     0.020      0.0001   0.102   0.1%
   pclk tree, level 1       2        0.015     0.010      0.0000   0.024   0.0%
   pclk tree, level 2       12       0.044     0.027      0.0000   0.071   0.1%
   clock gates              264      0.645     0.080      0.0001   0.725   0.9%
   registers                15,414   35.954    1.265      0.0107   37.229  45.9%
   combinational logic      76,043   3.713     5.229      0.0095   8.952   11.0%
   ties                     1,980    0.000     0.000      0.0001   0.000   0.0%
   port buffers             252      0.001     0.000      0.0001   0.002   0.0%
   scan enable tree         2,241    0.000     0.000      0.0005   0.001   0.0%
   fanout and slew buffers  2,450    0.123     0.429      0.0006   0.552   0.7%
   setup repair             23,940   0.530     2.264      0.0034   2.797   3.4%
   hold cells               4,124    0.100     0.052      0.0006   0.153   0.2%
   antenna diodes           1        0.000     0.000      0.0000   0.000   0.0%
   SRAMs                    11       6.904     0.011      0.0019   6.917   8.5%
   fill and decap           106,189  0.000     0.000      0.0000   0.000   0.0%
   clock network            3,858    13.369    10.454     0.0048   23.827  29.4%
   total                    236,767  61.339    19.784     0.0322   81.156  100.0%
   =======================  =======  ========  =========  =======  ======  ======

.. table:: Clock network buffers by cell type (a leaf drives no other tree buffer)

   =============  =====  ==========  ======  ======  =========
   cell           cells  area (um2)  mW      leaves  leaves mW
   =============  =====  ==========  ======  ======  =========
   sg13g2_buf_16  2,899  131,499     13.909  2,187   7.198
   sg13g2_buf_2   632    5,734       4.652   610     4.523
   sg13g2_buf_8   185    4,364       3.767   28      0.373
   sg13g2_buf_4   134    1,945       1.499   125     1.391
   sg13g2_buf_1   8      58          0.000   8       0.000
   =============  =====  ==========  ======  ======  =========

.. table:: Clock tree leaves by tree and cell type (internal energy per toggle of the input)

   ===========  =============  ======  ======  ===========  ============  ==============  =============
   tree         cell           leaves  fanout  internal mW  switching mW  toggles per us  fJ per toggle
   ===========  =============  ======  ======  ===========  ============  ==============  =============
   gated trees  sg13g2_buf_1   8       1.0     0.000        0.000         1.4             5.7
   gated trees  sg13g2_buf_16  2,183   5.4     5.539        1.510         35.2            72.2
   pclk tree    sg13g2_buf_8   12      7.5     0.044        0.027         100.0           36.8
   tap trees    sg13g2_buf_16  4       5.0     0.088        0.058         300.0           73.0
   tap trees    sg13g2_buf_2   610     4.7     1.814        2.709         300.0           9.9
   tap trees    sg13g2_buf_4   125     6.0     0.689        0.702         300.0           18.4
   tap trees    sg13g2_buf_8   16      3.4     0.176        0.126         300.0           36.6
   ===========  =============  ======  ======  ===========  ============  ==============  =============

.. table:: Power and standard-cell area by top-level unit

   ============================  ======  ==========  ========  =========  =======  ========  =====
   unit                          cells   area (um2)  internal  switching  leakage  total mW  share
   ============================  ======  ==========  ========  =========  =======  ========  =====
   u_correlator                  46,260  732,017     21.159    7.654      0.0091   28.822    35.5%
   clock network                 3,858   143,599     13.369    10.454     0.0048   23.827    29.4%
   u_loop_unit                   9,965   180,169     4.381     0.002      0.0023   4.385     5.4%
   u_notch_bank                  8,770   132,120     2.797     1.055      0.0016   3.854     4.7%
   u_cross_rate                  12,376  173,331     2.461     0.428      0.0026   2.892     3.6%
   u_regfile                     7,738   163,631     2.074     0.003      0.0019   2.080     2.6%
   g_station[4].u_stacker_slice  4,250   66,394      1.833     0.026      0.0010   1.860     2.3%
   g_station[5].u_stacker_slice  3,931   63,892      1.827     0.024      0.0010   1.851     2.3%
   g_station[6].u_stacker_slice  3,943   64,507      1.826     0.018      0.0010   1.845     2.3%
   g_station[0].u_stacker_slice  4,006   64,910      1.821     0.021      0.0010   1.843     2.3%
   g_station[3].u_stacker_slice  4,069   65,715      1.822     0.019      0.0010   1.842     2.3%
   g_station[1].u_stacker_slice  3,950   65,403      1.817     0.021      0.0010   1.839     2.3%
   g_station[7].u_stacker_slice  4,176   67,464      1.816     0.019      0.0010   1.836     2.3%
   g_station[2].u_stacker_slice  3,929   65,547      1.813     0.019      0.0010   1.832     2.3%
   u_fe_port                     457     6,710       0.221     0.020      0.0001   0.241     0.3%
   u_apb_slave                   391     8,189       0.187     0.001      0.0001   0.188     0.2%
   u_record_fifo                 2,842   67,288      0.099     0.000      0.0008   0.100     0.1%
   u_core_reset_sync             1,447   12,262      0.013     0.000      0.0002   0.013     0.0%
   u_core_reset_status           5       149         0.004     0.000      0.0000   0.004     0.0%
   port fe_sample_1              16      261         0.000     0.000      0.0000   0.001     0.0%
   port fe_sample_0              16      261         0.000     0.000      0.0000   0.001     0.0%
   scan enable tree              2,241   22,208      0.000     0.000      0.0005   0.001     0.0%
   port fe_valid                 1       16          0.000     0.000      0.0000   0.000     0.0%
   tie nets                      1,822   12,601      0.000     0.000      0.0002   0.000     0.0%
   port apb_pwdata               32      232         0.000     0.000      0.0000   0.000     0.0%
   port scan_in                  64      601         0.000     0.000      0.0000   0.000     0.0%
   port apb_psel                 1       7           0.000     0.000      0.0000   0.000     0.0%
   port apb_paddr                14      102         0.000     0.000      0.0000   0.000     0.0%
   port scan_mode                3       38          0.000     0.000      0.0000   0.000     0.0%
   port meas_ready               1       24          0.000     0.000      0.0000   0.000     0.0%
   port rst_n                    2       15          0.000     0.000      0.0000   0.000     0.0%
   port apb_pwrite               1       7           0.000     0.000      0.0000   0.000     0.0%
   port presetn                  1       7           0.000     0.000      0.0000   0.000     0.0%
   ============================  ======  ==========  ========  =========  =======  ========  =====

The registers draw 37.229 mW (45.9%), nearly all of it internal power,
which for a register whose data is quiet is its clock pin's. The clock
network draws 23.827 mW (29.4%): the trunk and SRAM feeds 0.831 mW, the tap
trees 12.976 mW, the gated trees 9.926 mW and the ``pclk`` tree 0.095 mW.
Then come the combinational logic (8.952 mW), the SRAMs (6.917 mW) and the
repair buffers (3.502 mW, of which setup repair 2.797 mW). Leakage is
0.032 mW in all. By unit, the correlator draws 28.822 mW (35.5%) and the
clock network is next.

The 2,183 ``sg13g2_buf_16`` leaves of the gated trees draw 5.539 mW of
internal power at 72.2 fJ per toggle of their input. The ``sg13g2_buf_4``
and ``sg13g2_buf_2`` leaves of the tap trees take 18.4 and 9.9 fJ. At the
same toggles the gated leaves would draw 1.41 mW as ``sg13g2_buf_4`` and
0.76 mW as ``sg13g2_buf_2``, so sizing them for their load would save
about 4.1 to 4.8 mW, more than half of the 7.16 mW to recover. Their
smaller input would also lower the switching power of the gated trees'
second level, which was not estimated. The repairs' 3.502 mW bound what
a repair aimed at sign-off's reading, a hold margin from the measured gap
and downsizing can save together, and how much of it they would was not
measured.

Clock gates and enables
-----------------------

.. table:: Register clock pins behind a clock gate, by unit

   ============================  =========  =============  =====
   unit                          registers  behind a gate  share
   ============================  =========  =============  =====
   u_correlator                  5,268      4,930          93.6%
   u_regfile                     1,709      1,414          82.7%
   u_loop_unit                   1,579      808            51.2%
   u_notch_bank                  954        640            67.1%
   u_cross_rate                  953        704            73.9%
   u_record_fifo                 778        768            98.7%
   g_station[0].u_stacker_slice  505        309            61.2%
   g_station[1].u_stacker_slice  505        309            61.2%
   g_station[2].u_stacker_slice  505        309            61.2%
   g_station[3].u_stacker_slice  505        309            61.2%
   g_station[4].u_stacker_slice  505        309            61.2%
   g_station[5].u_stacker_slice  505        309            61.2%
   g_station[6].u_stacker_slice  505        309            61.2%
   g_station[7].u_stacker_slice  505        309            61.2%
   u_apb_slave                   88         0              0.0%
   u_fe_port                     41         0              0.0%
   u_core_reset_status           2          0              0.0%
   u_core_reset_sync             2          0              0.0%
   total                         15,414     11,736         76.1%
   ============================  =========  =============  =====

.. table:: Clock gates by the duty of their enable (GATE) on the workload

   =============  =====  =========  =========  ============  ========
   GATE duty      gates  instances  registers  registers mW  gates mW
   =============  =====  =========  =========  ============  ========
   never enabled  7      14         672        0.000         0.031
   up to 1%       120    149        4,860      0.513         0.335
   1% to 5%       35     51         1,704      0.522         0.133
   5% to 20%      10     11         753        0.456         0.032
   20% to 50%     35     39         3,747      14.301        0.194
   over 50%       0      0          0          0.000         0.000
   =============  =====  =========  =========  ============  ========

.. table:: The 20 clock gates with the most registers

   ================================================================  =========  =========  =========  ===================  ============
   gate                                                              instances  registers  GATE duty  GATE toggles per ms  registers mW
   ================================================================  =========  =========  =========  ===================  ============
   u_correlator.u_feed_gate.u_cell                                   1          178        41.515%    20.0                 0.592
   u_cross_rate.g_interferer[0].u_interferer.u_datapath_gate.u_cell  1          177        32.467%    6,494.0              0.413
   u_cross_rate.g_interferer[1].u_interferer.u_datapath_gate.u_cell  1          177        14.363%    2,872.9              0.176
   u_correlator.g_lane[0].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.671
   u_correlator.g_lane[10].u_lane.u_pipe_gate.u_cell                 1          160        40.982%    119.8                0.644
   u_correlator.g_lane[11].u_lane.u_pipe_gate.u_cell                 1          160        40.982%    119.8                0.642
   u_correlator.g_lane[12].u_lane.u_pipe_gate.u_cell                 2          160        40.982%    119.8                0.645
   u_correlator.g_lane[13].u_lane.u_pipe_gate.u_cell                 1          160        40.982%    119.8                0.646
   u_correlator.g_lane[14].u_lane.u_pipe_gate.u_cell                 1          160        40.982%    119.8                0.636
   u_correlator.g_lane[15].u_lane.u_pipe_gate.u_cell                 1          160        40.982%    119.8                0.668
   u_correlator.g_lane[1].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.645
   u_correlator.g_lane[2].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.645
   u_correlator.g_lane[3].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.649
   u_correlator.g_lane[4].u_lane.u_pipe_gate.u_cell                  2          160        40.982%    119.8                0.646
   u_correlator.g_lane[5].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.640
   u_correlator.g_lane[6].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.651
   u_correlator.g_lane[7].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.644
   u_correlator.g_lane[8].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.640
   u_correlator.g_lane[9].u_lane.u_pipe_gate.u_cell                  1          160        40.982%    119.8                0.648
   g_station[0].u_stacker_slice.u_settings_gate.u_cell               2          129        0.006%     1.2                  0.000
   ================================================================  =========  =========  =========  ===================  ============

11,736 of the 15,414 registers (76.1%) are behind one of the 264 gate
instances, which are 207 gates of the RTL and their copies in other
quarters. 127 gates are enabled in 1% of the time or less. The 35 gates
enabled 20% to 50% of the time clock 3,747 registers that draw 14.301 mW,
most of them the 16 correlator lanes' pipe gates at 41%.

.. table:: Registers without a clock gate, by unit (D toggles as a share of clock cycles; an enable in the RTL is read from the synthesized name, such as $_DFFE_)

   ============================  =========  ======================  ==============  ===========  ==============  =================
   unit                          registers  at the full clock rate  mean D toggles  internal mW  with an enable  their internal mW
   ============================  =========  ======================  ==============  ===========  ==============  =================
   u_loop_unit                   771        771                     0.00%           4.343        762             4.286
   u_correlator                  338        338                     3.72%           2.074        68              0.391
   u_notch_bank                  314        314                     8.09%           2.065        297             1.938
   u_regfile                     295        295                     0.01%           1.878        282             1.795
   u_cross_rate                  249        249                     0.99%           1.449        234             1.352
   g_station[4].u_stacker_slice  196        196                     0.33%           1.139        189             1.091
   g_station[5].u_stacker_slice  196        196                     0.32%           1.134        189             1.086
   g_station[6].u_stacker_slice  196        196                     0.32%           1.133        189             1.087
   g_station[3].u_stacker_slice  196        196                     0.33%           1.130        189             1.084
   g_station[0].u_stacker_slice  196        196                     0.33%           1.129        189             1.082
   g_station[1].u_stacker_slice  196        196                     0.32%           1.126        189             1.080
   g_station[2].u_stacker_slice  196        196                     0.32%           1.123        189             1.077
   g_station[7].u_stacker_slice  196        196                     0.33%           1.122        189             1.076
   u_fe_port                     41         41                      0.89%           0.213        4               0.022
   u_apb_slave                   88         0                       0.15%           0.187        84              0.178
   u_record_fifo                 10         10                      0.01%           0.063        0               0.000
   u_core_reset_sync             2          2                       0.00%           0.013        0               0.000
   u_core_reset_status           2          0                       0.00%           0.004        0               0.000
   total                         3,678      3,588                   1.25%           21.326       3,243           18.624
   ============================  =========  ======================  ==============  ===========  ==============  =================

.. table:: The 20 ungated register groups by the saving of a clock gate (one gate taken as 2.7 uW)

   ========================================================  ====  =====  ==========  ==============  ===========  =========
   register                                                  bits  clock  RTL enable  mean D toggles  internal mW  saving mW
   ========================================================  ====  =====  ==========  ==============  ===========  =========
   u_regfile.replica_scale                                   128   clk    yes         0.00%           0.819        0.816
   u_loop_unit.fifo_record                                   96    clk    yes         0.00%           0.566        0.563
   g_station[6].u_stacker_slice.stack_data                   64    clk    yes         0.33%           0.329        0.326
   g_station[3].u_stacker_slice.stack_data                   64    clk    yes         0.36%           0.328        0.324
   g_station[4].u_stacker_slice.stack_data                   64    clk    yes         0.36%           0.328        0.324
   g_station[0].u_stacker_slice.stack_data                   64    clk    yes         0.37%           0.326        0.322
   g_station[1].u_stacker_slice.stack_data                   64    clk    yes         0.34%           0.325        0.321
   g_station[5].u_stacker_slice.stack_data                   64    clk    yes         0.33%           0.324        0.321
   g_station[2].u_stacker_slice.stack_data                   64    clk    yes         0.34%           0.321        0.317
   g_station[7].u_stacker_slice.stack_data                   64    clk    yes         0.35%           0.318        0.315
   u_loop_unit.floor_value                                   42    clk    yes         0.03%           0.270        0.267
   u_loop_unit.work                                          42    clk    yes         0.02%           0.211        0.209
   u_notch_bank.g_channel[0].product                         32    clk    yes         2.40%           0.214        0.206
   u_loop_unit.zero_value[0]                                 40    clk    yes         0.00%           0.208        0.205
   u_cross_rate.g_interferer[1].u_interferer.ram_write_data  32    clk    yes         0.00%           0.207        0.204
   u_loop_unit.envelope_value[0]                             40    clk    yes         0.00%           0.207        0.204
   u_correlator.kernel_data_q                                32    clk    no          0.05%           0.207        0.204
   g_station[5].u_stacker_slice.rate                         32    clk    yes         0.00%           0.206        0.203
   g_station[6].u_stacker_slice.rate                         32    clk    yes         0.00%           0.206        0.203
   g_station[0].u_stacker_slice.rate                         32    clk    yes         0.00%           0.206        0.203
   ========================================================  ====  =====  ==========  ==============  ===========  =========

.. table:: Ungated register groups by mean D toggles, with the saving of a clock gate on each

   ==============  ==========  ======  =====  ===========  =========
   mean D toggles  RTL enable  groups  bits   internal mW  saving mW
   ==============  ==========  ======  =====  ===========  =========
   under 0.1%      yes         227     2,237  13.247       12.624
   under 0.1%      no          33      144    0.896        0.806
   under 1%        yes         268     3,015  17.140       16.389
   under 1%        no          56      247    1.495        1.339
   under 5%        yes         274     3,089  17.581       16.801
   under 5%        no          79      321    1.952        1.713
   under 20%       yes         285     3,226  18.522       17.574
   under 20%       no          104     386    2.383        2.044
   ==============  ==========  ======  =====  ===========  =========

The 3,678 registers without a gate draw 21.326 mW of internal power, 57%
of the registers' power, while their data changes in 1.25% of the cycles
on average. 3,243 of them have an enable in the RTL, which synthesis made
a hold multiplexer (``$_DFFE_`` in their names), and they draw 18.624 mW.
A clock gate on every group whose data changes in under 5% of the cycles
would save an estimated 18.514 mW, of which 16.801 mW on groups with an
enable in the RTL. That is more than twice the power to recover. The
estimate takes each group's internal power in the cycles without a data
toggle, less one gate of 2.7 uW, the mean of the gates now placed. The
groups with an enable would need no change of the RTL, only a gate for
each enable, which clock gating in synthesis can insert. The loop unit's 771 ungated
registers did not change once in the workload, and the largest groups are
the register file's ``replica_scale`` (128 bits, 0.816 mW), the loop
unit's ``fifo_record`` (96 bits) and each stacker slice's ``stack_data``
(64 bits, 0.32 mW each).

SRAMs
-----

.. table:: SRAM enables on the workload (duty / toggles per ms) and SRAM power (mW)

   ===============================================================  ======  ===============  ================  ===============  =========  ========  =========  =======  =====
   SRAM                                                             size    A_MEN            A_REN             A_WEN            A_CLK MHz  internal  switching  leakage  total
   ===============================================================  ======  ===============  ================  ===============  =========  ========  =========  =======  =====
   g_station[0].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[1].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[2].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[3].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[4].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[5].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[6].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   g_station[7].u_stacker_slice.u_window_ram.u_macro                256x64  7.87% / 9,644.8  98.30% / 5,113.3  1.70% / 5,113.3  150.0      0.633     0.001      0.0002   0.634
   u_correlator.u_kernel_ram.u_macro                                256x32  40.97% / 332.9   99.93% / 213.1    0.07% / 213.1    150.0      1.626     0.005      0.0001   1.631
   u_cross_rate.g_interferer[0].u_interferer.u_replica_ram.u_macro  256x32  2.24% / 6,707.0  99.93% / 213.1    0.07% / 213.1    150.0      0.132     0.000      0.0001   0.132
   u_cross_rate.g_interferer[1].u_interferer.u_replica_ram.u_macro  256x32  0.96% / 2,872.9  100.00% / 0.0     0.00% / 0.0      150.0      0.082     0.000      0.0001   0.083
   ===============================================================  ======  ===============  ================  ===============  =========  ========  =========  =======  =====

The SRAMs draw 6.917 mW. The SRAMs' typical Liberty charges 49.6 pJ for a
clock edge with ``A_MEN`` and ``A_REN`` high and 0.31 pJ with ``A_MEN`` low
(256x64), so their power follows the duty of ``A_MEN``. ``A_REN`` stays
high and ``A_MEN`` marks each access. The window SRAMs are enabled in
7.87% of the cycles (0.634 mW each) and the kernel SRAM in 40.97% (1.631
mW). Fewer accesses would need a change of the RTL, and the layout can't
lower this power.

Failing inputs
--------------

The script was seen to fail on run 10's own files made bad. With
``instances.tsv`` cut at 10,000,000 bytes, then at 120,000 lines, in a copy
of the sign-off folder (``POWER_AREA_SIGNOFF``), and with one
``sg13g2_a22oi_1`` of ``5_final.def`` renamed ``sg13g2_a22oi_9``
(``POWER_AREA_STAGES``)::

  FAIL power_area: build/tests/power_area_bad/signoff/power/instances.tsv:156827: line not read
  FAIL power_area: instances.tsv has no line for 116768 instances of build/flow/5_final.def, first _103115_
  FAIL power_area: build/tests/power_area_bad/unknown_cell.def: instances of unknown cells: sg13g2_a22oi_9 (1)

``make power-area-cases``
keeps this repeatable on tests/cases/power_area, a layout of 17 cells with
a trunk tap, a leaf and a gated leaf, a clock gate, two registers, an SRAM,
a tie net with a buffer, a hold cell and a resized gate, given at two
stages. The small case must print the lines of ``small.expected``, and six
bad inputs must each fail::

  FAIL power_area: build/tests/power_area/truncated_instances.tsv:13: line not read
  FAIL power_area: tests/cases/power_area/unknown_cell.def: instances of unknown cells: sg13g2_nand2_7 (1)
  FAIL power_area: build/tests/power_area/truncated.def:40: ends early, no END NETS
  FAIL power_area: build/tests/power_area/no_such.def is missing or empty
  FAIL power_area: power 0.189 mW from instances.tsv, sign-off's power_mw 0.191 mW, -0.981%, over 0.1%
  FAIL power_area: build/tests/power_area/unread_activity.tcl:3: line not read
  power-area: the small case gives its figures and the six bad ones fail

The target itself failed as it must, once with a wrong line in
``small.expected`` (``the small case printed no ...``) and once with the
good DEF in the place of ``unknown_cell.def`` (``passed unknown_cell,
which it must fail``).

What was not measured
---------------------

- Every saving above is an estimate from this run's per-cell figures, and
  none was tried on a layout. The leaf estimate keeps each leaf's toggles
  and takes the energy per toggle of other leaves, with other loads and
  slews. The gate estimate leaves out the enable logic, the new gated
  trees and the tap tree leaves that would then be gated, and assumes a
  gate open only in the cycles where the data changes.
- Glitch power is left out, as sign-off's activity comes from a run
  without cell delays (its note on the power check).
- One workload run (``test=workload``) at the typical corner is measured.
  A register idle in that run may be busy in another.
- A register's internal power is not split between its clock pin and its
  data.
- Power is measured on the final layout alone, not after each stage.
- The unit of a cell without one in its name is a majority of its
  drivers, which is a choice, not a fact of the RTL.
- ``make power-area`` does not run in ``make ci``, which runs no
  sign-off power check; ``make power-area-cases`` does, and ``make
  signoff`` writes the tables of its own run.

Release 1.2
-----------

Layout run 14, the layout of release 1.2 (``5679e04``), read by ``make
power-area`` with the sign-off folder of its ``--record`` run. The
figures before are run 10's from the tables above.

========================================  =============  =============
figure                                    run 10         run 14
========================================  =============  =============
workload power                            81.156 mW      71.016 mW
clock network                             23.827 mW      18.344 mW
registers                                 37.229 mW      33.259 mW
combinational logic                       8.952 mW       9.019 mW
setup repair buffers                      2.797 mW       2.519 mW
SRAMs                                     6.917 mW       6.917 mW
cell area, LEF sizes                      2,171,810 um2  1,942,290 um2
clock tree buffers                        143,599 um2    67,654 um2
setup repair, added cells                 195,589 um2    105,815 um2
hold cells                                4,124 cells    119 cells
hold cells                                35,689 um2     967 um2
hold cells before SRAM inputs             868            51
registers behind a clock gate             11,736         12,465
placed cells without fill                 130,567        117,295
========================================  =============  =============

- The clock network fell by 5.5 mW. The gated trees' buffers stay
  sg13g2_buf_2 and sg13g2_buf_4 (flow/cts.tcl), so sg13g2_buf_4 is now
  the tree's main cell (3,205 buffers, 6.39 mW) and only 120 sg13g2_buf_16
  are left, 25 of them leaves. The tree takes 76,000 um2 less.
- The registers fell by 4.0 mW, nearly all in the loop unit, whose 729
  registers now sit behind its two new clock gates (design review, P1).
  The SRAMs and the combinational logic are unchanged within 0.1 mW.
- Setup repair added 89,800 um2 less, because every stage now aims at
  sign-off's reading with a margin of its own instead of 15% and the
  coupling push. The recovery stage gave back 13,700 um2 more by sizing
  3,499 cells down.
- Hold repair put in 119 cells, against 4,124. Under sign-off's reading
  the test modes ask for no hold cells of their own, and no end that meets
  its margin is padded any more.
- What stays on the table: 2,949 registers are still outside every gate,
  and their data changes in under 5% of the cycles for 12.8 mW of their
  internal power in groups with an enable in the RTL, the largest the
  register file's settings, the stacker slices' stack data and rates, and
  the notch bank (tables of run 14's ``make power-area``). 1,780 repair
  buffers on tie nets (12,084 um2) feed the reset pins of registers
  without a reset. Both are left for a later release.

