Front end ECO on frontend_route5 (frontend_eco4)
================================================

``make NUM_CORES=6 frontend-eco-grt`` and then ``make NUM_CORES=6
frontend-eco`` ran on frontend_route5's routed database and the flow's
own ``6_final.spef`` (flow SDC, both corners, six threads), with setup
repair on, the 12 ps hold margin and the 58 ps clock-slew target at SS,
into the flow variant ``eco``. The detailed route ran beside the top's
(run ``ratline_route9``), with the kernel told to end it first if memory
ran out.

First stage (``eco_grt.odb``, 179 s)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, flow SPEF read back (both corners)
     - setup +17.9 ps, hold -21.5 ps
   * - clock drivers upsized
     - 3 (BUFx12 to BUFx16f), among them the driver of
       ``u_vectors.bank_we[3]/CLK`` (173.4 ps at SS)
   * - leaf buffers
     - 2, for ``u_vectors.bank_we[3]`` (106 um from its tree buffer) and
       ``u_angles.bank_wdata[113]`` (50 um)
   * - signal nets kept as routed
     - 968, with their drivers
   * - repair_design, setup repair
     - 1 slew violation (2 buffers); +13.2 ps after setup repair, 3 cells
       resized
   * - hold repair
     - 1,506 endpoints under the 12 ps margin, 109 hold buffers
   * - nets to route again
     - 2,809 (13 kept nets with a hold buffer among them)
   * - after the global route (new nets estimated from placement)
     - setup +13.2 ps, hold +12.0 ps

Second stage (the detailed route): stopped
------------------------------------------

The detailed route of the 2,809 nets (``flow/common/eco_detail.tcl``)
reached its 2nd optimization iteration (615, then 606 violations) and
stopped with ``[ERROR DRT-1231] Pin
u_rotator.u_givens5.stages\[40\]$_DFF_P_/SI does not have access
point``. The script destroyed that pin's net and routed again from the
start: 2,149 violations after the 0th iteration (16 minutes, 26.4 GB at
peak), 1,221 after the 1st, and in the 2nd a stop on another pin,
``u_rotator.u_givens1.stages\[10\]$_DFFE_PP_/SE``. The third attempt was
stopped to free the machine for the top's detailed route, so the variant
has no routed database and signoff has not run on it. The stops come in
the search-and-repair iterations, not at the pin access step, on flops
whose pins the first route reached; the cause was not found. The first
stage's figures above are therefore unconfirmed.
