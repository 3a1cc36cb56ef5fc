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
   * - ``make lane-cts``, ``lane-grt``, ``lane-route``, ``lane-final``,
       ``lane-gds``
     - One stage after placement: clock tree with repair, global route with
       repair, detailed route, the final database, the GDS
   * - ``make lane-final-report``, ``lane-final-image``
     - Figures of the routed lane (``build/lane/final_report.txt``) and its
       picture with the wires (``build/lane/lane_final.png``)
   * - ``make lane-signoff``
     - The lane to GDS, then ``signoff run signoff/lane.toml``
   * - ``make signoff``
     - Every level to GDS and through sign-off. The top's part is the
       target named by ``SIGNOFF_TOP`` (default ``ratline-signoff``).
   * - ``make ci-flow``
     - The lane through global placement, with the constraint and floorplan
       checks. It fails on an unconstrained endpoint, a query in the SDC
       that matches nothing, an illegal macro, a loose supply pin or a
       floorplan target missed.
   * - ``make early``
     - ``signoff run signoff/LEVEL.toml --early`` for each level, on the
       placed database where there is one, else on the netlist

Results are in ``build/LEVEL/results/asap7/LEVEL/base``: ``1_2_yosys.v``
(netlist), ``2_floorplan.odb``, ``3_3_place_gp.odb`` (global placement),
``3_place.odb`` (detailed placement with repair), ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb`` and ``6_final.gds``.
Logs are in ``build/LEVEL/logs``. ``NUM_CORES`` (default 6) sets the threads
of every tool. The picture is drawn by OpenROAD's GUI on Qt's offscreen
platform (``QT_QPA_PLATFORM=offscreen``), so it needs no display.

