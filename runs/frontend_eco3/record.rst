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

Its detailed route (``make frontend-eco``, on this ``eco_grt.odb``, with
the first stage's key kept by ``-o frontend-eco-grt``, since the script
has changed since) ran beside the clean checkout's top route and was
stopped by hand after 83 minutes, to free memory for the top's ECO route
and sign-off. Its first detailed route went 1,538 then 582 violations,
then stopped with ``DRT-1231`` (no access point) on
``u_rotator.late1_y[32]/SE``; the script destroyed that pin's net,
``net10033``, which is the scan enable to every flop, and routed again:
2,140 violations after the retry's first pass, at the stop. Peak memory
was 25.9 GB. No figure came out of this stage. A retry that reroutes the
scan enable whole is the wrong answer to one pin without access; the next
run should reroute only that pin's branch (not tried).
