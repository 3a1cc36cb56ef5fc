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

Sign-off
--------

``signoff run signoff/ratline.toml`` ran whole on the routed top, its GDS
merged with the partitions' (3 times the tools' time-outs; drc alone took
57 minutes over 476 windows). 20 checks pass, drc among them. It fails
slack, clocks, electrical, ir (2.14% on VDD against the top's 2%), lvs (two
shorts in the top's own routing, not traced yet), levels (the partitions'
runs are not PASS), equiv and rtl (the front end's ``scan_in`` pins are fed
by the top's scan flops, which the RTL does not have) and structure (26
unread AXI4-Lite input bits and 2 constant response bits). Structure passes
(``--only structure,equiv,rtl``) once those bits are listed under
``[[allow]]`` with their reason; a whole run with that entry has not been
made. Listing ``u_frontend/scan_in*`` under ``[[inserted]]`` was refused
(it matches no port), so equiv and rtl stay open. ``make targets`` on this
build (``targets.txt``) adds the lane's utilisation, the size, the
channels between the lane columns (12.69 um against 10) and the top's IR
share; the drop over all levels is 2.74% on VDD and 2.87% on VSS against
3%.