The stages through placement read the level's ``config.mk`` and
``flow/common/asap7.mk``. From the clock tree on, the flow also reads
``flow/common/route.mk``, which includes the level's ``config.mk`` and adds
the later stages' settings. Those settings join only the later stages' keys,
so a change there reruns the flow from the clock tree, not from synthesis.
A level's own ``config.mk`` can override any of them. Stages of one level
take a lock in ``build/LEVEL/stamps``, so a second make in the same build
(the top pulls in the partitions' stages) waits and then finds them up to
date.

Settings given on make's command line reach the flow and join every
stage's key, so a changed setting reruns the stages. Two of them bound the
repair effort while the RTL is far from its clock: ``TNS_END_PERCENT``
(share of failing endpoints repaired, default 100) and
``RATLINE_REPAIR_ITERATIONS`` (a cap on the placement repair's
iterations), for example::

    make lane-place TNS_END_PERCENT=10 RATLINE_REPAIR_ITERATIONS=600

``make LEVEL-abstract`` writes a partition's abstract for the top
(``build/LEVEL/abstract``), and ``make ratline`` runs the top through
placement on those abstracts. The abstract comes from the routed database,
or from the placed one while a partition is not yet routed on its current
RTL (``abstract_from_LEVEL`` in the ``Makefile``).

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
       10 ns (see the scan protocol in the specification).

The multicycle on ``scan_en`` stands only in the flow's file. Sign-off holds
``scan_en`` constant in both of its modes, so the exception never reaches a
signed-off figure. It is safe because the scan protocol in the specification
gives ``scan_en`` a full 10 ns shift period after each change, more than the
ten core periods (9,250 ps) that the flow allows it. The hold multiplier of
9 puts the hold check back on the launching edge.

The top's functional file also drops setup on the lanes' ``scan_in`` pins.
Each lane's scan inputs reach only the SI pins of scan flops whose SE pins
follow ``scan_en`` through buffers, so with ``scan_en`` at 0 no register
loads them. ``scripts/check_scan_inputs.tcl`` proves that on the routed
lane (``make targets`` runs it). The hops between lanes are timed in shift
mode, and their hold checks stay in both modes. Without the exception the
hop from lane 1 to lane 2 fails setup by 288 ps, since it ends in 180 um of
wire over a lane (run ``ratline_route7``).

Every mode has 25 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cell and net delays, and 10% on the SRAMs, whose views
are typical only. At the top, the paths from ``clk`` to ``clk_ctrl`` and
from ``clk_ctrl`` to ``clk`` also carry the chip's skew between the two
clock pins, at most 20 ps either way, so these crossings have 45 ps of
setup and 28 ps of hold uncertainty in both modes. The top's inputs are
driven by a ``BUFx4`` and its outputs carry 10 fF. The partitions' pins
are modelled on what the top puts there (section Partition port drive
and load). Every port budget counts from the mean clock arrival at the
registers (``at_mean_arrival``), so that it stays right once the tree is
built. Before the tree it is simply ``-clock clk``.

The top's budgets come from the specification. The partitions' budgets,
derived in the next section, are also given to sign-off as the partitions'
``[[timing.port]]`` entries (inputs and outputs at 555 ps in functional
mode and 3 ns in shift).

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
Every top net that crosses a lane column has a repeater at the column's
edge (section Repeaters over the lanes), so the longest path runs from a
register in the spine to that repeater and across one lane to the pins of
the far column, or from the near column across the far one to the merge
strip. M6 has 11.9 ohm/um and 0.176 fF/um.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Length
     - Delay at SS
   * - Register clock to output, with 5% derate
     - 
     - 60 ps
   * - Spine, from the register to the repeater at the height of the pins,
       with one buffer from the repairs
     - about 100 um
     - about 50 ps
   * - Repeater (``BUFx8``) into the wire and the pins, 45 fF
     - 
     - 57 ps
   * - M6 across one lane and the channel, 2.4 kohm into half of its
       35 fF and the 10 fF of pins
     - about 200 um
     - about 65 ps
   * - Top's share
     - 
     - about 230 ps

The partition's share is its port buffer, a short wire to the register next
to the pin, and the setup time (or the clock-to-output and the output
buffer), about 100 ps. The budget gives the outside 60% of the period,
555 ps, on every partition input and output, with a minimum of 0. The
partition then has 925 - 555 - 25 = 345 ps inside, over three times what
it needs, and the top has 555 ps for its 230 ps. The front end's inputs,
its register fields among them, come from the top's input buffer and keep
the same budget. The top times the crossings against the
partitions' own views, so the budget only has to leave both sides room.

Partition port drive and load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' constraints give each pin the drive and load that the top
puts there. In the worst case a lane input is driven by one of the top's
repeaters (``BUFx8_ASAP7_75t_L``) at the edge of the other lane column,
across one lane on M6: about 200 um, 35 fF of wire and 45 fF with the
pins. At SS the ``BUFx8`` gives 75 ps of transition into 45 fF (57 ps of
delay), and the wire's 2.4 kohm adds about 50 ps at the far pin, so that
pin sees about sqrt(75^2 + 50^2) = 90 ps. Sign-off reads a port's drive
only as a driving cell, so setup is timed with the ``BUFx8`` driving 40 fF
of outside wire beside the pin's own load. That gives the 75 ps and the
57 ps but not the wire's resistance, which is about 15 ps short at the
pin. Every input is registered next to its pin, so its path inside is
short against the 345 ps that the budget leaves the partition. Hold takes the fastest edge,
from a ``BUFx4`` a few microns from the pin, 8 ps at FF. Each output drives
a repeater (``BUFx8``, 0.82 fF of input at SS) over a few microns of wire,
3 fF in all.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setting, in both modes
   * - Every input but the clock
     - ``set_driving_cell -max`` ``BUFx8_ASAP7_75t_L`` with ``set_load -max 40``,
       and ``set_driving_cell -min`` ``BUFx4_ASAP7_75t_L`` with no outside load
   * - ``clk``
     - ``BUFx8_ASAP7_75t_L`` as driving cell, left undriven for the timing
       views
   * - Every output
     - ``set_load 3``

Signoff's ``[[timing.port]]`` entries of the partitions name the same
``BUFx8`` and 3 fF.
Before these settings, every partition input had a ``BUFx4`` driving cell
and every output 10 fF, and every run up to ``clean_signoff`` was timed
that way.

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
     - the platform's list, its weak cells named by family, and ``DFFHQx4``
     - Yosys would map every flop to ``DFFHQx4``, which has no scan twin.
       The platform's pattern ``*xp*`` also covers the ``HB`` delay cells,
       so the weak cells (``INVxp*``, ``NAND*xp*`` and the like) are named
       by family and the ``HB`` cells stay free for hold repair. The list is
       given on make's command line, because the platform overwrites it.
   * - SLVT and ``HB`` cells in synthesis
     - not used
     - ABC maps to LVT alone and without delay cells (both are added to the
       don't-use list for this stage only), so SLVT and ``HB`` cells appear
       only where the repairs put them.
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - The stock full-adder map gives slow carry chains at this clock.
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 925
     - 
   * - ``ABC_AREA`` (lane only)
     - 1
     - ABC's area script, run with the clock target above. The search paths
       chain compares, selects and adds in one cycle, and only this script
       leaves the floorplan's repair near the clock (figures below).

The lane's mapping was chosen on the floorplan stage of the lane, run on
2026-12-24 on the build of commit 643ca42, with the RTL as it stood before
the slicer was split into two stages. Both runs map with the clock target
of 925 ps. The slack is the worst setup slack at the end of the floorplan's
repair, which aims at the 46 ps margin and stops short of it in both runs.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Instances
     - Synthesised area (um2)
     - Worst slack (ps)
   * - Speed (``ABC_AREA = 0``)
     - 77,851
     - 12,535
     - -213.7
   * - Area (``ABC_AREA = 1``)
     - 93,495
     - 13,546
     - +6.8

Instances and area are those of the synthesised netlist, the two SRAMs
included. The area script costs 8% more area and 20% more instances. The
front end and the top keep the speed script.

Floorplan
---------

Outline
~~~~~~~

Each partition's outline is sized from its routed area at the RTL freeze,
``A``, the cells, taps and macros of the lane in run ``lane_route2``
(17,275 um2) and of the front end in run ``frontend_route4`` (21,731 um2).
For the specified utilisation ``u`` and core height over width ``r``, the
core is ``W = sqrt(A / (u r))`` wide and ``r W`` high. The die adds
1.08 um on each side and is rounded to 0.432 um in x and to the band pitch
(5.76 um) in y, and the core keeps whole sites (0.054 um) and rows
(0.27 um).

.. list-table::
   :header-rows: 1

   * - Level
     - ``u``
     - ``r``
     - Die (um)
     - Core
     - Utilisation at the freeze area
   * - Lane
     - 48%
     - 1.0
     - 191.808 x 190.080 (36,459 um2)
     - 189.648 x 187.920 um, 35,639 um2
     - 48.5%
   * - Front end
     - 52%
     - 1.5
     - 168.912 x 253.440 (42,810 um2)
     - 166.752 x 251.100 um, 41,871 um2
     - 51.9%
   * - Top
     - 
     - 
     - about 642 x 403
     - 
     - 

The lane's die width is the 0.432 um step nearest to ``W + 2.16`` um that,
with a channel of 8 to 10 um, makes a whole number of 5.13 um steps, since
5.13 um is where the 0.054 um site grid and the 0.57 um routing-tile grid
meet. With 191.808 + 8.262 = 200.070 = 39 x 5.13 um, both lane
columns stand on both grids with 8.262 um between them (section The top).

The limits hold each partition's die area to its outline at the specified
utilisation plus or minus two points (implementation plan, section
Floorplan).

Utilisation is that of the final routed database, cells, taps and macros
over the core, with filler and decap cells left out. A check at global
placement cannot see the cells that placement repair, the clock tree and
the hold repair add later, so it holds the outline and a placed
utilisation derived for that stage. On run ``lane_route2`` the lane grew
from 16,060 um2 after detailed placement (13,841 of cells, 112 of taps and
2,107 of macros) to 17,275 um2 routed, by 7.6%, and on run
``frontend_route4`` the front end from 20,863 um2 to 21,731 um2, by 4.2%,
since its macros do not grow. To end at no more than its target and two
points, the lane may therefore hold at most 50 / 1.076 = 46.5% after
placement, and the front end 54 / 1.042 = 51.8%. The floorplan check holds
a placed partition to that ceiling and its die area to the limits' range.
On its new outline the lane reads 44.7% placed and 48.3% routed (run
``lane_route3``), and the front end 50.2% placed and 52.5% routed (run
``frontend_route5``).

Macros
~~~~~~

The kit's SRAMs have every pin on their left edge, on M4, so MX keeps the
pins on the west and MY puts them on the east. Both orientations keep the
macro's power rails horizontal. Note that the detailed router reaches a
west-facing pin only when the pin's centre lies on an M4 track (DRT-0255
otherwise). The pins are centred 12 nm above a multiple of 48 nm in the
macro, and the tracks 12 nm above a multiple of 48 nm from the die's
origin, so every macro row stands at the nearest row that puts its pins on
the tracks (``flow/common/macro_tracks.tcl``). Each orientation gets its
own height, since MX mirrors the pins' offsets from the tracks and MY keeps
them.

* The lane's two SRAMs stand back to back on the north edge, 30% of the
  core's width from the west: ``fakeram_256x128`` with its pins towards the
  input side, and ``fakeram_256x64`` in MY with its pins towards the
  engines. They share a back edge, so no channel is lost between them.
  Each stands at the highest row that puts its pins on the M4 tracks.
* The front end's eight ``fakeram_256x128`` stand in two rows of four,
  centred on the north and south edges. Each pair is placed MY then MX with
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

A lane 190.080 um high has 33 bands with 990 tracks on each edge. Its 338
west pins (R bus, vector bus, clock, reset and scan inputs) and 204 east
pins (LLR bus and scan outputs) are spread evenly over those tracks, on M6,
so the top meets them along its bands.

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
     - 0.544 um pairs over the whole die at a pitch that divides the lane
       column pitch (10.53 um), each partition with a pair centred on it,
       landing on the partitions' M6 straps (V6 cuts at 0.34 by 0.08 um
       pitch, for the deck's cut spacing)
   * - M8, M9
     - 
     - a 1.6 um mesh at 21.6 um pitch (V8 cuts at 0.114 um pitch), fed from
       the bumps

The SRAMs' M4 rails meet the M5 straps through a macro grid. The static drop
is split as the limits files give it: 1% inside each partition and 2% at the
top, 3% in all, which leaves 2% of the 5% budget for the package.

Sign-off's drop analysis feeds a partition's current into each of its M6
supply pins at the pin's middle, the partition's centre line. On run
``clean_signoff`` that current ran up to 4.5 um along the 0.288 um pins to
the nearest V6, which gave 1.2 of the top's 2.14 points (with the M6
resistance set to zero the drop read 0.91%). The M7 pairs therefore stand
on a pitch that divides the lane column pitch, with a pair centred on every
lane, and the front end moves east until its centre line meets one too
(``flow/ratline/layout.tcl``). The drop of a top built so has not been
measured yet.

