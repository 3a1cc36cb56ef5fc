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
