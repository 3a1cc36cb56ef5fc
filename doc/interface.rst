Ratline-MIMO interface
======================

Ratline-MIMO takes channel estimates and received vectors of up to four
spatial streams on an AXI4-Stream input, and returns 32 six-bit LLRs per tone
on an AXI4-Stream output. Configuration and counters are on an AXI4-Lite
port clocked at half the core rate. This page gives everything that can be
seen at the ports and registers of the top level ``ratline``. The datapath
arithmetic is in the datapath specification, and the partitions' own ports
are in the implementation plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 925 ps in A0 and 889 ps in B0
   * - ``clk_ctrl``
     - 1
     - in
     - 
     - Control clock at half rate. Its rising edges coincide with every second rising edge of ``clk``.
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``rst_ctrl_n``
     - 1
     - in
     - async
     - Control reset, active low
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan enable, also the test enable of every clock gate. Held low in functional mode.
   * - ``scan_in``
     - 8
     - in
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``
     - Scan chain outputs
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - Channel-estimate column or received vector
   * - ``s_axis_tuser``
     - 2
     - in
     - ``clk``
     - Bit 0 set: channel-estimate column. Bit 1 set: first beat of a PPDU.
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - Last data beat of a PPDU
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - 
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - 
   * - ``m_axis_tdata``
     - 192
     - out
     - ``clk``
     - 32 LLRs of one tone
   * - ``m_axis_tuser``
     - 1
     - out
     - ``clk``
     - First LLR word of a PPDU
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last LLR word of a data symbol
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - 
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - 
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``clk_ctrl``
     - Byte address; bits 1 and 0 are ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
     - ``clk_ctrl``
     - 
   * - ``s_axil_wdata``
     - 32
     - in
     - ``clk_ctrl``
     - 
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``clk_ctrl``
     - Byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
     - ``clk_ctrl``
     - 
   * - ``s_axil_bresp``
     - 2
     - out
     - ``clk_ctrl``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
     - ``clk_ctrl``
     - 
   * - ``s_axil_araddr``
     - 12
     - in
     - ``clk_ctrl``
     - Byte address; bits 1 and 0 are ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
     - ``clk_ctrl``
     - 
   * - ``s_axil_rdata``
     - 32
     - out
     - ``clk_ctrl``
     - 
   * - ``s_axil_rresp``
     - 2
     - out
     - ``clk_ctrl``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
     - ``clk_ctrl``
     - 

Every input and output except the clocks, resets and scan ports is
registered next to its pin. Both streams follow the AXI4-Stream handshake: a
beat moves in a cycle where ``tvalid`` and ``tready`` are both high. The
AXI4-Lite port follows the AXI4-Lite handshakes, with no protection signals.

Input stream
------------

A PPDU arrives as a preamble of channel-estimate columns followed by data
symbols of received vectors. The tone count ``T`` is set by the ``TONES``
register and is a multiple of 4 from 4 to 1024 (996 for an 80 MHz segment).

.. list-table::
   :header-rows: 1

   * - Beat
     - ``s_axis_tuser``
     - Count
     - Content
   * - First column of the PPDU
     - ``2'b11``
     - 1
     - Tone 0, column 0
   * - Other columns
     - ``2'b01``
     - ``4T - 1``
     - Tone ``t``, column ``c`` in the order ``t = 0 .. T-1``, and ``c = 0 .. 3`` within each tone
   * - Received vectors
     - ``2'b00``
     - ``T`` per data symbol
     - Tone ``t = 0 .. T-1`` of each symbol in turn

A column carries the channel estimate ``h[a][c]`` of stream ``c`` at receive
antenna ``a``. A received vector carries the sample ``y[a]`` of each antenna.
Both use the same layout and the same scale: antenna ``a`` has its in-phase
part in bits ``24a+11 .. 24a`` and its quadrature part in bits
``24a+23 .. 24a+12``, as 12-bit two's complement. Bits 127 to 96 are ignored.
Channel estimates are those of a unit-power constellation point, so that
``y = H x + n`` holds in sample units with ``x`` at unit average power.

``s_axis_tlast`` on a received vector marks the last data beat of the PPDU.
On any other beat it is ignored.

The input stage accepts every beat and acts on it as follows.