The top
~~~~~~~

The top's outline follows from the partitions' abstracts. From west to east
it holds a 5 um strip for the port buffers, the front end, the 20 um spine,
two lane columns and the 12 um merge strip, with an 8 um channel between
neighbours and 8.262 um between the lane columns. Lanes 0 and 1 form the
north row and lanes 2 and 3 the south row, one band pitch (5.76 um) apart,
and the front end is centred beside them. Every partition stands in R0 with
its origin on a multiple of 5.76 um, so that the bands of all partitions
line up with each other and with the top's M6 tracks. The die's height adds
a band pitch on each side of the lane rows and the 1.08 um margins, rounded
up to the band pitch, so the south row starts 5.76 um above the die's edge
and the north row ends 11.52 um below it.

With the outlines of section Outline, the die is 641.952 x 403.200 um, 1.59
times as wide as tall, a deviation that the implementation plan records with
its reason (section Floorplan). Each lane column's origin is the first
point past its channel where the site grid (0.054 um from the core's edge)
meets the routing-tile grid (0.57 um). The front end starts at the first
site past the port strip and its channel and then moves east, by less than
one M7 supply pitch, until its centre line meets an M7 supply pair as the
lanes' centre lines do (section Power). The floorplan of
run ``ratline_place2`` places the partitions at these origins:

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Neighbour to the east, gap
   * - ``u_frontend``
     - 21.438, 74.88
     - spine
   * - ``u_lane0``, ``u_lane2``
     - 220.59, 201.60 and 220.59, 5.76
     - east lanes, 8.262 um
   * - ``u_lane1``, ``u_lane3``
     - 420.66, 201.60 and 420.66, 5.76
     - merge strip, 8 um channel

Rows stop 2 um from a partition's sides and 3 um from its top and bottom,
so the 5.76 um channel between the lane rows holds no cells and is left to
the wires. The top's own cells (2,375 um2 in run ``clean_signoff``) take a
small part of the free rows, so utilisation is not a target at this level.

The ``s_axis`` pins are on the west edge, facing the front end, and the
``m_axis`` pins on the east edge, facing the merge strip. Both sit on M6
tracks inside the bands, which the top's M6 supply pairs leave free. The
``s_axil`` pins, the clocks, the resets and ``scan_en`` are on the north
edge on M7, above the spine, on tracks that clear the M7 straps. Each chain
enters the front end straight from its port, so the ``scan_in`` pins sit
on the west edge on the band tracks nearest the front end's own
``scan_in`` pins; above the spine the wire ran 300 um round the front
end's corner and missed its functional budget by 82 ps after the tree.
Each chain ends on the east edge at the height of its band, so the
``scan_out`` pins stand one in each eighth of the lane array's height.

The lane's width puts both lane columns on the 5.13 um grid with 8.262 um
between them, within the specification's 10 um (section Outline). The
first outline, with a lane 168.91 um wide, had 12.69 um there, because the
grid point below gave 7.56 um, on which the first global route overflowed
by up to 444 wires in a 10 um column around the channel (run
ratline_route6, third attempt).

The merge word registers of all four lanes stand in the merge strip, each
at the height of its lane's LLR pins. Those of lanes 1 and 3 face their
pins across the channel, and those of lanes 0 and 2 take their words
through repeaters in the channel between the lane columns (section
Repeaters over the lanes). The floorplan fixes the registers for global
placement, and the scan hook after it hands them back to the legaliser.
Left to the placer, the registers of lanes 0 and 2 spread over 200 um
between that channel and the merge strip, and each lane's gate then drove
one tree over both (745 to 1,074 ps of clock arrival in one lane's
registers, run ratline_route5). The LLR stream's handshake registers, the
valid register and the sent flag of the word counter, are fixed in the
same way, about 12 um west of the ``m_axis_tvalid`` port: both take
``m_axis_tready`` in their next state, and the placer had put them in the
channel between the lane columns, where that input reached them over
repeater pairs across a lane.

Over a partition the top can route horizontally only in the M6 bands and
vertically only on M7. The shared R and vector buses cross the west lanes
in the bands on their way to the east lanes, so the global router keeps
the full capacity of M6 and M7 (adjustment 0) and derates M2 to M5 by 25%.
M8 and M9 carry only the supply mesh. The platform gives them no
resistance, so a hook before the final report sets the extraction rules'
values, or the power analysis stops (PSM-0021).

Note that ``scan_en`` reaches about 2,200 SE pins across the die, the front
end's far edge among them. The timing-driven pass of global placement
stops on it (RSZ-2008), so the net is marked dont-touch before the ports
are buffered, and the scan hook releases it and gives its port a buffer.
``repair_design`` after global placement then builds its tree.

The partitions' views carry a clock insertion delay
(``max_clock_tree_path``) that the top's tree builder balances against.
A view written from a partition without a clock tree reads one unbuffered
net (7.4 ns at SS on the placed front end), so build the top's tree only on
views from partitions that have their own.

Repeaters over the lanes
~~~~~~~~~~~~~~~~~~~~~~~~

Over a lane a top net can take no buffer, and an unbuffered net across both
lane columns runs about 400 um. Every top signal net that crosses a lane
column therefore gets a repeater (``BUFx8_ASAP7_75t_L``) at the column's
edge where it enters, in the spine, in the channel between the columns or
in the merge strip, and a receiver of the same cell at the edge where it
leaves. The receiver drives the loads beyond the column; with the loads on
the repeater's own wire, the merge strip's reset loads hung along the
strip's height on a wire that no repair could buffer (514 ps to the
farthest, run ``ratline_route9``, second start). Each pair stands at the
height of a band track that the lane leaves free of its pins, their
access wiring and its supply straps (512 per lane), one wire a track, near
the height of the pins the net serves. The pairs are fixed, and the wire
between each pair is marked dont-touch, so the repairs neither remove nor
move it, and no top net runs unbuffered over more than one partition.
``flow/ratline/check_repeater_nets.tcl`` stops the top's placement when a
load of such a wire stands two regions from its repeater. Before the
detailed route, ``flow/ratline/straight_guides.tcl`` gives each such wire
straight route guides along its track: the global router counts the
lanes' edge pins against the M6 capacity of the lanes' edge tiles (0 to 2
a band where the band holds 30 tracks) and sent most of these wires round
below the lanes (192 um became about 416 um of M2 to M4, run
``ratline_route9``, third start), while the detailed router works on the
tracks themselves. The repeaters themselves stay open to sizing, because the
placer's repair stops (``RSZ-3006``) where it would buffer a net that has
a dont-touch cell among its loads, and every timing repair at the top skips
pin swaps and gate clones, which stop on a gate that takes a dont-touch
wire (``ODB-0372``, ``ODB-0373``).

