Ratline-MIMO integration notes
==============================

Ratline-MIMO is delivered as one hard block, ``ratline``, about
641.952 x 403.200 um in ASAP7 (run ratline_place2), with the front end and four lanes inside it. You
place it with the sample stream arriving on the west and the LLR stream
leaving on the east. The register port, the clocks, the resets and the scan
enable enter on the north edge, above the block's spine. This is the first
version of these notes. Figures that depend on the routed block on its
current outlines are not measured yet, and the sections below say which.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Where on the edge
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - M6
     - Spread over the band tracks along the front end's height
   * - ``scan_in[7:0]``
     - west
     - M6
     - On the band tracks nearest the front end's own ``scan_in`` pins
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - M6
     - Spread over the band tracks along the lane array's height
   * - ``scan_out[7:0]``
     - east
     - M6
     - One in each eighth of the lane array's height, chain 0 in the south
       and chain 7 in the north
   * - ``clk``, ``clk_ctrl``, ``rst_n``, ``rst_ctrl_n``, ``scan_en``,
       ``s_axil_*``
     - north
     - M7
     - Above the spine, on M7 tracks clear of the block's M7 supply straps

The block routes its signals up to M7. M8 and M9 carry only its supply
mesh. Pin shapes are 0.4 um long and 0.032 um wide. The ports and their
functions are in the interface specification, section Ports.

M6 bands
--------

Inside the block, the partitions keep the lowest 30 of every 90 M6 tracks
free for the block's top level: a band of 1.92 um in every 5.76 um,
counted from the bottom edge. Every partition stands on a multiple of
5.76 um, so the bands line up across the block, and the west and east pins
sit on band tracks. Over a partition the top level routes horizontally
only in these bands and vertically only on M7. The bands are internal to
the block, and you need them only to find the pins' heights: every M6 pin
lies between ``5.76 k`` and ``5.76 k + 1.92`` um above the block's bottom
edge, for some whole number ``k``.

Port budgets
------------

Each budget is the share of the cycle that the chip may use outside the
block, counted from the mean clock arrival at the block's registers. An
input may arrive at its pin up to that long after the clock edge, and an
output's path outside may take up to that long before the next edge. The
minimum is 0 on every port. The block's own constraints
(``constraints/ratline_func.sdc`` and ``constraints/ratline_shift.sdc``)
drive every input from a ``BUFx4_ASAP7_75t_L`` and load every output with
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``s_axis_*``, in and out
     - ``clk``
     - 360 ps
     - 3 ns
   * - ``m_axis_*``, in and out
     - ``clk``
     - 440 ps
     - 3 ns
   * - ``s_axil_*``, in and out
     - ``clk_ctrl``
     - 850 ps
     - 3 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 463 ps, half the period (``scan_en`` is held at 0)
     - 3 ns (``scan_en`` is held at 1)
   * - ``rst_n``, ``rst_ctrl_n``
     - none
     - at most 925 ps to the synchronisers' first stages, no hold check
     - as functional

Every data input and output is registered next to its pin, the clocks,
resets and scan ports aside.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
   * - ``clk``
     - 925 ps in A0, 889 ps in B0
     - 10 ns
   * - ``clk_ctrl``
     - twice the ``clk`` period, its rising edges on every second rising
       edge of ``clk``
     - 10 ns, in phase with ``clk``

The two clocks are timed together, and their crossings are ordinary paths
of one core period. The skew between the ``clk`` and ``clk_ctrl`` pins must
stay within 20 ps either way. The block's constraints add that skew to the
uncertainty of every crossing, in both directions and both modes.

Clock latency
~~~~~~~~~~~~~