.. list-table::
   :header-rows: 1

   * - State
     - Beat
     - Action
   * - Waiting for a PPDU (after reset, and after ``tlast``)
     - First column
     - Copies the settings, starts the PPDU's preamble
   * - Waiting for a PPDU
     - Any other
     - Dropped and counted in ``ERRORS``
   * - Preamble
     - Next column
     - Taken
   * - Preamble
     - First column
     - The unfinished PPDU is closed with no data symbols, and a new PPDU starts
   * - Preamble
     - Received vector, or ``tuser = 2'b10``
     - Dropped and counted
   * - Data
     - Received vector
     - Taken. With ``tlast`` the PPDU is complete.
   * - Data
     - First column
     - The PPDU is closed, and a new PPDU starts
   * - Data
     - Other column, or ``tuser = 2'b10``
     - Dropped and counted

A PPDU that is closed in the middle of a data symbol, by ``tlast`` or by the
next PPDU's first column, has the rest of that symbol filled with zero
vectors, so that every data symbol has ``T`` tones. Each filled vector is
counted in ``ERRORS``, and the input stage takes no beat while they are
inserted. Their LLRs are sent like any others. A PPDU that the next first
column closes at a symbol boundary is complete, and nothing is filled or
counted. A PPDU whose preamble is cut short has no data symbols, and its LLRs
never appear. ``s_axis_tlast`` on a dropped beat has no effect.

The PPDU's settings (``CONFIG``, ``LLR_SCALE`` and ``TONES``) are copied in
the cycle of its first column's handshake on ``s_axis``, even when the column
then waits inside the block. A register write that lands later takes effect
at the next PPDU. The values copied are those held by the registers in that
cycle, so a write whose update lands on the same ``clk`` edge as the
handshake is not seen by that PPDU.

``s_axis_tready`` is low while the core is in reset. It falls once the input
buffer's three entries are full while the front end's buffers are full, while
filled vectors are inserted, or while a new PPDU's first column waits for the
previous preamble's QR.

Output stream
-------------

Each data vector gives one 192-bit LLR word, and words leave in the order in
which their vectors arrived: tone order within a symbol, symbols in order,
PPDUs in order. The word holds 32 LLRs. LLR ``n`` of stream ``q`` (``n`` from
0 to 7) is in bits ``6i+5 .. 6i`` with ``i = 8q + n``, as six-bit two's
complement from -31 to +31. A positive LLR favours bit value 0.

For a stream with ``2m`` bits per symbol (QPSK ``m = 1``, 16-QAM 2, 64-QAM 3,
256-QAM 4), LLRs 0 to ``m-1`` belong to the in-phase bits, most significant
first, and LLRs ``m`` to ``2m-1`` to the quadrature bits. The bits of each
real dimension are the Gray code of the PAM level, as in IEEE 802.11. LLRs
beyond ``2m``, and all LLRs of an absent stream, are 0.

``m_axis_tuser`` is high on the first word of each PPDU, and ``m_axis_tlast``
on the last word of each data symbol. ``m_axis_tvalid`` is low while the core
is in reset. With ``m_axis_tready`` low the detector stalls without loss, and
``s_axis_tready`` falls once the buffers behind the output are full.

Throughput and latency
----------------------

From the second data symbol of a PPDU on, with ``m_axis_tready`` high and the
input kept full, one LLR word leaves every ``K`` cycles (``K = 8``, 135 M
words/s at 1.08 GHz). The first data symbol leaves at one tone every 12 cycles
at the slowest, the QR's pace. A tone's LLR word leaves a lane at most ``8K +
40`` cycles after the lane accepts its vector.

Registers
---------

All registers are 32 bits wide on the ``clk_ctrl`` side. Reserved bits read
as 0 and ignore writes. ``s_axil_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D_0100
     - Block identifier and revision
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_03FF
     - [1:0] ``NSS_M1``, streams less one. [9:2] ``MOD``, two bits for stream ``q`` at ``[2q+3:2q+2]``: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM.
   * - 0x008
     - ``LLR_SCALE``
     - RW
     - 0x0000_0100
     - [11:0] ``SCALE``, the LLR per metric unit in units of 2^-12
   * - 0x00C
     - ``TONES``
     - RW
     - 0x0000_00F8
     - [7:0] ``TONES_M4``, ``T/4 - 1``. The reset value gives 996 tones.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, the input stage is inside a PPDU or vectors or LLR words are in flight
   * - 0x014
     - ``PPDUS``
     - RO
     - 0
     - First columns taken by the input stage, modulo 2^32
   * - 0x018
     - ``WORDS``
     - RO
     - 0
     - LLR words sent, modulo 2^32
   * - 0x01C
     - ``ERRORS``
     - RO
     - 0
     - Beats dropped plus zero vectors filled, modulo 2^32

