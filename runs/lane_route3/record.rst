Lane on its new outline (lane_route3)
=====================================

The lane was built from synthesis to its GDS in the main build at commit
``6a29691``, six threads: its outline sized from its routed area at the RTL
freeze (17,275 um2) at 48%, die 191.808 x 190.080 um, with the top's
repeater drive on its pins and the timing-driven placer's own buffering
kept. A first start without that buffering read -1,315.3 ps at detailed
placement before repair (TNS -718 ns) and -818.2 ps after 190 repair
iterations, and was stopped (the first pass: -228.3 ps before repair).

.. image:: lane_final.png
   :width: 250px
   :alt: The routed lane on its new outline, its two SRAMs on the north edge

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_route2`` (first outline)
     - ``lane_route3``
   * - Die
     - 177.12 x 178.56 um
     - 191.808 x 190.080 um
   * - Setup WNS at SS: placed, after the tree, global route, routed
     - -11.8, -48.9, -84.1, -64.7 ps
     - -30.1, -48.3, -85.5, -62.3 ps
   * - Setup TNS at SS, routed
     - -27.1 ns
     - -53.1 ns
   * - Hold WNS, routed, SS / FF
     - +7.0 / -8.8 ps
     - +11.6 / -1.3 ps
   * - Mean clock arrival, SS / FF
     - 344.9 / 207.8 ps
     - 323.4 / 198.0 ps
   * - Worst path, launch / capture latency at SS
     - 372.3 / 318.2 ps
     - 356.3 / 294.8 ps (``a_index[0]`` to ``u_engine_a.g_slot[2].u_slot.fields[76]``)
   * - Utilisation, routed
     - 56.0%
     - 48.3%
   * - Cells (buffers), SLVT
     - 119,367 (27,878), 14.7%
     - 118,750 (27,272), 13.5%
   * - Hold buffers, tree and global route
     - 6,973 and 455
     - 6,461 and 362
   * - Detailed route
     - 0 violations, 2 h 34 min, 36.5 GB
     - 0 violations, 2 h 32 min, 37.3 GB

The outline closes the utilisation target on the routed lane (48.3%
against 48% +-2). Setup is as far from closure as on the first outline:
the path gates' registers are clocked early (run ``lane_clock``), and the
worst path loses 61.5 ps between launch and capture latency. Timed at
889 ps by STA (``make lane-sta-b0``) it reads -98.3 ps on 4,493 endpoints
(TNS -182.3 ns) whose cones hold 88,385 instances, against a B0 budget of
5,938. Excerpt: ``final_report.txt``.

Not run: signoff on this lane, its abstract with wires, the hold ECO, and
any top on its routed views.
