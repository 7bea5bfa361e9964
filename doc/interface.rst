Raglan-ELR interface
====================

This is what the block shows at its ports and registers. The function behind them is specified in the Raglan-ELR plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     -
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - north
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     -
     - APB reset, active low, asynchronous
   * - ``fe_valid``
     - in
     - 1
     - west
     - ``clk``
     - a new sample pair is on ``fe_sample_0`` and ``fe_sample_1``
   * - ``fe_sample_0``, ``fe_sample_1``
     - in
     - 16
     - west
     - ``clk``
     - channel samples, two's complement
   * - ``fe_blank``
     - out
     - 2
     - west
     - ``clk``
     - blank flag of each channel
   * - ``fe_gain_step``
     - out
     - 2
     - west
     - ``clk``
     - gain-step flag of each channel
   * - ``meas_valid``
     - out
     - 1
     - east
     - ``clk``
     - a record is on ``meas_data``
   * - ``meas_data``
     - out
     - 96
     - east
     - ``clk``
     - measurement record
   * - ``meas_ready``
     - in
     - 1
     - east
     - ``clk``
     - the timing block takes the record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - ``pclk``
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 16
     - north
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``pclk``
     - read data, valid with ``apb_pready`` in a read's access phase
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - APB3 completion and error
   * - ``scan_mode``
     - in
     - 1
     - north
     -
     - test mode: bypasses the reset synchronizers and the release registers and gives each SRAM's bypass word as its read data; 0 in mission mode
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable; 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - north
     -
     - scan chain ends; chain 15 is clocked by ``pclk``, the others by ``clk``

Front-end port
--------------

``fe_valid`` is high for one cycle with each sample pair, at most once in 30 cycles. The flags of the sample launched on edge ``t`` appear on ``fe_blank`` and ``fe_gain_step`` after edge ``t+3`` and hold until the flags of the next sample replace them, so the front end captures them on edge ``t+4``. The blank flag of channel ``c`` is high when ``|fe_sample_c| > FE_BLANK_LEVEL`` or the sample lies in the window of an interferer in blank mode. The gain-step flag is high when ``|fe_sample_c| > FE_GAIN_LEVEL``.

Measurement link
----------------

``meas_valid`` stays high with the same ``meas_data`` until a record is taken (``meas_valid`` and ``meas_ready`` high on an edge). The record fields are given in the plan (Measurement record). Records of one station leave in the order of their sequence numbers. The order between stations is free. A record is never dropped: a station waits with its window intact while all FIFO entries are full or reserved.

APB
---