After global placement the top also builds a tree for every net of its
own with at least 48 loads spread over 150 um or more
(``flow/ratline/fanout_trees.tcl``): the loads go in groups of about 16,
in order along the longer side of their box, each group to a
``BUFx8`` at its centre, driven by a ``BUFx16f`` at the point of the
loads' box nearest the net's driver. A combinational driver moves first
to the mean of its input nets' centres and of that point, since global
placement left it at the centre of the loads that the tree takes from it. Left to the repairs, the output enable that ``m_axis_tready``
drives became 19 slew buffers in series along the merge strip. Section Partition port drive and load derives the lanes' pin
constraints from these repeaters.

The script finds the nets and pins by query rather than by name, and runs
twice. With the floorplan it places the repeaters of the nets whose ends
are known then: lane pins, ports, and registers with the inverters on
their ``QN`` outputs. After global placement it places those of the other
nets. A placed cell that the global placer left over a lane counts on the
side of the lane's nearer edge, where legalisation takes it. On the routed
views of the new outlines the floorplan pass placed 1,034 pairs on 904
nets and the placement pass 81 on 46 (run ``ratline_route9``).

Abstracts
~~~~~~~~~

A partition's abstract is written from its routed database (``6_final.odb``),
one corner a session with only that corner's libraries loaded (slow,
typical and fast), so that each view keeps its own clock-to-output. Each
session extracts the wires, writes them to a SPEF and reads that back
before ``write_timing_model``, so the views carry the partition's real
clock latency. Without the SPEF step the model saw no wires at all: the
lane's view put its clock tree path at 164 to 286 ps at SS against 286 to
377 ps with its wires (run ``views_flat``). ``write_timing_model`` also
leaves the 5% derates out of a view's setup and hold checks, so the top's
functional constraints add uncertainty to the checks at the partitions'
clock pins: 22 ps for setup, and 30, 22 and 11 ps for hold at SS, TT and
FF. Until a partition is routed on its
current RTL, its abstract comes from the placed database with ideal clocks
and estimated wires instead. The timing views come from the flow SDC with no
driver on the clock, since the model would count the driver into every
arc (the func SDC drops it when ``::views_undriven_clock`` is set). The
LEF obstructs M1 to M5 over the whole block, and M6 everywhere but the
bands and the M6 supply straps, which are the block's supply pins. A pin's
access wire runs on past the pin shape, up to 1.2 um into the block: on run
ratline_route5 the top, which saw only the pin, dropped from M7 onto the
same track just past it, over the lane's wire, and the GDS shorted two lane
inputs. Obstructing that wiring in the LEF took band tracks at every pin
edge from the top's global route: with it, the route's overflow spread
over the lanes (vertical overflow out to 510 um, run ratline_route6, second
attempt), and without it stayed within 20 um of the channel between the
lane columns (third attempt). As routing blockages for the detailed route
only, the pieces stood end to end with their own pins as another net's
metal, and that route stopped at 6,661 M6 end-of-line keep-outs. So a step
after the routed database (``flow/common/band_pins.tcl``) lists the
block's own M6 wiring inside the bands by the pin whose net it carries
(``NAME_band_pins.txt``), and the abstract draws each piece into its pin.
The top's router then keeps other nets off that metal, and may land the
pin's own net on it. The top's global route read the LEF's pins alone on
run ratline_route7, whose masters got the pieces only before the detailed
route; the hook before the top's detailed route now checks that every
listed piece lies inside its pin.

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

