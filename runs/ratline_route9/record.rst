Top on the partitions' routed views (ratline_route9)
====================================================

The top was built in the main build on the routed views of the new
outlines: the lane of run ``lane_route3`` (its abstract written with its
SPEF, one corner a session) and the front end of ``frontend_route5``,
six threads. Three starts each found a cause in the repeater plan and
changed it; the fourth is this run.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Placed setup at SS
     - What the worst path showed
     - Change
   * - 1 (commit ``9d5d9c1``)
     - -1,007.4 ps
     - ``merge_rst_n`` to ``u_merge.skid_valid``: the spine repeater's
       wire (``repeater_placed_32_net``, dont-touch) ran over both lane
       columns to gates in the merge strip, 1,008 ps at one gate. The
       global placer had left 72 cells over the lanes, up to 5 um inside
       the east column's east edge; the placed repeater pass took them
       for channel cells, and legalisation moved them into the merge
       strip. ``flow/ratline/check_repeater_nets.tcl`` found 29 loads of
       repeater nets two regions from their driver on this placement.
     - a placed cell over a lane counts on the side of the nearer edge;
       the check stops placement on any such load
   * - 2
     - -268.8 ps
     - ``merge_rst_n`` to ``u_merge.credit_return[3]``: the repeater's
       wire over the east column also fed 22 reset loads spread along the
       merge strip's height, dont-touch, 514 ps to the farthest
     - a receiver at the far edge of each column, at the repeater's
       height, drives the loads beyond the column; only the wire between
       the two is dont-touch (commit ``c74e2cb``)
   * - 3 (commit ``c74e2cb``)
     - +36.1 ps; after the tree -65.6 ps, hold -33.3 ps
     - global route in 2,004 s (first route 485 s, 179 wires of overflow,
       172 on M7 and 7 on M6 at the lane edges; repair 316 s and 358 s;
       second route 767 s, 178); -392.1 ps setup after it (TNS -16.9 ns),
       hold -7.75 ps. The worst paths ran on wires over the lanes that the
       router had sent round below the lanes: ``repeater_645_net``,
       192 um from its repeater to its receiver over ``u_lane2``, became
       about 416 um on M2 to M4 along the die's south edge (-555 ps on
       ``u_lane3/r_data[49]`` after repair, +352.9 ps estimated from
       placement)
     - see below

Why the wires over the lanes went round
---------------------------------------

Trials on start 3's placement with the band tracks assigned (below), in
sessions of their own (scripts in the session's scratch, not in the
repository):

- The one wire ``repeater_645_net`` routed alone went straight along M6 in
  one tile row.
- All 1,115 wires over the lanes routed alone (no other net): 6,244 tiles
  of overflow (4,368 on M2, 1,876 on M6), 800 of them taller than 1.2 um.
- The 345 wires over ``u_lane2`` alone: 255 went round.
- The 12 wires of one band over ``u_lane2`` alone: all 12 went round, and
  the congestion report read a capacity of 0 to 2 in the lane's edge tiles
  (x 220.59 to 221.16 um and 411.54 to 412.11 um).

The band tracks that the wires take are free of the lane's pins and their
wiring (checked with half a wire and a space, 48 nm), but the global
router counts the edge tiles' M6 capacity down for the lane's own edge
pins, about 10 in each band on the west edge, and so sees almost no room
where a wire enters or leaves a lane. The detailed router works on tracks.

Changes:

- ``flow/ratline/repeaters.tcl`` gives every wire over a lane a band track
  of its own that the lane leaves free (512 per lane; 1,034 taken in the
  floorplan pass, 81 after placement), and stands its repeater and
  receiver at that height.
- ``flow/ratline/straight_guides.tcl`` (before the detailed route)
  replaces each such wire's route guides by a straight path: the two end
  tiles on M1 to M6 and M6 along the track's tile row.

The global route's own timing still reads these wires round, and its
repair sees them so; the timing after detailed routing is the measure.

