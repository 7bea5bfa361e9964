SRAM cones under scan
=====================

The eleven SRAMs are outside the 16 scan chains, and their BIST ports are
tied inside the block. A pattern generator therefore sees every ``A_DOUT``
bit as unknown, and logic whose every path ends at an SRAM input can't be
observed at capture. This record measures both on the closure layout
(layout run 8, ``7270b60``). The design is unchanged.

Method
------

``make sram-cones`` reads the final netlist as it stands
(``build/flow/5_final.v``) and takes each cell's pin directions, registers,
clock gates, SRAMs and physical-only cells from the slow Liberty files of
the Makefile (``SLOW_LIBS``). It walks back from every sink and forward
from every source through the combinational cells, and counts:

- Input cones are the gates, buffers and tie cells whose every fanout
  path ends at SRAM input pins, with no path to a register, a clock gate
  or a primary output.
- Registers are counted in an input cone when their functional fanout ends
  only at SRAM inputs. Every register's Q also reaches the next register's
  scan input, so the scan path is left out of this count.
- X cones are the gates fed only from ``A_DOUT`` before the next register,
  and the scan registers whose data pin they feed. Cells fed partly from
  ``A_DOUT`` are counted apart.
- Stuck-at sites are the connected pins of the counted cells, two faults a
  pin before fault collapsing. An X cone register adds its data pin alone.

Fill cells and the antenna diode are left out, as are the SRAMs and the
260 clock gates. ``--list`` writes every counted cell with its cone
(``build/flow/reports/sram_cones/cells.tsv``).

Figures
-------

The netlist is ``5_final.v`` of the release build of layout run 8 (sha256
``874eedd3``), copied into the build folder. ``make -n sram-cones``
showed no stage to rebuild. The logic netlist of the views gave the same
counts, with no physical cells to leave out. The run took 10 s::

  SRAMs: 3 x RM_IHPSG13_1P_256x32_c2_bm_bist, 8 x RM_IHPSG13_1P_256x64_c2_bm_bist
  left out: 109076 physical cells, 260 clock gates, 11 SRAMs
  SRAM outputs reach 0 clock gates, 0 SRAMs and 0 primary outputs
  stuck-at sites (cell pins, two faults each): 431499 in all, 3930 in input cones, 664 in X cones, 1.06% together
  sram_cones: 11 SRAMs, input cones 880 gates and buffers with 1978 tie cells, X cones 608 scan registers with 28 gates and buffers

.. list-table::
   :header-rows: 1

   * - cells
     - in the netlist
     - input cones
     - X cones, fed only from SRAMs
     - 256x32, input and X
     - 256x64, input and X
   * - scan registers
     - 15,414
     - 50 (0.32%)
     - 608 (3.94%)
     - 42, 96
     - 8, 512
   * - gates
     - 71,404
     - 64 (0.09%)
     - 0
     - 0, 0
     - 64, 0
   * - buffers and inverters
     - 36,817
     - 816 (2.22%)
     - 28 (0.08%)
     - 116, 28
     - 700, 0
   * - tie cells
     - 1,980
     - 1,978
     - 0
     - 330, 0
     - 1,648, 0

No cell is fed partly from ``A_DOUT``, and every cell has an observed or an
SRAM load. The 125,875 standard cells counted here and the antenna diode
make the 125,876 placed cells of run 8.

The cones are these:

- The 50 registers are the kernel SRAM's address, data, enable and write
  registers (42) and the correlator's window address (8). They are shifted
  and captured like any other. Only their branches to the SRAMs go
  unobserved.
- The 64 gates are the window SRAMs' address select, eight bits on each of
  the eight.
- Of the 816 buffers and inverters, 432 are hold buffers and 309 are
  repair buffers that the layout steps put on SRAM inputs, 6 are the SRAM
  clock feed buffers, and 69 come from synthesis.
- The tie cells hold ``A_DLY``, ``A_BM`` and the BIST pins. Two of them
  feed other logic.