The insertion delay from each clock pin to the block's port registers, as
the routed block of run ``ratline_route10`` gives it (mean over the port
registers, from sign-off's clock check), is listed below. The chip's tree
can balance the block's pins against these figures. The block was routed
on partition views that are not yet signed off, so the figures will move
with the next build.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 730 ps
     - 560 ps
     - 460 ps
   * - ``clk_ctrl``
     - 753 ps
     - 556 ps
     - 439 ps

Resets
------

``rst_n`` resets the core and ``rst_ctrl_n`` the register port. Both are
active low and may be asserted and released at any time, since each is
synchronised by three flops inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First transfer after release, at the latest
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` cycle 5, on ``s_axis``
   * - ``rst_ctrl_n``
     - 8 ``clk_ctrl`` cycles
     - ``clk_ctrl`` cycle 4, on the register port

The cycle in which the pin rises counts as cycle 0. The register port also
waits for the end of the synchronised core reset. The interface
specification, section Resets, gives what each reset clears and what the
ports show during it.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Each chain runs through the front end, then lanes 0 to 3, and then through
the block's own flops of its height band: westward through the lower half
of the band and back eastward through the upper half to its ``scan_out``
pin. Chain 7, the northmost, also holds the ``clk_ctrl`` flops, at the west
end of its band between two lockup latches. On the first routed levels a
chain held 8,313 to 8,319 flops (run ``ratline_route5``). Every scan flop
drives its output inverted, so whether a chain inverts as a whole comes
with the netlist.

Both clocks shift at 100 MHz. ``scan_en`` is also the test enable of every
clock gate. Change it only between shift cycles, and leave at least one
10 ns period between a change and the next clock edge. ``scan_en``,
``scan_in`` and ``scan_out`` are buffered from their pins and never
registered. The block's scan shift simulation checks shifting alone, so
capture is not yet verified (Verification, section Limits of the benches).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid
   * - M9
     - 1.6 um straps at 21.6 um pitch, the block's supply pins
   * - M8
     - 1.6 um straps at 21.6 um pitch, under M9
   * - M7
     - 0.544 um straps at 10.8 um pitch over the whole block, landing on
       the partitions' M6 supply straps

Bring the supplies to the M9 straps from bumps at 50 um pitch. Every point
of the block lies within 10.8 um of an M9 strap of each net.

The static IR drop is budgeted at 5% of the supply. The block takes 3%: 2.0%
in the block's own grid from the M9 pins down, and 1.0% inside each
partition, where a cell sees the top's drop and its partition's together.
The other 2% is left to the package and the chip's grid. The analysis takes
each SRAM at 3 mW and ideal supplies at the M9 pins. The routed block of
run ``ratline_route10`` read 1.47% on VDD and 1.66% on VSS in the block's
own grid, and 2.03% and 2.53% with the partitions' drop added, within the
2.0% and 3% shares; run ``ratline_route11`` read 1.665% at worst in the
block's own grid. At B0 the front end's round ``b0_d`` reads 0.938% (its
round ``b0_c`` read 1.0196% on VSS, at a clock delay buffer on a row end
beside an SRAM, which ``b0_d`` resizes in place).

Timing views for A0 and B0
--------------------------

A0 is timed at 925 ps and B0 at 889 ps. B0 is a timing ECO on A0's routed
databases, so the two revisions share their RTL, floorplan, pins, SRAM
placement and clock tree structure, and differ only in the cells that the
B0 rounds swap to SLVT or resize and in the wires to those cells.

Each revision's views are built by make from the routed databases:
``make handoff`` for A0 and ``make handoff-b0`` for B0, under
``build/handoff/a0`` and ``build/handoff/b0``. Each level gets its GDS, an
abstract LEF, Liberty views at SS, TT and FF, the netlist, the SPEF, and an
SDC for each mode (``func``, ``shift``) that stands alone. Every Liberty
view is written in a session of its own with only its corner loaded, from
the extracted wires and without a driving cell on the clock pins. The B0
views are written from the level's last B0 round with the B0 constraints,
so their clock is 889 ps and their port budgets scale with it. Use the
views of one revision together, since the top's B0 views are written on
the partitions' B0 views.

Only the front end has B0 rounds so far (its last, ``b0_d``, signed off
at 889 ps). ``make -k handoff-b0`` therefore builds the front end's B0 views and
fails on the lane and the top, which have no round yet.

Known deviations
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Asked for
     - Block
     - Reason
   * - Size
     - about 116,000 placed instances (requirements)
     - about 560,000 planned, 562,696 on the first routed levels (run
       ``clean_signoff``)
     - The requirements' sizes were estimates, and the front end and the
       lane came out about three times larger at ``K = 8``
       (implementation plan, section Size and the choice of K).
   * - Shape
     - about twice as wide as tall (requirements)
     - about 642 x 403 um, 1.6
     - A landscape front end would give about 1.8 but leave about
       58,000 um2 of the block empty above and below it (implementation
       plan, section Floorplan).
   * - Scan order
     - the block's own segment first (architecture's plan)
     - the block's own segment last, after lane 3
     - With the block's own flops ahead of the front end, sign-off's equiv
       and rtl checks read the front end's scan inputs as differing from
       the RTL (implementation guide, section Scan).