This run (commit ``33a7fb0``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (setup at SS, hold, by the flow)
   * - floorplan, global placement (with the repeater passes), placement
     - 39 s, 301 s, 43 s
     - 1,034 pairs in the floorplan pass and 81 in the placement pass;
       free band tracks left over ``u_lane0`` to ``u_lane3``: 197, 318,
       189, 310; placed +36.4 ps, hold -23.9 ps; no repeater-net load two
       regions from its driver
   * - clock tree and its repair
     - 252 s
     - -54.3 ps (TNS -3.78 ns), hold +6.1 ps
   * - global route
     - 2,283 s: first route 782 s, repair_design 13 s, setup repair
       390 s, hold repair 442 s, second route 564 s
     - overflow 11 after the first route and 6 after the second (179 and
       178 in start 3); -366.8 ps and hold -4.5 ps on the router's own
       wires, which still send the wires over the lanes round (above)

Against the first pass's 5,032 s (1,263 s first route, 1,791 s
repair_design on unbufferable wires, 1,015 s hold), repair_design takes
13 s now that every wire over a lane is a two-pin net between a repeater
and a receiver, and the overflow fell from hundreds of tiles to 6. Most of
each route's time is its 30 congestion iterations, and they are needed:
the congestion reports, written every 5 iterations, list over 10,000
tiles after 5, 264 after 10, 122, 53, 22 and 10 after 30 on the first
route (11.5 minutes for iterations 5 to 30), and 10,003, 277, 118, 60, 20
and 6 on the second (8.5 minutes).

Detailed route and final stage
------------------------------

.. image:: ratline_final.png
   :width: 500px
   :alt: The routed top of run ratline_route9: the front end west, the four lanes in two columns, the wires over the lanes straight along their band tracks

