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

The ECO budget (``scripts/eco_count.py``, ``eco_count.txt``) counts 226
changed cells over the four rounds against 3,632 (5% of A0's 72,632
instances). Each round's frozen check compares with A0, so the sum counts
``b0_a``'s swaps four times and is an upper bound; ``b0_d`` alone
changes 60 cells (``b0_c`` 59).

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


Round b0_d: one clock delay buffer resized for the drop on VSS
---------------------------------------------------------------

On ``b0_c``'s sign-off drop map the VSS rail at y = 87.48 um rises from
0.4 mV at x = 70 um to 7.14 mV at its east end (x = 81.4 um, beside the
SRAM), with no strap via between. Almost all of its current is that of
two clock cells at the end, ``clkbuf_3_2_0_clk_regs`` (``BUFx16f``, 36.3 uW
at TT) at x = 79.16 um and ``delaybuf_42_clk`` (``BUFx12``, 21.5 uW) at
x = 80.89 um. From the map, the end's drop is about 72.6 ohm x (I1 + I2) +
37 ohm x I2, so 1.3 uA less in the delay buffer (0.9 uW) brings it to
7.0 mV. The frozen clock tree keeps both cells in place; a round may resize
a clock buffer under ``except``.

Read on ``b0_c``'s database with the flow's extraction at 889 ps (SS
power, the buffer's output load unchanged):

.. list-table::
   :header-rows: 1

   * - ``delaybuf_42_clk``
     - internal power
     - setup WNS
     - hold WNS
   * - ``BUFx12`` (b0_c)
     - 5.18 uW
     - +0.58 ps
     - +5.55 ps
   * - ``BUFx10``
     - 4.36 uW
     - +0.59 ps
     - +5.55 ps
   * - ``BUFx8``
     - 3.49 uW
     - +0.41 ps
     - +5.44 ps
   * - ``BUFx6f``
     - 2.73 uW
     - +0.59 ps
     - +5.56 ps

Round ``b0_d`` (``make frontend-b0-round B0_ROUND=b0_d
B0_FROM=.../b0_c/6_final.odb B0_RESIZE="delaybuf_42_clk
BUFx6f_ASAP7_75t_L"``) resizes that one cell at its place and leaves two
nets to route. The incremental route of those two nets (first route of
its session) stood at 547 markers after its first iteration and at 547
through the next ones, as ``b0_b``'s had: the markers are those of the
untouched clock wiring as the incremental route reads it, not of a second
route in one session. It was stopped, and the round routed every signal
net again from the guides in a new session.

Routed again from the guides in a new session (``make frontend-b0-final
B0_ROUND=b0_d``): 16,597 markers after the first iteration, none after
the sixth (52 min 38 s of detailed route, 26.5 GB); at A0's 925 ps the
flow's extraction reads setup +20.8 ps and hold +5.55 ps.

Sign-off, whole (run folder ``build/signoff/frontend_b0-b0_d``;
``b0_d_signoff.txt`` holds its summary lines): a first run without
``--record`` passed every check but ``record``, a run with ``--record``
beside the lane's detailed route was ended by the machine's memory limit
(the kernel ended its signoff process, which had the highest
out-of-memory score, set by the project on its own expendable runs), and
the run with ``--record`` alone afterwards reads SIGNOFF PASS: 29 checks
pass, its row is in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b0_c``
     - ``b0_d``
   * - setup at 889 ps, SS
     - +0.58 ps
     - +0.06 ps
   * - hold, FF
     - +5.6 ps
     - +5.5 ps
   * - IR drop (worst of VDD and VSS)
     - 1.0196% (VSS)
     - 0.938%
   * - power
     - 69.1 mW
     - 69.1 mW
   * - cells changed against A0 (added + removed + resized + moved)
     - 59
     - 60 (58 resized, 2 moved)
   * - frozen (with ``delaybuf_42_clk`` excepted), equiv, drc, lvs,
       function checks
     - frozen and equiv pass; the rest not run
     - pass (SIGNOFF PASS)
