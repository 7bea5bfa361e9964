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