- The 608 X cone registers are the capture registers of every ``A_DOUT``
  bit (512 for the windows, 64 for the replicas, 32 for the kernel). The
  28 buffers sit between the kernel SRAM and its capture registers. No
  gate lies between an SRAM and a register, as the plan asks.

Of 431,499 pin sites, 4,594 (1.06%) lie in the cones. Without the tie
cells, whose outputs are constants in any case, the share is 0.61% (2,616
of 429,519).

Failing inputs
--------------

The script exits 1 with a ``FAIL`` line on a netlist it can't parse, on a
cell that the Liberty files don't classify and on a netlist without SRAMs.
On the netlist of run 8 cut at 10,000,000 bytes, and on the same netlist
with one ``sg13g2_a22oi_1`` renamed ``sg13g2_a22oi_9`` (``make sram-cones
SRAM_CONES_NETLIST=...``)::

  FAIL sram_cones: build/tests/sram_cones_bad/truncated.v:348351: netlist ends early
  FAIL sram_cones: cells not classified from the Liberty files: sg13g2_a22oi_9 (1)

``make sram-cones-cases`` keeps this repeatable on tests/cases/sram_cones.
``small.v`` holds one SRAM with an address gate and buffer, a capture
buffer and register, a gate fed partly from ``A_DOUT`` and a gate observed
at a primary output, and must give its counts exactly. ``small.v`` cut
inside the SRAM instance, ``unknown_cell.v`` and ``no_sram.v`` must each
fail::

  FAIL sram_cones: build/tests/sram_cones/truncated.v:42: netlist ends early
  FAIL sram_cones: cells not classified from the Liberty files: sg13g2_nand2_7 (1)
  FAIL sram_cones: no SRAM in the netlist
  sram-cones: counts the small case and fails the three bad ones

The target itself failed as it must, once with a wrong expected line for
the small case (``small case miscounted``) and once with ``small.v`` put in
the place of ``unknown_cell.v`` (``passed ... which it must fail``).

What the estimate leaves out
----------------------------

- It is structural. No pattern generator was run, so the figures are cells
  and pin sites, not classified faults, and redundant faults are not found.
- Constants are not carried through the logic. Paths blocked by
  ``scan_mode`` at 1 or ``scan_en`` at 0 in capture, or by the tied BIST
  pins, count as observed.
- A pattern generator that models the SRAMs (a write, then a read) could
  test part of both cones. That was not tried.
- The X cones are counted for one capture clock. A second capture would
  carry the unknown values on from the capture registers.
- The SRAM pins and arrays are not counted. A register wired straight to an
  SRAM pin adds no site, because its branch to the SRAM is the SRAM's pin.
- Neither ``make sram-cones`` nor its cases run in ``make ci``.

Release 1.1 layouts
-------------------

``make sram-cones`` on the final netlists of the two builds of release 1.1:

===============================  ==============  ==============  ==============
Cells                            Run 8           Run 9           Run 10
===============================  ==============  ==============  ==============
Input cones, scan registers      50              50              50
Input cones, gates               64              64              64
Input cones, buffers, inverters  816             1,181           1,159
Input cones, tie cells           1,978           1,978           1,978
Output cones, scan registers     608             608             608
Output cones, buffers            28              29              66
Stuck-at sites in the cones      4,594 (1.06%)   5,326 (1.22%)   5,356 (1.21%)
===============================  ==============  ==============  ==============

The input cones hold more buffers than on run 8, and the repair after the
tree put in more hold buffers (1,147 on run 10 against 606 on run 8), now
that it sees the scan modes too. The new buffers in the cones were not
traced one by one.

scan_mode held at 1 (release 1.3)
---------------------------------

