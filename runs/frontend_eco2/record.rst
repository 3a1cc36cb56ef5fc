Front end hold ECO, second run (frontend_eco2)
==============================================

``make frontend-eco`` ran on frontend_route4's routed database with the
revised script: the flow's own ``6_final.spef`` for the timing before the
ECO (no extraction on the kept wires), slew repair before any cell is
locked, a leaf buffer for a far clock pin, a hold margin of 12 ps, fill
before the route, only the touched nets routed again, and the database
written before the extraction that reports the result. A first start at a
20 ps margin asked for 6,874 hold buffers on the front end's scan hops and
was stopped by the kernel's out-of-memory killer in its detailed route,
while the top's sign-off run took memory beside it; the margin went to
12 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, flow SPEF read back (both corners)
     - setup +21.6 ps, hold -4.8 ps, the same as the first ECO's extraction
   * - clock drivers upsized, leaf buffers
     - 2, 1 (a pin 88 um from ``clkbuf_3_7_0_clk_regs``)
   * - hold repair
     - 1,476 cells added, 2,927 nets to route again
   * - incremental detailed route
     - 1,413, then 577 violations; stopped in the third pass with
       ``DRT-1231`` (``u_rotator.late1_y[32]/SE`` has no access point), on a
       flop that the ECO did not touch
   * - every signal net routed again in the same session
     - 9,849, 1,632, 1,106, 584, 578, then 577 violations in every pass to
       the 64th (80 minutes in all, 27.5 GB at peak)
   * - after, extracted from the written database
     - setup +3.9 ps, hold +6.6 ps

The router's last report:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V5
   CutSpcTbl            0      0      0      5
   EOL                  0      3      0      0
   Metal Spacing      235    298      6      0
   Short                0     15      0      0
   eolKeepOut           0     15      0      0

Of the 577 markers, 540 involve a clock net, most of them a clock root
net (``clknet_0_*``, which carries the tree's double-spacing rule) against
a VDD or VSS rail on M1 or M2. The flow's own route of the same block, and
the first ECO's route with the fillers out, ended with none. The cause was
not found. Two differences stand out and were not tested: the fillers were
in the rows for this route, and the second route ran in the session in
which the first had stopped, so it may have reused the first's pin access.
A fresh session for the full route, as the tool notes suggest, is the next
step.

Sign-off
--------

``signoff run signoff/frontend.toml -D variant=eco --out
build/signoff/frontend-eco`` ran whole on the ECO's GDS
(``signoff_eco.txt``): 24 checks pass, routing, drc and lvs among them, so
the corner-spacing, V1 enclosure and wire-end faults of frontend_eco are
gone. The router's 577 markers do not show in the routing check, which
holds the clock nets to the LEF's spacing rather than to their
double-spacing rule (its own note), nor in the deck's windows. Clock-pin
slew, data-pin slew and FF hold now pass; clocks and electrical fail only
because their pending rows name misses that this variant no longer has.
One hold endpoint stays open at SS, the port path ``scan_in[0]`` to
``u_input.pin_data[36]/SI`` at -2.0 ps (frontend_route4: -7.1 ps), and
``record`` fails because setup fell from +48.1 to +3.9 ps against the
figures of runs/signoff.csv, which are frontend_route4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - frontend_route4
     - frontend_eco2
   * - Setup WNS at SS
     - +48.1 ps
     - +3.9 ps
   * - Hold WNS at SS and FF
     - -7.1, -4.8 ps (37 endpoints at FF)
     - -2.0 ps (one port path), met
   * - Clock-pin slew at TT
     - 93.4 ps on one pin
     - met
   * - Data-pin slew at SS
     - 0.3203 ns on one pin
     - met
   * - Cell area
     - 10,287 um2
     - 10,438 um2

The top still reads the front end of frontend_route4. The ECO routed every
signal net again, so the front end's band wiring, its abstract and the
top's pins over it would all have to follow. The setup margin that the
889 ps revision needs is also gone on this variant.
