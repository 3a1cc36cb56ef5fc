Ratline-MIMO implementation flow
================================

Ratline-MIMO is built in ASAP7 with OpenROAD-flow-scripts, level by level.
The lane and the front end are hardened partitions, and the top places them
as blocks. This guide tells you how to run the flow, and gives the sizes,
budgets and margins that its settings come from.

Running the flow
----------------

Every stage is a make target of the project's ``Makefile``. A stage reruns
when the content of one of its inputs changes (RTL, constraints, the
level's ``config.mk``, the hook scripts, or the stage before it), whatever
the files' dates. Each stage keeps a hash of its inputs in
``build/LEVEL/stamps/STAGE.key``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make lane-synth``, ``lane-floorplan``, ``lane-gplace``,
       ``lane-place``
     - One stage of the lane: synthesis, floorplan, global placement with
       scan stitching, then repair and detailed placement. The same targets
       exist for ``frontend`` and ``ratline``.
   * - ``make lane``
     - The lane through detailed placement, then its report, its checks and
       a picture (``build/lane/lane_place.png``)
   * - ``make ci-flow``
     - The lane through global placement, with the constraint and floorplan
       checks. It fails on an unconstrained endpoint, a query in the SDC
       that matches nothing, an illegal macro, a loose supply pin or a
       floorplan target missed.
   * - ``make early``
     - ``signoff run signoff/LEVEL.toml --early`` for each level, on the
       placed database where there is one, else on the netlist

Results are in ``build/LEVEL/results/asap7/LEVEL/base``: ``1_2_yosys.v``
(netlist), ``2_floorplan.odb``, ``3_3_place_gp.odb`` (global placement) and
``3_place.odb`` (detailed placement with repair). Logs are in
``build/LEVEL/logs``. ``NUM_CORES`` (default 6) sets the threads of every
tool. The picture needs ``xvfb-run`` (Debian package ``xvfb``).

Settings given on make's command line reach the flow and join every
stage's key, so a changed setting reruns the stages. Two of them bound the
repair effort while the RTL is far from its clock: ``TNS_END_PERCENT``
(share of failing endpoints repaired, default 100) and
``RATLINE_REPAIR_ITERATIONS`` (a cap on the placement repair's
iterations), for example::

    make lane-place TNS_END_PERCENT=10 RATLINE_REPAIR_ITERATIONS=600

``make LEVEL-abstract`` writes a placed partition's abstract for the top
(``build/LEVEL/abstract``), and ``make ratline`` runs the top through
placement on those abstracts. Routing and the sign-off targets are not
implemented yet, and their targets say so.

Constraints
-----------

Each level has two sign-off modes and one flow file, all in ps and fF.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/LEVEL_func.sdc``
     - Functional mode: ``clk`` at 925 ps (and ``clk_ctrl`` at 1850 ps at
       the top), ``scan_en`` held at 0
   * - ``constraints/LEVEL_shift.sdc``
     - Scan shift: every clock at 10 ns, ``scan_en`` held at 1, every port
       at 3 ns
   * - ``constraints/LEVEL_flow.sdc``
     - The functional file with ``scan_en`` released, so that the flow sees
       the shift paths and repairs their hold. Paths from ``scan_en`` get ten
       core periods for setup, since it changes only while shifting at
       10 ns, where sign-off times it.

Every mode has 25 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cell and net delays, and 10% on the SRAMs, whose views
are typical only. Inputs are driven by a ``BUFx4`` and outputs carry
10 fF. Every port budget counts from the mean clock arrival at the
registers (``at_mean_arrival``), so that it stays right once the tree is
built. Before the tree it is simply ``-clock clk``.

The top's budgets come from the specification. The partitions' budgets,
derived in the next section, are also given to sign-off as the partitions'
``[[timing.port]]`` entries (inputs and outputs at 555 ps in functional
mode and 3 ns in shift, ``BUFx4`` drivers, 10 fF loads).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``s_axis_*``
     - ``clk``
     - 360 ps
     - 3 ns
   * - ``m_axis_*``
     - ``clk``
     - 440 ps
     - 3 ns
   * - ``s_axil_*``
     - ``clk_ctrl``
     - 850 ps
     - 3 ns
   * - ``scan_*``
     - ``clk``
     - 463 ps (half the period)
     - 3 ns
   * - ``rst_n``, ``rst_ctrl_n``
     - none
     - at most 925 ps to the synchroniser, no hold
     - as functional

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered next to its pin, and so is every top
port. A path across a partition's edge therefore runs from a register on
one side to a register on the other, through the top's wire between them.
The longest such wire runs from the spine to the west edge of the far lane
column, or from the east edge of the near column to the merge strip.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Length
     - Delay at SS
   * - Register clock to output, with 5% derate
     - 
     - 60 ps
   * - Spine or merge strip to the far lane edge (half the spine, one
       lane, two channels)
     - 140 um
     - 
   * - Vertical spread to the north and south lanes
     - 60 um
     - 
   * - Top wire, 200 um on M6 and M7 with four repeaters
     - 200 um
     - 130 ps
   * - Top's share
     - 
     - 190 ps

The partition's share is its port buffer, a short wire to the register next
to the pin, and the setup time (or the clock-to-output and the output
buffer), about 100 ps. The budget gives the outside 60% of the period,
555 ps, on every partition input and output, with a minimum of 0. The
partition then has 925 - 555 - 25 = 345 ps inside, over three times what
it needs, and the top has 555 ps for its 190 ps. The front end's inputs
from the top's port registers and its register fields from the control
domain keep the same budget. The top times the crossings against the
partitions' own views, so the budget only has to leave both sides room.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - The platform's default is the fast corner, which maps for the
       wrong delays.
   * - ``ASAP7_USE_VT``
     - ``LVT SLVT``
     - LVT comes first, so flops and clock buffers are LVT. SLVT is loaded
       for the repairs.
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4``
     - Yosys would map every flop to ``DFFHQx4``, which has no scan twin.
       The list is given on make's command line, because the platform
       overwrites it.
   * - SLVT in synthesis
     - not used
     - ABC maps to LVT alone (SLVT is added to the don't-use list for this
       stage only), so SLVT appears only where the repairs swap it in.
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - The stock full-adder map gives slow carry chains at this clock.
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 925
     - 

Floorplan
---------

Outline
~~~~~~~

The outline is derived from the synthesised area by the pre-floorplan hook.
The area ``A`` counts the cells, with each plain flop at the size of the
scan flop that replaces it, and the macros. For a utilisation ``u`` and a
core height over width ``r``, the core is ``W = sqrt(A / (u r))`` wide and
``r W`` high. The die adds 1.08 um on each side and is rounded to 0.432 um
in x and to the band pitch (5.76 um) in y.

.. list-table::
   :header-rows: 1

   * - Level
     - ``u``
     - ``r``
     - Planned outline
   * - Lane
     - 48%
     - 1.0
     - about 108 x 108 um
   * - Front end
     - 52%
     - 1.5
     - about 137 x 206 um
   * - Top
     - 
     - 
     - about 430 x 236 um

The utilisation counts cells, taps and macros over the core. The planned
lane outline holds 5,600 um2 at 48%: 2,107 um2 of SRAM and about
3,500 um2 of cells. The planned front end holds 11,235 um2 of SRAM and
about 3,500 um2 of cells at 52%.

Macros
~~~~~~

The kit's SRAMs have every pin on their left edge, on M4, so R0 puts the
pins on the west and MY on the east. Both orientations keep the macro's
power rails horizontal.

* The lane's two SRAMs stand back to back on the north edge, 30% of the
  core's width from the west: ``fakeram_256x128`` in R0 with its pins
  towards the input side, and ``fakeram_256x64`` in MY with its pins towards
  the engines. They share a back edge, so no channel is lost between them.
* The front end's eight ``fakeram_256x128`` stand in two rows of four,
  centred on the north and south edges. Each pair is placed MY then R0 with
  a 12 um channel between, so that both pin edges face one channel.

Each macro sits on the placement grid (0.054 um sites, 0.27 um rows), and
its top edge is within one row of the core's edge. Rows stop 3 um from a
macro's sides and 2 um from its top and bottom.

Pins and the M6 bands
~~~~~~~~~~~~~~~~~~~~~

M6 has a pitch of 0.064 um, so 90 tracks take 5.76 um and 30 tracks take
1.92 um. Of every 90 M6 tracks in a partition, the lowest 30 are kept for
the top: a band of 1.92 um in every 5.76 um, counted from the die's bottom
edge. A routing blockage covers each band on M6, except for 1.5 um at each
edge where the partition reaches its pins. The abstract will carry the same
bands as gaps in its M6 obstruction.

A 108 um lane has 18 bands with 540 tracks on each edge. Its 338 west pins
(R bus, vector bus, clock, reset and scan inputs) and 204 east pins (LLR bus
and scan outputs) are spread evenly over those tracks, on M6, so the top
meets them along its bands.

Power
~~~~~

One supply pair, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um straps, 5.4 um pitch
     - 0.12 um straps, 5.4 um pitch
   * - M6
     - a 0.288 um pair every 5.76 um, midway between two bands; these are
       the partition's supply pins
     - the same pairs at the same places over the top's own rows, so the
       bands stay free everywhere
   * - M7
     - 
     - 0.544 um straps at 10.8 um pitch over the whole die, landing on the
       partitions' M6 straps (V6 cuts at 0.34 by 0.08 um pitch, for the
       deck's cut spacing)
   * - M8, M9
     - 
     - a 1.6 um mesh at 21.6 um pitch (V8 cuts at 0.114 um pitch), fed from
       the bumps

The SRAMs' M4 rails meet the M5 straps through a macro grid. The static drop
is split as the limits files give it: 1% inside each partition and 2% at the
top, 3% in all, which leaves 2% of the 5% budget for the package.

The top
~~~~~~~

The top's outline follows from the partitions' abstracts. From west to
east it holds a 5 um strip for the port buffers, the front end, the 20 um
spine, two lane columns and the 12 um merge strip, with an 8 um channel
between each pair of neighbours. Lanes 0 and 1 form the north row and
lanes 2 and 3 the south row, one band pitch (5.76 um) apart, and the front
end is centred beside them. Every partition stands in R0 with its origin
on a multiple of 5.76 um, so that the bands of all partitions line up with
each other and with the top's M6 tracks. With the planned partitions this
gives about 430 x 236 um.

The ``s_axis`` pins are on the west edge on M6, facing the front end. The
``s_axil`` pins, the clocks, the resets and the scan ports are on the north
edge on M7, above the spine. The ``m_axis`` pins are on the east edge on
M6, facing the merge strip.

Abstracts
~~~~~~~~~

A partition's abstract is written from its placed database, one corner a
session with only that corner's libraries loaded (slow, typical and fast),
so that each view keeps its own clock-to-output. The timing views come from the flow SDC with no
driver on the clock, since the model would count the driver into every
arc (the func SDC drops it when ``::views_undriven_clock`` is set). The
LEF obstructs M1 to M5 over the whole block, and M6 everywhere but the
bands and the M6 supply straps, which are the block's supply pins.

Scan
----

Every level has eight chains. After the floorplan, a hook swaps each
``DFFHQNx1``, ``x2`` or ``x3`` for the ``SDFH`` of the same size and
flavour, keeping its name, and ties its SE pin to ``scan_en``. The flops
of the reset synchronisers stay plain. ASAP7's ``SDFH`` has only QN, like
the flop it replaces, so the chains carry inverted data.

After global placement a second hook stitches the chains by location. The
die is cut into eight horizontal stripes of equal flop count, and each
stripe is walked from west to east in 2 um columns of alternating
direction, so that ``scan_in`` (west) feeds a chain's head and ``scan_out``
(east) takes its tail. Each end gets its own buffer at the pin, and the tie
cell that held ``scan_out`` low in the RTL is removed.

At the top, each chain runs from ``scan_in`` through a share of the top's
own flops into the front end's ``scan_in``. The RTL already threads the
partitions' chains from the front end through lanes 0 to 3 to the top's
``scan_out``. The ``clk_ctrl`` flops head chain 7, followed by a lockup
latch (``DLLx1``, open while ``clk_ctrl`` is low), so that the first
``clk`` flop after them never sees its data change at the shared edge.
The top's core flops are shared by height, chain 7 taking the northmost so
that all chains come out about as long.

Placement
---------

Global placement is timing and routability driven. After detailed
placement, a hook repairs setup with a margin of 46 ps (5% of 925 ps)
against the 925 ps constraints, legalises again, and connects the supplies
of every added cell. The margin leaves the 36 ps that the 889 ps revision
needs, plus 10 ps for the estimate, so that its timing ECO touches only a
few instances. The floorplan's sizing pass uses the same setup margin. Hold
is repaired after the clock tree, with a margin of 10 ps, because hold
inside a block reads a few picoseconds worse when the top is timed flat.

Checks
------

``scripts/check_constraints.tcl`` reads a placed database with one mode's
SDC and checks that every query in the SDC matches something, that
``check_setup`` finds no unconstrained endpoint, loop or unclocked
register, that every macro is inside the core, fixed, on the grid and clear
of the others, and that every supply pin is on a net of its kind and each
grid is connected (``check_power_grid``). In shift mode OpenSTA passes no
clock edge through a clock gate whose SE is held at 1, so the check holds SE
low at the gates alone before it counts endpoints.

``scripts/check_floorplan.tcl`` holds a placed partition to its floorplan
and scan targets: the flow's settings, the utilisation (2 points below to
5 points above the target, since repair and scan buffers come after the
outline is sized) and the core's shape (within 10%), each macro's orientation, grid and pin
edge, the keep-outs around macros, each pin's side, layer and band, the M6
bands (blocked, and clear of the partition's metal), no metal above M6, the
eight chains traced from ``scan_in`` to ``scan_out`` through every scan
flop, and ``scan_en`` on every SE pin. Each check prints its result, and
the script exits non-zero on any miss.