The detailed route took 6,496 s (1 h 48 min, 16.3 GB at peak, beside the
front end's ECO route for most of it): 5,543 violations after the 0th
iteration, 9 after the 3rd, and 8 from then to the 64th. The 8 are M6
spacing between top nets and the front end at its west edge (``in_data``
pins 35, 39, 59, 63, 122 and 126, ``cfg_mod[4]`` and a scan input, at
x = 21.44 um), where the front end's pins on its new outline stand on a
band's highest track, next to its M6 obstruction; the top on the first
outline's front end routed clean. All 1,115 wires over the lanes were
routed within 1.14 times the distance from repeater to receiver (none
went round). Final stage 277 s, GDS 34 s. Excerpt: ``final_report.txt``.

Sign-off in part
----------------

``signoff run signoff/ratline.toml --only`` with every layout and timing
check but drc, lvs and the function checks (``bench``, ``coverage``,
``mutants``, ``gatesim``, ``rtl``), into ``build/signoff/ratline``.
Excerpt: ``signoff_partial.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``clean_signoff`` (first outlines)
     - ``ratline_route9``
   * - setup at SS, func
     - -117.0 ps, 20 endpoints
     - met: 0.0 ps on a lockup latch that borrows, +26.5 ps on the worst
       register (``u_merge.skid_valid`` to ``u_merge.m_axis_tdata[53]``);
       +28.4 ps at FF
   * - hold
     - -23.0 ps at SS, -34.3 ps at FF (443 endpoints)
     - -94.6 ps at SS (253 endpoints), -90.6 ps at FF (676), all in the
       merge strip, worst ``u_merge.g_lane[0].word[0]`` to
       ``u_merge.g_select[2].copy[2]/SI``
   * - port register skew (limit 46.25 ps)
     - 58.1 ps at SS, 53 registers
     - 58.9 ps at SS (20 of 331), 50.5 ps at TT (5), 47.9 ps at FF (4)
   * - clock pin slew (60 ps at TT)
     - passed
     - one pin at 69.3 ps (``core_rst_n/CLK``)
   * - data slew over 0.32 ns
     - 468 pins at SS, 358 at TT, 323 at FF; 8 outputs over their load
       limit
     - 88 pins at SS, 48 at TT, 42 at FF, worst ``_07004_/B`` at 0.58 ns;
       no output over its load limit
   * - parasitics
     - passed
     - failed: 173 nets with no or part of their parasitics, all of them
       nets of the fan-out trees
   * - IR drop
     - 2.14% VDD, 2.04% VSS
     - not measured: the check stopped reading the netlist (Yosys: ``Cannot
       add cell `\fanout_11494_0' because a signal with the same name was
       already created``)
   * - mean clock arrival at the registers (flow's report)
     - about 690 ps
     - 707.5 ps at SS, 447.1 ps at FF

Causes found in these figures:

- Hold. The global route's setup repair swapped 16 of the top's own clock
  trunk buffers to SLVT (one ``clkroot``, seven ``clkfeed`` and eight
  ``clkdelay``; ``4_cts.odb`` has none, ``5_1_grt.odb`` has them). The
  lane 0 merge words' gate chain (seven of them SLVT) then runs faster
  than the select registers' chain: their clocks arrive at 560 and 837 ps
  at SS. The routed trunk wires also run slower than the tree's estimate
  (60 to 92 ps a stage on the select registers' chain); how much of the
  277 ps each part gives was not measured. For the next run,
  ``flow/ratline/touch_limits.tcl`` puts the trunk's cells back on LVT
  after every repair (checked on this database: 16 put back).
- Parasitics and IR. ``flow/ratline/fanout_trees.tcl`` named each group's
  net after its buffer, so the netlist has a wire and a cell of the same
  name; the 173 nets are those groups' nets. Fixed for the next run (the
  nets end in ``_net``).

Not run on this top: drc, lvs and the function checks, the IR check (see
above), ``make targets`` and the channel check.

Flat timing and the views against it
------------------------------------

``scripts/flat_timing.sh`` on this top, the lane of ``lane_route3`` and
the front end of ``frontend_route5`` (their sign-off netlists and
parasitics; 561,725 instances flat, about 7 minutes a flat session).
Excerpts: ``flat_timing_summary.txt`` and ``views_flat_table.txt``. The
top's fan-out tree nets had no parasitics in the top's SPEF (above).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Views: setup, hold WNS (ps)
     - Flat: setup, hold WNS (ps)
     - Pin figures compared, over 10 ps
     - Worst difference where a side is under 50 ps
   * - func, SS
     - 0.0, -94.6
     - -61.2 (inside ``u_lane3``, the lane's own miss), -94.6
     - 80, 27
     - ``u_lane3/llr_data[110]`` hold: -10.5 views, -27.7 flat (+17.2);
       the lane 3 LLR outputs read 16 to 17 ps better on the views
   * - func, FF
     - +28.4, -90.6
     - +28.4, -90.6
     - 80, 10
     - ``u_frontend/scan_in[5]`` hold: 39.1 views, 49.4 flat (-10.3)
   * - shift, SS
     - +840.6, -22.0
     - +840.6, -22.0
     - 64, 2
     - ``u_lane3/llr_valid`` hold: 34.8 views, 23.3 flat (+11.5)
   * - shift, FF
     - +880.0, -57.5
     - +880.0, -57.5
     - 64, 15
     - ``u_frontend/scan_in[5]`` hold: 37.2 views, 53.9 flat (-16.7)

The worst slacks at the top now read the same on the views and flat in
every mode and corner (the first outlines: -34.3 ps on the views against
-71.9 ps flat at FF), since the views carry the partitions' wires. At the
partition pins the table still fails its 10 ps: the lane's LLR outputs
read up to 17.2 ps better on the views for hold at SS, the front end's
scan inputs up to 16.7 ps worse at FF, and the largest differences (up to
60.7 ps) are on pins with hundreds of picoseconds or more of slack
(``u_lane1/r_ready`` hold, ``u_frontend/cfg_scale[11]`` setup). The
causes were not read on this run. ``flat_timing.sh`` fails, as it should:
flat setup -61.2 ps (the lane), flat hold -94.6 ps (the merge strip) and
the table.

The 8 violations left by the detailed route lie between the front end's
pins on a band's highest track and the front end's M6 obstruction 32 nm
above it; M6 wants 72 nm next to a shape wider than 32 nm (the spacing
table of the kit's technology LEF). The same holds for a band's two
lowest tracks. ``flow/ratline/repeaters.tcl`` now keeps the wires over
the lanes off those three tracks (463 free tracks a lane, against 512);
the partitions' own pin placement (``flow/common/pins.tcl``) still uses
them and needs the same rule when the partitions are next built.