Release 1.3 adds an SRAM test bypass to both SRAM wrappers. With
``scan_mode`` at 1 the read data is the macro's ``A_DIN`` with
``A_ADDR[7:0]`` XORed into bits 7 to 0, ``A_MEN`` into bit 8 and ``A_WEN``
into bit 9. In the ECO's netlist every ``A_DOUT`` bit drives leg ``A0`` of a
new ``sg13g2_mux2_1``, leg ``A1`` is the ``A_DIN`` net or an
``sg13g2_xor2_1`` output, and the select comes from a buffer tree on the
``scan_mode`` port. ``scan_mode`` is 1 in every scan pattern, in shift and
in capture.

Read by the method above, the bypass looks better than it is. Each mux is
fed partly from a known value, so no X cone is left, and the selects, the
``A0`` legs and the buffer tree count as tested. We changed the estimate to
hold ``scan_mode`` at 1 as a pattern generator does.

Held ports
~~~~~~~~~~

- ``make sram-cones`` holds the input ports of ``SRAM_CONES_CONSTANTS``
  (``scan_mode=1`` by default) at their level. The held ports, the tie
  cells and literal constants are carried through every combinational cell
  by its Liberty function.
- A gate input is blocked when no value of the gate's other inputs lets a
  change on it reach an output. A path through a blocked input is not
  observed, and an SRAM output whose every path is blocked is no unknown
  source.
- Three kinds of site are added to the cones: pins whose net a held port
  fixes (the selects and the buffer tree), blocked inputs (the ``A0`` legs),
  and every pin of a gate whose every path ends at a blocked input. Each
  pin counts two faults, as before.
- Pins that tie cells alone fix are counted as before, because the fault
  opposite the tied level can be tested. They are 12,215 pins outside the
  cones on both netlists below, mostly the ``RESET_B`` pins tied high on the
  8,576 registers without reset and the 1,785 repair buffers on tie nets.
- Registers and clock gates are sinks, as before. Their own functions are
  not evaluated, and ``scan_en`` is not held, since it changes between
  shift and capture.

With no port held, the script gives the counts of the earlier method: 333
gates and buffers with 1,978 tie cells, 608 registers with 6 buffers and
3,456 sites on release 1.2's netlist, as on run 14.

Before and after
~~~~~~~~~~~~~~~~

The netlists are release 1.2's final netlist as rebuilt in the build folder
(``build/flow/5_final.v``, sha256 ``ffe5bb76``) and release 1.3's final netlist
(``build/eco/flow/5_final.v``, sha256 ``b4371aaf``, the same in the
release run's build). Each run took about
10 s. On release 1.2's netlist, with ``scan_mode`` at 1::

  SRAM output bits with a sensitized path to a register or output: 608 of 608 connected
  stuck-at sites (cell pins, two faults each): 414101 in all, 2836 in input cones, 620 in X cones, 10 fixed or blocked by constants, 0.84% together
  sram_cones: constants fix 8 pins and block 2, untested stuck-at sites 3466 of 414101 (0.84%)

On the ECO's netlist, with ``scan_mode`` at 1::

  SRAM output bits with a sensitized path to a register or output: 0 of 608 connected
  stuck-at sites (cell pins, two faults each): 417271 in all, 2044 in input cones, 0 in X cones, 1410 fixed or blocked by constants, 0.83% together
  sram_cones: constants fix 800 pins and block 610, untested stuck-at sites 3454 of 417271 (0.83%)

.. list-table::
   :header-rows: 1

   * - cells and sites
     - release 1.2, ``scan_mode`` free
     - release 1.2, ``scan_mode`` at 1
     - ECO, ``scan_mode`` free
     - ECO, ``scan_mode`` at 1
   * - input cones, scan registers
     - 50
     - 50
     - 0
     - 0
   * - input cones, gates and buffers
     - 333
     - 333
     - 33
     - 33
   * - input cones, tie cells
     - 1,978
     - 1,978
     - 1,978
     - 1,978
   * - X cones, scan registers and buffers
     - 608 and 6
     - 608 and 6
     - 0, with 608 registers, 608 muxes and 6 buffers fed partly
     - 0
   * - cells fixed by ``scan_mode``
     - 0
     - 3 buffers
     - 0
     - 95 buffers
   * - pins fixed and blocked
     - 0
     - 8 and 2
     - 0
     - 800 and 610
   * - untested stuck-at sites
     - 3,456 of 414,101 (0.83%)
     - 3,466 of 414,101 (0.84%)
     - 2,044 of 417,271 (0.49%)
     - 3,454 of 417,271 (0.83%)

On release 1.2 the held port fixes the two reset synchronizer muxes'
selects, blocks their other legs, and leaves the two synchronizers' second
registers without a functional load.

The bypass moves the untested share from 0.84% to 0.83%. It takes 1,412
sites out of the cones (792 in the input cones, the 608 capture registers'
data pins and 6 buffers), and adds 1,400 of its own: 608 selects, 608
``A0`` legs and the 92 buffers of the select tree. The input cones keep the
tie cells, 27 buffers on the SRAM clocks and 6 on ``A_REN``, which the
bypass doesn't reach. On run 10's cones the bypass was expected to take
the share from 1.21% to about 0.8%. Release 1.2's layout puts far fewer
buffers on SRAM inputs (269 in the input cones, against 1,159 on run 10),
so its own share is already 0.84%. Read with ``scan_mode`` free, the ECO's
netlist gives 0.49%, which counts the blocked paths as observed.

The patched RTL's synthesized netlist (``build/eco/synth/raglan_elr.v``,
sha256 ``feb25a71``), where synthesis built some of the muxes from NAND,
AOI and OAI gates, gives 0 of 608 SRAM output bits observed with
``scan_mode`` at 1 and 608 with it free, so the constant blocks the same
legs there.

