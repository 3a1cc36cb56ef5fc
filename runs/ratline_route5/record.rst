Top routed, GDS and first whole sign-off run (ratline_route5)
============================================================

The top was placed again on the netlist of ratline_route4 and the views of
the rebuilt front end (frontend_route4) and the routed lane (lane_route2),
with neither of that run's trial fixes. It then went through its clock
tree, global route with its own repair and a second route, detailed route,
the final database and the GDS, which merges the partitions' GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, SS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow or DRC
   * - clock tree (balance target 721.3 ps, 487 delay buffers), after repair
     - 130 s
     - -266.9
     - -30.3
     - +6.0
     -
   * - global route, before its repair
     -
     - -417.7
     - -65.1
     - -257.2
     - 0 overflow
   * - after the repair on the route's parasitics (668 buffers for slew, 45
       rebuffer cells removed, 1,983 hold buffers) and a second route
     - 2,434 s
     - -330.8
     - -46.3
     - -103.6
     - 768 edges one wire over
   * - detailed route (6,952, 326, 63, 1, 1, then 0 violations)
     - 2,708 s, 20.5 GB
     -
     -
     -
     - 0 violations
   * - final, extracted (project's report)
     -
     - -220.6
     - -32.0
     - -73.0 SS, -104.7 FF
     -

The setup repair at global route was capped at 600 iterations, after an
uncapped one went 2,100 iterations without moving the worst slack. Most of
the global-route stage went to hold repair (1,983 buffers). The routed top
has 19,238 cells of its own (3,028 flops, 11,379 buffers, SLVT 5.7%) on a
608.69 x 380.16 um die. Detailed routing ended clean although global route
had left 768 edges one wire over.

The worst setup paths run from the front end's ``in_ready`` pin to the input
buffer's words (153 endpoints at global route). The pin's own
clock-to-output is 412 ps in the front end's view, and the top then fans it
out over the port strip, about 400 ps in ten buffers. Next come the vector
bus into lane 3 (-231 ps at global route), the core reset into lane 3, and
the lanes' LLR words into the merge strip, whose hold repair cost setup.
The R bus copies stay spread over the die: their clock pins reach 540 ps of
slew at TT and fail the pulse-width check.

Picture: ``ratline_final.png`` (the partitions' abstracts with their M6
bands), report excerpt: ``final_report.txt``.
