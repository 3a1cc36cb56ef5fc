Front end B0 rounds on its signed-off A0 (frontend_b0)
======================================================

B0 starts from the front end's signed-off A0 database, the ECO of run
``frontend_eco5``. ``make frontend-sta-b0`` times it at 889 ps with
``constraints/frontend_func_b0.sdc``: -30.3 ps at SS on 36 endpoints
(TNS -387.9 ps), all on the SRAM read side (``u_vectors.flight_bank[2]``
to ``u_vectors.head_data[87]`` the worst), 497 instances in their cones,
SLVT 8.33%.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at 889 ps, before / after (STA)
     - Hold
     - Sign-off
   * - ``b0_a`` (from A0)
     - 49 cells swapped to SLVT in place, SLVT 8.40%
     - -30.3 / -21.4 ps (36 / 8 endpoints)
     - +6.2 ps
     - whole run (``b0_a_signoff.txt``): frozen and equiv pass, setup
       -21.4 ps on 8 endpoints; power, ir and sdc failed on the
       configuration (the workload ran at 925 ps, the port drive was A0's
       old one), since corrected
   * - ``b0_b`` (from ``b0_a``)
     - 7 cells sized, 15 nets to route
     - -21.4 / -1.6 ps (8 / 1 endpoint), before routing
     - +6.2 ps
     - its first detailed route stopped on DRT-1231 and left 546
       markers (see below); routed again from the guides in a new
       session with 0 violations. Sign-off without drc, lvs and the
       function checks (``b0_b_signoff_part.txt``): frozen, equiv and
       routing pass; setup -2.2 ps on one endpoint
       (``u_vectors.head_data[18]``), hold +5.6 ps; IR on VSS 1.0196%
   * - ``b0_c`` (from ``b0_b``)
     - the one failing endpoint's flop to SLVT in place
     - -2.2 / +0.6 ps
     - +5.6 ps
     - without drc, lvs and the function checks
       (``b0_c_signoff_part.txt``): slack passes at 889 ps (+0.58 ps,
       hold +5.6 ps), frozen and equiv pass, 59 cells changed against A0;
       IR on VSS 1.0196% against 1%; the routing check was stopped by the
       machine's memory limit beside the lane's detailed route (exit -9)

The ECO budget (``scripts/eco_count.py``, ``eco_count.txt``) counts 166
changed cells over the three rounds against 3,632 (5% of A0's 72,632
instances). Each round's frozen check compares with A0, so the sum counts
``b0_a``'s swaps three times and is an upper bound; ``b0_c`` alone
changes 59 cells.

B0's IR drop on VSS is the front end's last open figure at 889 ps. The
worst node is ``delaybuf_42_clk`` at (80.892, 87.48) um, a clock-tree
delay buffer at the east end of a short row beside an SRAM, with
``clkbuf_3_2_0_clk_regs`` and a tree dummy load on the same rail end.
A0 reads 0.983% there (6.88 mV) and B0 7.14 mV, since the power rises
with the clock (69.1 against 67.4 mW). Swaps in place cannot lower it; a
round that moves those clock cells toward the grid's vias needs a
detailed route, which did not fit beside the lane's this session.

The configuration errors of ``b0_a``'s whole run were fixed: rerun with
``--only power,ir,sdc`` (``b0_a_signoff_fix.txt``), power and sdc pass
and IR reads 1.0219% on VSS.

Round b0_b's detailed route
---------------------------

The first detailed route of ``b0_b`` ran the incremental route, which
stopped on DRT-1231 at an untouched pin
(``u_rotator.u_phase5.stages[30]/SI``), and then, in the same session,
routed every signal net again from the guides. That second route ended
all 64 iterations on 546 metal spacing markers on M1 and M2 (216 and
330), each between a clock net under the tree's double-spacing rule and
a supply rail, most of them a clock buffer's or clock gate's own pin
18 nm from its own rail. Routed again from the same ``eco_grt.odb`` in a
new session, the whole route counted exactly 546 fewer markers at every
iteration and ended with none after 7 (84 min, 26.8 GB), with the same
clock wiring (all 82,542 clock-net shapes equal, 27 of 72,835 nets of
another length):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Same session as the stopped route
     - New session
   * - 0
     - 17,144
     - 16,598
   * - 1
     - 2,025
     - 1,479
   * - last
     - 546 after 64
     - 0 after 7

A second ``detailed_route`` in one session keeps the markers of the
first (``frontend_eco2``'s whole route after its stop ended on 577 such
markers in the same way). The ECO's detailed route now runs once a
session: a stopped incremental route ends the run (``FLW-0960``), to be
routed again with ``RATLINE_ECO_ROUTE_ATTEMPTS=0`` (commit ``f6cb792``).
``b0_b``'s routed database is the new session's, with its final report
and GDS from ``make frontend-b0-final``'s last step.