Streams ``q`` with ``q > NSS_M1`` are absent, whatever ``MOD`` holds for them.
An access to any other offset returns SLVERR, reads 0 and writes nothing. A
write to a read-only register returns OKAY and changes nothing.

The write and read channels are independent. A write takes an address and a
data beat, in either order or together, and answers on B one ``clk_ctrl``
cycle later at the earliest. A read answers on R one ``clk_ctrl`` cycle after
its address at the earliest. One write and one read may be outstanding at a
time, and a new address is not accepted until the previous response has been
taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write while a PPDU is in flight
     - The PPDU keeps the settings copied at its first column. The write applies from the next first column accepted after the register has changed.
   * - Counter read while it counts
     - The value is the counter's on the ``clk`` edge E that coincides with the ``clk_ctrl`` edge on which the read address is accepted. ``WORDS`` counts the ``m_axis`` handshakes on edges up to E - 2. ``PPDUS`` and ``ERRORS`` count an event in the cycle after the input stage acts on its beat, which can be many cycles after the beat's handshake while earlier beats are held.
   * - Read and write of one register together
     - The read returns the value before the write. A write lands on the ``clk_ctrl`` edge that raises its B response. A read whose address is accepted on that edge or later returns the new value, and one accepted earlier the old value.
   * - QR writes and rotator reads of one angle-memory bank
     - The rotator's read is taken, and the write waits for the next free cycle. Both orders give the same data, because a tone is read only once it is written.
   * - Input writes and rotator reads of one vector-buffer bank
     - The rotator's read is taken, and the input stalls for that cycle.
   * - R words of a new PPDU against vectors of the last one
     - A lane gets a new PPDU's settings and R words only once every LLR word of the previous PPDU has left its merge register. The QR writes a tone's rotations only after the rotator has read that tone for the last time in earlier PPDUs.
   * - R-memory write and read in a lane
     - The write is taken and the read follows in the next cycle.

Resets
------

``rst_n`` resets the core: the front end, the lanes, the distribution, the
merge, the output stage and the counters. It is synchronised by three flops in
the ``clk`` domain and then registered once more at the top and once inside
each partition. Its minimum length is 16 ``clk`` cycles: 3 for the
synchroniser, 2 for the top and partition registers, 1 for the clock gates'
latches and 1 for the edge that clears the flops. The rest is margin for up
to two further register stages that a partition may add to drive the reset's
fan-out. Every flop that must clear has a synchronous reset, so one edge with
the reset seen is enough, and no pipeline needs flushing.

``rst_ctrl_n`` resets the control domain: the AXI4-Lite interface and the
configuration registers, which return to their reset values. It is
synchronised by three flops in the ``clk_ctrl`` domain. Its minimum length is
8 ``clk_ctrl`` cycles.

Every control output is known from the first edge with the reset seen:
``m_axis_tuser`` and ``m_axis_tlast`` are low after a core reset, and
``s_axil_bresp`` and ``s_axil_rresp`` are OKAY after a control reset, until
the first word or response replaces them. Data outputs (``m_axis_tdata``,
``s_axil_rdata``) have no reset and are defined only while their valid is
high.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Stream ports
     - AXI4-Lite port
     - State
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` low. Data in flight is lost.
     - Ready signals low until the synchronised core reset has ended, so no access is accepted. An access that was accepted before completes.
     - Registers keep their values. Counters clear. After the reset the input stage waits for a first column.
   * - ``rst_ctrl_n`` alone
     - Traffic continues with the settings already copied. A PPDU that starts during the reset copies the reset values.
     - Ready and valid signals low. An access in flight is lost, with no response.
     - Registers return to their reset values.
   * - Both
     - As for ``rst_n``
     - As for ``rst_ctrl_n``
     - Both

The ports that a reset closes accept no transfer later than 10 ``clk``
cycles after its pin falls. A transfer accepted before then is in flight.

After a reset ends, the first access or beat is accepted in the first cycle in
which the synchronised reset is released at the port's register, at most 5
``clk`` cycles (core) or 4 ``clk_ctrl`` cycles (control) after the pin rises,
and the register port after ``rst_n`` alone at most 5 ``clk_ctrl`` cycles
after the pin rises. The core reset reaches the ``clk_ctrl`` domain through
one flop timed as an ordinary path.