Bypass case
~~~~~~~~~~~

``tests/cases/sram_cones/bypass.v`` holds one SRAM, an ``A_DOUT`` bit
through a mux whose ``A1`` is ``A_DIN[0]`` XOR ``A_ADDR[0]`` and whose
select is a buffer on ``scan_mode``, and a second ``A_DOUT`` bit without a
bypass. With ``scan_mode`` at 1 it must give exactly 1 inverter and 2 tie
cells in the input cones, 1 register and 1 buffer in the X cones, and 11 of
43 sites untested. Four of them are the constant's: the select buffer's
two pins and the mux's select are fixed, and its ``A0`` leg is blocked.
Read with ``scan_mode`` free it must give other counts, and it gives 7 of
43. A constant on no port must fail.
``make sram-cones-cases`` ends::

  sram_cones: constants fix 0 pins and block 0, untested stuck-at sites 7 of 43 (16.28%)
  FAIL sram_cones: constant scan_hold=1 names no input port of bypass
  FAIL sram_cones: build/tests/sram_cones/truncated.v:42: netlist ends early
  FAIL sram_cones: cells not classified from the Liberty files: sg13g2_nand2_7 (1)
  FAIL sram_cones: no SRAM in the netlist
  sram-cones: counts the small and bypass cases and fails the four bad ones

The target failed as it must with a wrong expected line for the bypass
case (``bypass case miscounted``), with ``scan_mode`` held on the read
that must leave it free (``gave the held counts``), and with the constant
dropped from the ``scan_hold`` read (``passed scan_hold=1 on the bypass
case, which it must fail``). ``make sram-cones
SRAM_CONES_CONSTANTS=scan_hold=1`` on the full netlist ends with
``FAIL sram_cones: constant scan_hold=1 names no input port of raglan_elr``
and exit status 2.

Not checked
~~~~~~~~~~~

- A pin fixed by a held port counts both faults. That holds for the
  bypass, where a select stuck at 0 passes the SRAM's unknown word, but a
  reset synchronizer's select stuck at 0 passes a scan register's value and
  could be detected.
- The estimate is still structural. No pattern generator was run on the
  ECO's netlist.
- The ECO's netlist was read once, as it stood when its finish stage had
  run. A later rebuild must be read again.