No chain may end on a synchroniser's first stage, because the crossing check
would then see that stage drive something other than the next flop. The
partitions have no synchroniser: their ``rst_n`` comes from a register of
the top and is timed as a synchronous input. The synchroniser flops at the
top (``u_stage*``) stay plain, so they are in no chain, and the floorplan
check fails if a chain's last flop takes its D from an input pin through
buffers alone.

At the top, each chain enters the front end straight from its ``scan_in``
port, through the port's buffer, as the RTL connects it; the RTL threads
the partitions' chains from the front end through lanes 0 to 3. The
stitching then puts the top's own flops between lane 3's ``scan_out`` pin
and the port, with a buffer at the port. The top's core flops are shared by
height, chain 7 taking the northmost so that all chains come out about as
long. A chain takes the lower half of its band westward from lane 3's pins
and the upper half eastward back to its ``scan_out`` pin, so that it crosses
the lane array once each way. Chain 7 takes the ``clk_ctrl`` flops at the
west end of its band, between two lockup latches (``DLLx1``, open while the
clock of the flop before them is low). With the top's flops ahead of the
front end instead, as on run ratline_route5, the front end's ``scan_in``
pins were fed by top flops, which signoff's equiv and rtl checks read as
macro inputs that differ from the RTL. The architecture's plan puts the
top's segment first; this order is the project's deviation from it.

