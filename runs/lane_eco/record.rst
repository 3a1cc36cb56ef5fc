Lane ECO on lane_route2 (lane_eco)
==================================

``make lane-eco-grt`` ran on lane_route2's routed database and the flow's
own ``6_final.spef`` (flow SDC, both corners, six threads), with setup
repair on (``ECO_SETUP = 1``) and the 12 ps hold margin.

Two starts stopped before the database was written, and each changed the
script:

- With 81 clock leaf buffers made through the database, repair_design
  stopped on an inconsistent estimate (``EST-0104``). The script now
  estimates and reads the flow's SPEF again after such buffers.
- Setup repair stopped the incremental global route (``GRT-0703``, no
  segment to a pin's position) at its 1,020th iteration, right after its
  third buffer removal, at -28.7 ps. Buffer removal and gate cloning are
  now off in the ECO's setup repair.

First stage (``eco_grt.odb``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, flow SPEF read back (both corners)
     - setup -64.7 ps at SS (TNS -27.1 ns, 1,618 endpoints), hold -8.8 ps
   * - clock drivers upsized, leaf buffers
     - 23 (BUFx12 to BUFx16f), 81 (``u_rmem.word`` flops 28 to 48 um from
       their tree buffers, the clock-pin slew misses of lane_route2)
   * - repair_design
     - 4 slew violations, 5 buffers
   * - setup repair
     - 1,888 cells resized (462 up, 1,426 to a faster Vt), 181 buffers,
       555 pin swaps; -15.0 ps left (TNS -32 ps), RSZ-0062
   * - hold repair
     - 3,394 endpoints under the 12 ps margin; 3,276 HB4xp67 hold buffers
       (the repair's table reads 114, its final pass alone)
   * - cells added, nets to route again
     - 3,543, 11,158
   * - after the global route (estimated new nets)
     - setup -15.0 ps (TNS -34 ps), hold +12.0 ps

The detailed route of the 11,158 nets (``make lane-eco``) has not run:
the lane's detailed route takes 36 GB, and it could not run beside the
clean checkout's lane route in this session.
