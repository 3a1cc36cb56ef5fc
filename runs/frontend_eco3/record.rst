Front end ECO, third run (frontend_eco3)
========================================

``make frontend-eco-grt`` ran on frontend_route4's routed database with
the two-stage script (placement estimates for new nets, setup repair,
slew repair again after legalisation, 12 ps hold margin).

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, flow SPEF read back (both corners)
     - setup +21.6 ps, hold -4.8 ps (flow SDC)
   * - clock drivers upsized, leaf buffers
     - 2, 1 (as in frontend_eco2)
   * - setup repair
     - none needed
   * - hold repair
     - 1,564 endpoints under the margin
   * - cells added, nets to route again
     - 1,454, 2,905 (frontend_eco2: 1,476 and 2,927)
   * - after the global route (estimated new nets)
     - setup +5.2 ps, hold +12.0 ps

Its detailed route (``make frontend-eco``) has not run in this session.
