Lane with rebuilt fan-out trees and a Vt pass (lane_route4)
===========================================================

The lane's setup miss on run ``lane_route3`` (-62.3 ps at SS on 2,615
endpoints) was read from its routed database and SPEF in one STA session
that gave the same figures as signoff. Three causes add up:

- Data paths of 26.5 stages on average, 27% of whose delay sits in the
  17,250 buffers that the timing-driven global placer inserted at 19%
  overflow and the lane keeps (``GPL_KEEP_OVERFLOW = 1``); no later
  repair removed one. The slot select from ``a_index`` (net ``_054575_``,
  765 loads over 75 x 133 um) ran through up to five of them in series,
  ``place33278`` to ``place33270``, 478 ps on the worst 139 endpoints.
- 5,932 of the 8,455 cells on the failing paths are still LVT; each of the
  flow's three setup repairs ended on RSZ-0062.
- About 44 ps of skew on the failing paths: the tree puts the 149 clock
  gates and the 2,624 ungated flops on trees that share only the clk port
  (no pessimism removed), and balancing put three delay buffers (94 ps)
  at the ungated tree's root. Equal launch and capture latency would pass
  2,407 of the 2,615 endpoints; removing one delay buffer moved the miss to
  the gated-to-ungated paths (-86.7 ps) and broke hold.

Changes: after global placement, ``flow/lane/fanout_trees.tcl`` takes down
each placer tree of 128 to 2,048 loads over 50 um or more and builds it
again as leaf buffers of about 20 loads under trunk buffers of up to 8
leaves, the loads within 12 um of the driver staying on it; a Vt pass
swaps every LVT cell on the paths under the setup margin to SLVT
(``flow/lane/grt_repair.tcl``).

Trials to placement, in side builds at four threads
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed setup at SS
     - Note
   * - ``lane_route3`` (placer buffers kept)
     - -30.1 ps
     - 
   * - placer buffers dropped (``GPL_KEEP_OVERFLOW = 0``)
     - -433.5 ps in the repair, stopped
     - 3,346 buffers from repair_design, TNS -343 ns
   * - placer buffers kept, 23 trees rebuilt
     - -13.5 ps
     - 300 placer buffers out, 586 in

The Vt pass was tried on ``lane_route3``'s global-route database with
placement wires: three passes swapped 10,303, 2,058 and 888 cells in
157 s, SLVT 13.1% to 23.8%, setup -45.5 to -15.8 ps (TNS -31.8 to
-0.2 ns), hold -24.0 ps left for the repair. ``repair_timing`` with Vt
swaps alone had made 1,700 swaps in an hour on the same database.

Main build
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``lane_route3``
     - This run
   * - placed (after repair)
     - -30.1 ps
     - -12.9 ps
   * - after the tree and its repair
     - -48.3 ps, hold +4.5 ps
     - -65.9 ps, hold +4.7 ps
   * - global route, after its repair
     - -85.5 ps
     - -89.3 ps, hold +6.0 ps

The Vt pass ran after the global route's repair: 11,023, 2,556 and 1,224
cells swapped, while the setup figure stayed at -90.6 ps, and the
incremental route that followed stopped::

   [INFO FLW-0978] Vt pass 3: 1224 cells to SLVT, setup WNS -90.5 ps
   [ERROR EST-0104] inconsistent parasitics state

The swaps, made through the database, left the global route's estimated
parasitics stale. The pass now runs before the global route, on placement
wires, and the route's own repair follows it (commit ``9c0699b``). The
gain of the rebuilt trees at placement did not survive the clock tree
(-65.9 against -48.3 ps), which points at the skew above; the tree's
structure is the next change. The lane was started again from synthesis
with the moved pass and stopped in its clock tree stage, when CI's
floorplan check at global placement found the rebuilt trees' 1,172
supply pins loose (the script now ties them); no routed figure of these
changes exists.
