Lane ECO on lane_route3 (lane_eco2)
===================================

``make NUM_CORES=6 lane-eco-grt`` ran on lane_route3's routed database and
the flow's own ``6_final.spef`` (flow SDC, both corners, six threads),
with setup repair on (``ECO_SETUP = 1``), the 12 ps hold margin and the
58 ps clock-slew target at SS.

A first start stopped in its setup repair after 1,500 iterations (at
-49.5 ps): a pin swap on a gate of a kept net (``ODB-0372``, ``Attempt to
disconnect iterm _161121_/B of dont_touch net _039381_``). The ECO's setup
repair now skips pin swaps as well as buffer removal and gate cloning.

First stage (``eco_grt.odb``, 1,366 s)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, flow SPEF read back (both corners)
     - setup -62.3 ps at SS (2,615 endpoints), hold -1.3 ps
   * - clock drivers upsized, leaf buffers
     - 34 leaf buffers for flops far from their tree buffer
   * - signal nets kept as routed (over a macro or longer than 100 um)
     - 380, with their drivers
   * - repair_design
     - 7 slew violations, 7 buffers
   * - setup repair
     - 1,878 cells resized (555 up, 1,323 to a faster Vt), 213 buffers;
       -20.8 ps left (RSZ-0062)
   * - legalisation, hold repair
     - 1,683 cells resized in all, 3,057 endpoints under the 12 ps margin,
       1,306 hold buffers
   * - cells added, nets to route again
     - 3,204, 10,663
   * - after the global route (new nets estimated from placement)
     - setup -37.2 ps (TNS -3.96 ns), hold +12.0 ps