The slave follows APB3. A transfer starts on a setup phase (``apb_psel`` high, ``apb_penable`` low), or on ``apb_psel`` and ``apb_penable`` high with no transfer in progress (an access phase whose setup phase fell in the slave's reset). It completes with ``apb_pready`` high, after at least four ``pclk`` cycles because each access crosses to the core and back. ``apb_pslverr`` is high with ``apb_pready`` for an address that is not in the map, for a write to a read-only register, and for every access while the core is in reset. Read data of an erroring access is 0.

Register map
------------

Addresses are byte addresses of 32-bit words. Bits that a table does not name read as 0 and ignore writes. Registers marked "shadow" are written to a shadow copy, read back from it, and act only after a commit (see the plan, Settings and commits). Other read-write registers act from the next sample on. A write acts from the first sample accepted after its transfer completes. Samples accepted during the transfer, or less than 30 cycles before its setup phase, may also see it.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 31:8 ``0x454C52``, 7:0 ``LANES``
     -
     - block identity and lane count
   * - 0x0004
     - ``STATUS``
     - RO
     - 7:0 busy, 11:8 FIFO level, 12 correlator running
     - 0
     - busy bit ``s`` is high while station ``s`` has an update pending or running
   * - 0x0008
     - ``FE_BLANK_LEVEL``
     - RW
     - 15:0
     - 0xFFFF
     - blank threshold on ``|x|``
   * - 0x000C
     - ``FE_GAIN_LEVEL``
     - RW
     - 15:0
     - 0xFFFF
     - gain-step threshold on ``|x|``
   * - 0x0010
     - ``NOTCH_CTRL``
     - RW
     - 3:0 enables of channel 0's sections, 7:4 channel 1's, 8 channel 0 adapts, 9 channel 1 adapts, 19:16 ``MU``
     - 0
     - notch sections and adaptation
   * - 0x0014
     - ``NOTCH_RHO``
     - RW
     - 14:0
     - 0
     - pole radius, Q0.15
   * - 0x0018
     - ``LOOP_QOFF``
     - RW
     - 5:0
     - 12
     - offset of the in-phase value after the centre, 0 to 47; larger values are stored as 47; an update takes the value that stands when it starts
   * - 0x001C
     - ``COMMIT``
     - RW
     - 7:0 stations, 9:8 interferers
     - 0
     - a 1 written requests a commit; reads give the commits still waiting
   * - 0x0020 + 4 (4c + k)
     - ``NOTCH_COEF``
     - RW
     - 15:0
     - 0
     - coefficient ``a`` of section ``k`` of channel ``c``, Q2.14; reads give the adapted value

Interferers
~~~~~~~~~~~

Interferer ``i`` (0 or 1) has its registers at 0x0040 + 0x20 i.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - meaning
   * - 0x00
     - ``XR_CTRL``
     - RW shadow
     - 0 enable, 1 subtract (0 blanks), 2 ninth pulse, 3 parity of the first group
     - mode
   * - 0x04
     - ``XR_GRI``
     - RW shadow
     - 18:0
     - group repetition interval in samples
   * - 0x08
     - ``XR_SPACING``
     - RW shadow
     - 18:0
     - pulse spacing in samples
   * - 0x0C
     - ``XR_CODES``
     - RW shadow
     - 8:0 A code, 24:16 B code
     - bit ``i`` is pulse ``i``; 1 is a plus pulse
   * - 0x10
     - ``XR_RATE``
     - RW shadow
     - 31:0
     - rate offset, 2^-32 sample a sample
   * - 0x14
     - ``XR_START``
     - RW shadow
     - 18:0
     - timebase position loaded at the commit
   * - 0x18
     - ``XR_SCALE0``
     - RW
     - 15:0 ``AC_0``, 31:16 ``AS_0``
     - channel 0 amplitude times cosine and sine of phase, Q1.15
   * - 0x1C
     - ``XR_SCALE1``
     - RW
     - 15:0 ``AC_1``, 31:16 ``AS_1``
     - the same for channel 1

Stations
~~~~~~~~

Station ``s`` (0 to 7) has its registers at 0x0100 + 0x40 s.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - meaning
   * - 0x00
     - ``ST_GRI``
     - RW shadow
     - 18:0
     - group repetition interval in samples; 0 stops the timebase
   * - 0x04
     - ``ST_SPACING``
     - RW shadow
     - 18:0
     - pulse spacing in samples
   * - 0x08
     - ``ST_CODES``
     - RW shadow
     - 7:0 A code, 15:8 B code, 16 parity of the first group
     - phase codes
   * - 0x0C
     - ``ST_DEPTH``
     - RW shadow
     - 12:0
     - groups a stack, 1 to 4,096; 0 disables the station
   * - 0x10
     - ``ST_RATE``
     - RW shadow
     - 31:0
     - base rate offset, 2^-32 sample a sample
   * - 0x14
     - ``ST_START``
     - RW shadow
     - 18:0
     - timebase position loaded at the commit
   * - 0x18
     - ``ST_SCALE``
     - RW shadow
     - 4:0
     - right shift of the window sums to 24 bits
   * - 0x1C
     - ``ST_GAINS``
     - RW shadow
     - 4:0 ``KP``, 9:5 ``KI``, 14:10 ``KPE``, 19:15 ``KIE``, 24:20 ``ERR_SHIFT``
     - loop gains as right shifts
   * - 0x20
     - ``ST_TB``
     - RO
     - 18:0
     - timebase integer position ``T``
   * - 0x24
     - ``ST_STATE``
     - RO
     - 2:0 state, 16:4 groups of the current stack whose windows have all closed, held until the next stack starts; 0 after a commit
     - state 0 disabled, 1 waiting for a boundary, 2 stacking, 3 update pending, 4 update running

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - word ``n``
   * - 0x4000 + 4 n
     - ``KERNEL``
     - RW
     - 15:0 cycle tap, 31:16 envelope tap
   * - 0x5000 + 4 n
     - ``REPLICA0``
     - RW
     - 15:0 ``I``, 31:16 ``Q`` of interferer 0's envelope
   * - 0x5400 + 4 n
     - ``REPLICA1``
     - RW
     - the same for interferer 1

Every other address gives an error.

SRAM test bypass
^^^^^^^^^^^^^^^^

While ``scan_mode`` is 1, the read data of every SRAM wrapper is its bypass word, built from the macro's inputs in the same cycle. The capture registers behind the window, replica and kernel SRAMs then load it on a capture edge. While ``scan_mode`` is 0 the read data is the macro's output.

.. list-table::
   :header-rows: 1

   * - read data bit
     - ``scan_mode`` 0
     - ``scan_mode`` 1
   * - 7 to 0
     - ``A_DOUT``
     - ``A_DIN`` XOR ``A_ADDR``, bit for bit
   * - 8
     - ``A_DOUT[8]``
     - ``A_DIN[8]`` XOR ``A_MEN``
   * - 9
     - ``A_DOUT[9]``
     - ``A_DIN[9]`` XOR ``A_WEN``
   * - 63 to 10 (window), 31 to 10 (replica, kernel)
     - ``A_DOUT``
     - ``A_DIN``

The bypass word is formed without a register, so on every clock edge a capture register loads the bypass word of the inputs that its macro holds in the cycle before that edge, where in mission mode it loads the macro's output one cycle after the access. In a capture pattern that word is set by the scan load. With ``scan_mode`` at 1 and ``scan_en`` at 0 the block keeps running its function, and the macros are written as in mission mode. What a unit then takes as read data depends on the inputs that the unit holds in the cycles after its access, which this interface leaves open, with one exception: an APB read of a ``KERNEL``, ``REPLICA0`` or ``REPLICA1`` word returns in bits 31 to 10 bits 31 to 10 of the data word of the same transfer (``apb_pwdata``), which the register file passes to the SRAM's data input for reads as for writes. Bits 9 to 0 of that read, the stacker's sums and the correlator's results are not specified in this state. ``scan_mode`` may change only while ``rst_n`` is low, because it selects where every reset of the core comes from.

Where requests meet
-------------------

- Stacker and correlator on a window SRAM: they never meet. A station stacks no sample between its stack's completion and the writing of its record, and the correlator reads the window only in that time.
- APB and correlator on the kernel SRAM: the APB access waits while an update runs. A pending access is performed before the next update starts, so it waits for one update at most (4,400 cycles at 24 lanes).
- APB and cross-rate unit on a replica SRAM: the APB access takes a cycle in which the unit does not read, and completes within one sample. A write to a word that a window is using in the same sample may reach that sample or the next, so the order is free. Software changes a replica while its interferer is disabled.
- APB and notch bank on ``NOTCH_COEF``: a write is loaded between two samples. While the channel adapts, which sample first uses the written value is free. A read gives the value after some sample within the access.
- APB reads of ``ST_TB``, ``ST_STATE`` and ``STATUS`` give the value at one cycle within the access.
- Two commits of one station before it takes effect merge into one.

Resets
------

``rst_n`` resets the core, which holds every unit but the APB slave. The core enters reset as soon as ``rst_n`` falls, and it leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises. The first edge sets the reset synchronizer's first stage, the second edge its second stage, and the third edge the release registers, which release every register of the core together. The core's registers take their first new values on the fourth edge, which is also the first edge on which a sample can be accepted. When ``rst_n`` rises within the synchronizer's recovery time before an edge, that edge may not count, and the release follows one edge later. The APB slave sees the release through its own synchronizer on the second or third rising edge of ``pclk`` after the fourth ``clk`` edge, and a transfer that starts before then still ends with ``apb_pslverr`` and read data 0. In scan mode ``rst_n`` drives the core's resets directly. While the core is in reset:

- ``fe_valid`` is ignored, and ``fe_blank`` and ``fe_gain_step`` are low.
- ``meas_valid`` is low. The FIFO is emptied, and records in it are lost.
- APB transfers complete at once with ``apb_pslverr`` and read data 0. A write in flight when ``rst_n`` falls may or may not have taken effect before the reset, and is lost if it had not. Such a transfer, a read too, may also complete without ``apb_pslverr``, with read data from before the reset.
- Every register returns to its reset value, every station and interferer is disabled, and sample numbering starts again. SRAM contents survive.

``presetn`` resets the APB slave alone. While it is low, ``apb_pready`` is low and the core runs on. A transfer in progress when ``presetn`` falls is abandoned; if it was a write, it may or may not take effect. A transfer whose phases arrive in the first cycles after ``presetn`` rises waits until the slave is out of reset, and then completes normally, including one whose setup phase fell in the reset. ``rst_n`` and ``presetn`` must each be held low for at least four cycles of both clocks.
