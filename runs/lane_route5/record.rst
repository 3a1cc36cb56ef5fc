Lane with an SLVT clock tree (lane_route5)
==========================================

The lane was built again from global placement in the main build, six
threads, at commit ``65cd052``, with the rebuilt fan-out trees and the Vt
pass of run ``lane_route4`` and one change to its clock tree. The tree
builder puts the lane's 149 clock gates on one tree and its 2,624 ungated
flops on another, which share only the ``clk`` port, so the 5% OCV acts on
the whole insertion delay of both: about 32 ps of the 44 ps that each
failing path of ``lane_route3`` lost to its clock. The tree is now built of
SLVT ``BUFx12``, and the clock gates are swapped to SLVT ahead of it
(``flow/lane/route.mk``, ``flow/lane/cts_prepare.tcl``). On
``lane_route3``'s routed database SLVT clock buffers had taken the worst
launch's insertion from 356 to 306 ps.

The first start of the global route stopped where ``lane_route4``'s had,
this time in the route's own ``repair_design``::

   [INFO FLW-0978] Vt pass 3: 582 cells to SLVT, setup WNS -17.5 ps
   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

The swaps, made through the database, leave their nets' placement
estimates stale. The pass now ends with a fresh estimate of every net
(commit ``65cd052``), and the stage ran through.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``lane_route3``
     - ``lane_route4``
     - This run
   * - global placement
     - 
     - 
     - 544 s, 23 trees rebuilt (300 placer buffers out, 586 in)
   * - placed, after repair
     - -30.1 ps
     - -12.9 ps
     - -12.9 ps, hold -3.1 ps (814 s)
   * - clock tree, before its repair
     - 
     - -147.9 ps, hold -73.2 ps
     - -101.6 ps, hold -35.3 ps (36 delay buffers)
   * - clock tree, after its repair
     - -48.3 ps
     - -65.9 ps
     - -36.9 ps, hold +4.5 ps (1,888 s, 41 hold buffers)
   * - Vt pass before the global route
     - 
     - 
     - 9,300, 1,680 and 582 cells, -26.4 to -17.5 ps on placement wires
   * - global route, after its repair
     - -85.5 ps
     - -89.3 ps
     - -52.4 ps (TNS -7.45 ns, 3,692 endpoints), hold +6.0 ps, overflow 0
       (1,774 s, 420 hold buffers)

At the global route the lane has 117,844 cells, 24.6% of them SLVT
(limit 35%), 20,102 buffers and 6,278 ``HB`` delay cells.

The detailed route took 3 h 19 min, the stage paused for 30 minutes at its
start while another run's 26 GB route finished (peak 38.4 GB); it ended with
no violations (8 left after the fourth iteration, none after the last),
557,154 um of wire.

.. image:: lane_final.png
   :width: 300px
   :alt: The routed lane of run lane_route5

Sign-off of the routed lane, parasitics, slack, clocks and electrical only
(``signoff run signoff/lane.toml --only parasitics,slack,clocks,electrical``,
folder ``build/signoff/lane_route5``, ``signoff_part.txt``; its electrical
FAIL is only the stale pending row, since removed):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_route3``
     - This run
   * - Setup at SS, func
     - -62.3 ps, 2,615 endpoints, TNS -53.15 ns
     - -32.1 ps, 178 endpoints, TNS -2.25 ns
   * - Hold, func
     - +11.6 ps at SS, -1.3 ps at FF
     - +15.4 / +6.1 / +1.7 ps at SS / TT / FF
   * - Slew, capacitance, fan-out (electrical)
     - 49 to 71 pins over 0.32 ns
     - passes at every corner in both modes
   * - Clock pin slew at TT
     - 81.7 ps, 35 pins over 60 ps
     - 73.2 ps, 16 pins over (port register skew passes)
   * - Parasitics
     - passes
     - passes

The worst path runs ``u_engine_a.g_look_half[0].from_slicer`` to
``u_builder_a.s2_abs1[1]``: launched at 295.1 ps behind the clock gate
``u_engine_a.u_s0_gate`` and captured at 249.5 ps on the ungated tree, so
45.6 ps of the period still go to the two trees' difference. Sharing the
upper tree between gated and ungated flops (C1) remains the next change;
the lane's ECO (Vt swaps and sizing on the routed database) has not run on
this database. Not run: drc, lvs, the function checks and the whole run.
