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

Sign-off whole
--------------

``make NUM_CORES=6 lane-signoff`` at commit ``9d5d9c1`` (the lane's
stages up to date, so the database is the one above) ran alone but for an
abstract step and STA sessions beside it, in 1,164 s: SIGNOFF OPEN, 25
checks pass; open: slack, clocks and electrical. Excerpt:
``signoff_whole.txt``.

- Slack: setup -62.3 ps at SS in func, 2,615 of 26,398 endpoints, TNS
  -53.15 ns (the path above); hold -1.3 ps at FF in func and shift on two
  endpoints (``u_builder_b.repair_abs1[14]`` to
  ``u_engine_b.g_slot[2].u_slot.residual[4]/SI``).
- Clocks: clock pin slew 81.7 ps at TT on
  ``u_engine_b.g_slot[4].u_slot.fields[31]/CLK``, 35 of 13,022 pins over
  60 ps (the first outline: 79 pins, up to 119.7 ps).
- Electrical: 49 pins over the 0.32 ns slew limit at SS, 30 at TT and 71
  at FF, worst ``place33860/A`` at 0.3614 ns at FF.
- The mutants check passed 2 of 2 in the whole run (it could not start its
  bench in the clean checkout's run beside the front end's).

The abstract was written from this database with its SPEF, one corner a
session (``make NUM_CORES=6 lane-abstract``).

Where the setup goes
--------------------

Read from the routed database with its SPEF at SS (scripts in the session's
scratch, not in the repository): of the 2,615 failing endpoints, 139 (the
worst, in ``u_engine_a.g_slot[].u_slot.fields``) pass through one chain of
five placer buffers on a net from ``a_index`` that fans out to about 160
loads over every slot: ``place33278`` (BUFx3, 26 loads) to ``place33270``
(BUFx5, 45 loads), 63 to 126 ps a stage at 115 to 150 ps slew, 478 ps in
all. None of the other 2,476 failing paths has a stage over 60 ps: they
are 27 to 35 stages of logic (``s0_head`` to ``s2_abs``, ``forming`` to
``job_magnitude``, ``s2_abs`` to ``early_look``) at 790 to 850 ps,
launched 390 to 450 ps after the clock edge (clock-to-Q included).

SLVT swaps on the routed database (trial)
-----------------------------------------

A copy of the routed database took ``eco/b0_round.tcl``'s swap step with
the A0 constraints in place of B0's, over the cones of the 2,615 failing
endpoints at 925 ps (67,547 cells free to change, clock cells kept). Swaps
keep every wire.

.. list-table::
   :header-rows: 1

   * - Figure at SS, flow constraints, SPEF read back
     - Before
     - After 4,172 swaps
   * - Setup WNS
     - -62.3 ps
     - -42.4 ps (worst ``u_engine_b.job_magnitude[18]``)
   * - Setup TNS, failing endpoints
     - -53.1 ns, 2,615
     - -1.83 ns, 185
   * - Hold WNS (both corners)
     - -1.3 ps
     - -1.3 ps (no swap taken back)
   * - SLVT share
     - 13.53%
     - 17.04% (20,240 of 118,750 cells)

The swapped copy kept every wire (``b0_apply``: 9,707 nets on swapped
cells, none without wires). It is a trial on a scratch copy, not a stage
of the flow, and has not run signoff. The worst path that stays has its
cells swapped already; the rest needs sizing, which moves pins and needs
a detailed route (``make lane-eco``).