Placement
---------

Global placement is timing and routability driven, and the lane keeps the
buffering of its timing-driven passes (``GPL_KEEP_OVERFLOW = 1``). That
buffering, placed at 63% overflow, left 17,348 of the routed lane's 27,878
buffers (run ``lane_route2``; 6,973 others are hold buffers from the
clock-tree stage), and it was taken out on the new outlines: the lane then
read -1,315 ps at detailed placement before repair against -228 ps with
it, because its loop nets fan out to every slot, and the front end
-565 ps against -56 ps, its repair ending at +3.9 ps against the 46 ps
margin (runs ``frontend_route5`` and ``frontend_place6``). The lane runs
with it again; the front end's run ``frontend_route5`` did not, and the
common setting (``GPL_KEEP_OVERFLOW = 0``) still stands for the front end
and the top until their next runs.

After detailed placement, a hook repairs setup with a margin of 46 ps
(5% of 925 ps) against the 925 ps constraints, legalises again, and
connects the supplies of every added cell. The margin leaves the 36 ps that the 889 ps revision
needs, plus 10 ps for the estimate, so that its timing ECO touches only a
few instances. The floorplan's sizing pass uses the same setup margin. Hold
is repaired after the clock tree, with a margin of 6 ps, because hold
inside a block reads a few picoseconds worse when the top is timed flat.
Hold repair can use the ``HB`` delay cells. Without them the lane's
clock-tree stage inserted 13,112 ``BUFx2``, one for nearly every scan
flop-to-flop path, which added 5.8% to the area and took the utilisation to
57.0%.

Clock tree
----------

The tree is built of ``BUFx12`` alone, from the flow's settings in
``flow/common/route.mk``. Clock wires are estimated as M5 (about 19 ohm/um)
rather than at the platform's 51 ohm/um, since the tree is routed on M4 to
M6 and the platform's figure overstates its insertion delay.

The lane's tree is built of SLVT ``BUFx12``, and its clock gates are swapped
to SLVT ahead of the tree (``flow/lane/route.mk``). The tree builder puts
the lane's 149 clock gates on a tree of their own and the 2,624 ungated
flops on another, and the two share only the ``clk`` port. The 5% OCV
therefore acts on the whole insertion delay of both, about 32 ps of the
44 ps that the routed lane of run lane_route3 lost to its clock on each
failing path. On that database SLVT clock buffers took the worst launch's
insertion from 356 to 306 ps, and setup from -56.6 to -50.0 ps on top of
the Vt swaps. On the same placement the clock-tree stage of run
lane_route5 read -101.6 ps before its repair, against -147.9 ps with LVT.

The tree builder would put the SRAMs on a macro tree of their own, clocked
well ahead of the flops, and every SRAM input would then need hold buffers.
A hook therefore takes the SRAMs' clock pins off the net before the tree is
built. Afterwards each SRAM gets a ``BUFx12`` of its own at its clock pin,
fed from the net one level above the nearest leaf of the register tree below
its old net. The search passes through buffers only, so the SRAM stays
behind the same clock gate, and its clock arrives close to its neighbouring
flops'. Hung directly on a leaf, an SRAM 56 um from the leaf's buffer saw
78 ps of wire delay and 175 ps of slew at its clock pin, and the front end
needed about 1,000 more hold buffers.

The flow's own repair after the tree is switched off
(``SKIP_CTS_REPAIR_TIMING``). The post-tree hook reads the flow SDC again
with ``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival, then repairs setup (46 ps margin) and hold
(6 ps margin) at both corners and legalises. The kit's SRAM views ask for
50 ps of hold on every input at every corner, which the 12 um channel in
front of each pin edge leaves room for.

At the top, the setup repair strings ``rebuffer`` cells one after another on
side branches, each driving the next (eleven ``BUFx6f`` and 165 ps on the
path from ``m_axis_tready`` to the port data, run ratline_route3). The
top's post-tree hook therefore removes every such cell that sits between two
buffers with one load, repairs setup again by sizing, pin swaps and cloning
alone, and then repairs hold.

Insertion delay
~~~~~~~~~~~~~~~

The mean clock arrival at the registers, from each routed run's final
report (extracted wires), and the launch and capture latency of the worst
setup path at SS. With 5% derates each side, a path loses about a tenth of
its clock latency below the common point.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Mean arrival, SS / FF (ps)
     - Worst setup path, launch / capture at SS (ps)
   * - Lane, ``lane_route2``
     - 344.9 / 207.8
     - 372.3 / 318.2
   * - Lane, ``lane_route3``
     - 323.4 / 198.0
     - 356.3 / 294.8 (``a_index[0]`` to ``u_engine_a.g_slot[2].u_slot.fields[76]``)
   * - Front end, ``frontend_route4``
     - 344.1 / 211.3
     - 
   * - Front end, ``frontend_route5``
     - 330.1 / 209.5
     - 391.9 / 292.8 (``u_angles.flight_bank[2]`` to ``u_angles.read_data[112]``)
   * - Top, ``ratline_route8``
     - 641.8 / 406.3, from the clock port
     - 

The top's figures come from a tree balanced against views written without
the partitions' wires (section Abstracts), so its partitions' registers
were clocked later than it aimed. The lane's tree builder clocks its path
gates 4 to 41 ps early against their registers (run ``lane_clock``); no
setting tried brought the lane near the planned 300 ps at SS.

Routing
-------

Global routing uses the platform's layer adjustment (0.25 on M2 to M6) and
repairs slew, capacitance and timing once more from its own parasitics.
Signals and the tree stay on M2 to M6 (the tree on M4 to M6), and the M6
bands are blocked, so only the pins reach into them.

The top's own repair at global route works differently. The flow's repair
there ends in incremental routes, which stop with GRT-0116 on a route with
overflow, or with ``-allow_congestion`` drop the routes that the next step
reads (EST-0005). A hook in its place repairs slew, capacitance, setup
(at most 600 iterations) and hold on the route's parasitics, legalises, and
routes every net again from scratch. Wires that cross a lane in the bands
can take no buffer over the lane, and placement parasitics underrate them,
so most of the top's slew repair happens here (592 nets on run
ratline_route3).

The rows are filled ahead of detailed routing (filler and decap cells,
both flavours), so that the router sees the decap cells' metal. Decap cells
added after routing can break spacing to the wires. The final stage then
finds no gap left to fill. It writes ``6_final.odb``, its DEF and netlist,
and the flow's final report, and ``make LEVEL-gds`` streams
``6_final.gds``. The SRAMs have no layout in the kit and stream as empty
cells, which sign-off treats as black boxes.

``make LEVEL-final-report`` reads the final database with both corners,
extracts it once and reads the parasitics into each corner separately,
since one read serves only one corner. It reports setup and hold at both
corners with propagated clocks, the mean clock arrival, the cells and
areas, the global route's overflow and the detailed router's violations.

ECO on the routed database
--------------------------

The ECO repairs slew, capacitance, setup and hold on a routed level and
writes the ECO variant's ``6_1_fill.odb``, from which the flow's final
report and GDS steps go on (``signoff run ... -D variant=eco``). It runs in
two stages, each with its own database, so that the detailed route can
start again without the edits:

- ``make LEVEL-eco-grt`` (``flow/common/eco.tcl``) reads the flow's own
  ``6_final.spef`` into both corners, starts an incremental global route
  from the wires as they stand, upsizes clock drivers over 58 ps of slew at
  SS, gives a clock pin far from its driver a leaf buffer, repairs slew and
  capacitance, repairs setup (``ECO_SETUP``), locks every cell it did not
  change, legalises, repairs slew again where legalisation moved a buffer,
  repairs hold to ``ECO_HOLD_MARGIN`` (12 ps) and legalises only the new
  and resized cells. Only the nets of new, resized or moved cells lose
  their wires; the global route ends, the rows are filled again and the
  database is written as ``eco_grt.odb``.
- ``make LEVEL-eco`` (``flow/common/eco_detail.tcl``) routes those nets in
  detail, writes ``6_1_fill.odb``, extracts it and reports the timing, then
  runs the flow's final report and GDS on the variant.

Nets that the ECO makes or changes have no extracted wires. They are
estimated from placement (``estimate_parasitics -placement`` before the
flow's SPEF is read, so that every other net keeps its extraction). Without
an estimate the resizer reads new nets by wire-load model (``EST-0027``):
on ratline_route7 that put an ``HB1xp67`` at the head of a 117 fF wire over
a lane, and the routed ECO read -1,389.7 ps (run ratline_eco, first try).
An estimate from the global route stops the resizer on nets whose
incremental routes miss a pin (``RSZ-0074``), and an estimate made before
the global route's start leaves it inconsistent (``EST-0104``).

Never extract parasitics on a routed database that you will write:
``extract_parasitics`` reorders every wire in place and drops the router's
patch rectangles, which breaks corner spacing and V1 enclosure and leaves
wire ends short of the GDS (run frontend_eco). The detailed stage writes
its database first and stops with ``FLW-0958`` if a wire is already
reordered. When the router stops on a pin without an access point
(``DRT-1231``), the stage reads the pin from its own log, takes the wires
off that pin's net too and routes again, up to three times; only then does
it route every signal net again from the guides. On run frontend_eco2, the
older script's full reroute in the same session ended with 577 markers on
clock nets, which signoff's routing and drc checks did not find.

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
and scan targets: the flow's settings, the outline (the die area within the
limits' range), the placed utilisation against the ceiling derived for
global placement (section Outline, filler and decap cells left out) and the
core's shape (within 10%), each macro's orientation, grid and pin
edge, the keep-outs around macros, each pin's side, layer and band, the M6
bands (blocked, and clear of the partition's metal), no metal above M6, the
eight chains traced from ``scan_in`` to ``scan_out`` through every scan
flop, and ``scan_en`` on every SE pin. Each check prints its result, and
the script exits non-zero on any miss.

Targets that sign-off does not measure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets`` holds the design to the specification's targets that
``signoff`` does not judge. It runs one script for each, on the latest
database of every level (``6_final.odb``, else ``5_route.odb``,
``4_cts.odb`` or ``3_place.odb``), on the partitions' abstracts in
``build/LEVEL/abstract`` and on the reports of the sign-off runs in
``build/signoff``. To judge another build, give ``BUILD=PATH``, and
``TARGETS_OUT=PATH`` for the reports when that build is not yours to write
into. Each item prints PASS or FAIL with its figure, and each script ends
with its count of failures. A missing database, abstract or report fails
the item that needs it (``lane: database``). As with the floorplan checks,
a miss fails the target unless ``signoff/pending`` holds a row for it,
keyed by the item's name in lower case with underscores
(``frontend_utilisation``).

.. list-table::
   :header-rows: 1

   * - Script
     - Target
     - Input
   * - ``check_utilisation.tcl``
     - Cells, taps and macros over the core of the final routed database:
       lane 48%, front end 52%, two points either way
     - Each partition's database
   * - ``check_slvt.tcl``
     - SLVT at most 35% of cells at each level, and over the detector with
       the lane counted four times
     - Every level's database
   * - ``check_channels.tcl``
     - Plain channels between partitions at most 10 um
     - The top's database
   * - ``check_bands.tcl``
     - No M6 wire or special wire of a partition inside a band, and the
       abstract obstructs M6 everywhere but the bands and the M6 straps
     - Each partition's routed database and its abstract LEF
   * - ``check_ir_split.py``
     - Each level's static drop within its share, and the top's and the
       worst partition's together at most 3%
     - Each level's sign-off report
   * - ``check_instances.tcl``
     - About 560,000 placed instances, the corrected plan
     - Every level's database

Cells are the instances other than macros, taps, filler and decap cells
(the kit marks the last two as spacers), as sign-off counts its placed
cells. The top's own cells leave out the partitions. The whole detector is
counted only when every level has a database, but a partial instance count
that is already over its bar fails, since the missing level can only add to
it.

Two partitions face each other across a gap when their boxes overlap in
one direction and no other partition lies between them. Only a gap between
two lanes is a plain channel. The gap between the front end and the west
lanes holds the spine and its two channels, so it is printed and not held.
The check also fails unless it finds exactly four channels between the
lanes, so that a lane moved out of the 2 x 2 array cannot pass unseen.

A signal wire may enter a band within 1.5 um of the west or east edge,
where the pins are and the band's blockage stops. Any other M6 shape in a
band fails, a via's M6 plate included. A database with no routed net fails
the item ``routed database``, because its signal wires cannot be judged.
The abstract is read as text. Its M6 rectangles and the die are cut into
pieces at every edge, and each piece must be obstructed unless it lies in a
band or under an M6 strap, and open if it does.

The drop of each rail comes from the item ``drop/VDD`` or ``drop/VSS`` of
the ir check in each run's ``report.json``, as sign-off measured it, and
each level's share from ``ir_drop_pct`` in its limits file (2% for the top,
1% for a partition). Sign-off holds each level to the same share. The check
adds the top's drop to the worst partition's, which is the most that a cell
inside a partition can see, and holds the sum to 3%.

The requirements estimated about 116,000 placed instances, with no
tolerance, and the implementation plan (section Size and the choice of K)
corrects the plan to about 560,000. The limits give each level a ``cells``
ceiling of twice its corrected estimate, and sign-off's size check allows
1.5 times that ceiling on the synthesised netlist. The instance check
applies the same ratio to the corrected plan, so it allows at most
840,000, and prints the count's ratio to the corrected plan and to the
requirements' estimate. It has no lower bound, as the size check has none.
