B0 readiness at 889 ps (b0_readiness)
=====================================

B0 runs the core clock at 889 ps, and ``clk_ctrl`` at 1778 ps, on A0's
routed databases. This run times the routed databases of run
``clean_signoff`` (the clean checkout's lane, front end and top, the top on
its partitions' slow views of that run) at the B0 period by STA alone, to
find how far each level is from B0 and which instances a timing ECO would
have to touch.

How it was run
--------------

Each level ran ``make LEVEL-sta-b0`` with ``B0_DB`` set to the level's
``6_final.odb`` of run clean_signoff and, for the top, ``B0_VIEWS`` set to
that run's build. One session ran at a time, with two threads and a
virtual memory limit of 8 GB (``ulimit -v``). ``scripts/b0_sta.tcl`` reads
the SS libraries, the database and the flow's ``6_final.spef`` beside it,
and the level's B0 constraints (``constraints/LEVEL_func_b0.sdc``) with the
tree built and clocks propagated. The B0 constraints are the functional
ones with these changes:

.. list-table::
   :header-rows: 1

   * - Setting
     - A0
     - B0
   * - ``clk`` period
     - 925 ps
     - 889 ps
   * - ``clk_ctrl`` period (top)
     - 1850 ps
     - 1778 ps
   * - Partition pin budgets (60% of the period)
     - 555 ps
     - 533.4 ps
   * - Top scan budgets (50% of the period)
     - 463 ps
     - 444.5 ps
   * - Reset bound into the synchronisers (top)
     - 925 ps
     - 889 ps

Uncertainty, derates, drivers, loads and the top's ``s_axis_*``,
``m_axis_*`` and ``s_axil_*`` budgets (360, 440 and 850 ps) are A0's.

The script was first run with the A0 constraints (``RATLINE_SDC``) to see
that it reads what sign-off reads. It gave the lane -64.7 ps on 1,616
endpoints (TNS -27.06 ns), the front end +48.1 ps and the top -116.9 ps on
20 endpoints (TNS -0.65 ns), equal to the setup figures of run
clean_signoff's sign-off.

Figures at 889 ps
-----------------

The cone of a failing endpoint is its fan-in within the level, traced back
to the registers, SRAMs, partitions and ports that launch into it. Its
instances are the combinational cells in it and the registers that launch
into it (the registers that end the failing paths are not counted unless
they also launch). The SLVT share counts every standard cell but taps and
fill.

.. list-table::
   :header-rows: 1

   * - Level
     - Failing endpoints
     - WNS (ps)
     - TNS (ns)
     - Cone instances
     - Of them SLVT cells
     - SLVT share
   * - Lane
     - 4,174
     - -100.7
     - -131.27
     - 87,938 (78,314 cells and 9,624 registers)
     - 16,864
     - 14.74% (17,589 of 119,367)
   * - Front end
     - 0
     - +23.1
     - 0
     - 0
     - 0
     - 2.98% (2,089 of 70,050)
   * - Top
     - 40
     - -152.9
     - -1.76
     - 255 (198 cells and 57 registers)
     - 22
     - 3.49% (529 of 15,178)

The tool's lines::

    b0_sta: lane failing endpoints 4174 (timer 4174)
    b0_sta: lane setup WNS -100.7 ps TNS -131265.5 ps
    b0_sta: lane cone instances 87938: 78314 cells (16864 SLVT) and 9624 registers that launch into them
    b0_sta: lane SLVT share 14.74% (17589 of 119367 cells)
    b0_sta: frontend failing endpoints 0 (timer 0)
    b0_sta: frontend setup WNS 23.1 ps TNS 0.0 ps
    b0_sta: frontend SLVT share 2.98% (2089 of 70050 cells)
    b0_sta: ratline failing endpoints 40 (timer 40)
    b0_sta: ratline setup WNS -152.9 ps TNS -1759.6 ps
    b0_sta: ratline cone instances 255: 198 cells (22 SLVT) and 57 registers that launch into them
    b0_sta: ratline SLVT share 3.49% (529 of 15178 cells)

Each lane session took 2 min 43 s with a peak of 2.4 GB, the front end's
38 s and 1.3 GB, and the top's 13 s and 0.8 GB.

What the figures mean
---------------------

The front end meets B0 as routed, by 23.1 ps on a path inside the
rotator's CORDIC units (from ``u_rotator.cycle[0]`` to
``u_rotator.g_unit[2].u_cordic.shifted_y[124]``). Its worst A0 path ran
from a register-field pin (``cfg_scale[8]`` to ``u_input.pin_cfg[18]``),
and pin paths lose only 14.4 ps at B0, since the pin budgets shrink with
the period.

The lane misses by 100.7 ps, on the same path as at A0 (from
``u_engine_b.s0_head[41]`` to ``u_builder_b.s2_abs1[1]``). Its failing
endpoints have a median slack of -29.3 ps; 1,407 are within 20 ps and
2,555 within 36 ps. Their cones hold 74% of the lane's instances, against
an ECO budget of 5% (5,968 instances), so the lane cannot reach B0 by
touching every cone cell. A round has to choose, on the worst paths first,
the cells that many failing paths share. The lane's SLVT share leaves room
for about 24,000 more SLVT cells under the 35% cap, so the cap does not
bind first.

The top misses by 152.9 ps on 40 endpoints, on the long wires from the
merge strip's ``llr_ready`` registers to the lane clock gates' enables
(worst ``u_merge.g_lane[3].u_gate.u_icg/ENA``). Its cones are small (255
instances), but the A0 record shows that these paths are set by wires over
the lanes, where no buffer can stand, so sizing alone may not close them.
The top was timed on A0's partition views, and B0's views will differ
wherever a partition round changes a port path.

Sign-off's timing checks on the front end at 889 ps
---------------------------------------------------

Since the front end meets B0 as routed, its A0 database was also judged by
sign-off's timing group under the B0 configuration
(``signoff run signoff/frontend_b0.toml --only timing -j 2`` with
``-D a0=... -D results=... -D round=base`` pointing at run clean_signoff's
results, its own ``--out``). The sdc check accepts the B0 constraints (20
of 20 items), and setup passes at every corner in both modes::

    PASS  sdc          20 of 20 items passed, 665 s
    figures: period_ns=0.889 setup_slack_ns=0.023115 hold_slack_ns=-0.007122 timed_endpoints=48692 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL frontend_b0-base (not signed off): 5 passed; failed: slack, clocks, electrical; ...

Setup slack equals the STA figure above (+23.1 ps). What fails is A0's
open items, unchanged by the period: hold -7.1 ps at SS on the
``scan_in[0]`` path and -4.8 ps at FF on 37 endpoints, one clock pin at
93.4 ps of slew at TT, and one data pin at 0.3203 ns at SS (pending rows
``frontend:slack``, ``frontend:clocks`` and ``frontend:electrical``). A
note says that design.json's ``flow.sdc`` names A0's constraint files,
which the B0 configuration's main mode does not list.

First round on a copy of the lane
---------------------------------

``make lane-b0-round`` ran ``eco/b0_round.tcl`` on a copy of run
clean_signoff's lane and its SPEF, over the cones listed above, with
``B0_BUDGET=5968`` (5% of the lane's instances). The round froze every
cell outside the cones, and inside them every clock gate and every cell
that drives a clock net, then let ``repair_timing`` swap cells to SLVT
(``-sequence vt_swap``, no buffers, no sizing). It used the flow
constraints at 889 ps and both corners. The repair ran 36 min with a peak
of 5.1 GB.

.. list-table::
   :header-rows: 1

   * - At 889 ps, SS
     - A0 (clean_signoff)
     - After the swaps
   * - Failing endpoints
     - 4,174
     - 1,723
   * - WNS (ps)
     - -100.7
     - -87.0
   * - TNS (ns)
     - -131.27
     - -32.14
   * - Hold WNS at FF, flow constraints (ps)
     - -8.8
     - -8.8
   * - SLVT share
     - 14.74%
     - 18.57% (22,170 cells)
   * - Cells changed
     - 
     - 4,581 swapped, none moved or added (3.84% of 119,367)

The figures after the swaps are ``scripts/b0_sta.tcl`` on the database
that was judged (see below) with A0's SPEF, which still holds since no
wire changed. The cones of the 1,723 endpoints left still hold 75,283
instances. The worst endpoint (``u_engine_a.job_magnitude[1]``) stayed at -86.6 ps from
the first few hundred swaps on, so swaps alone do not close the lane, and
the round left 1,387 cells of the budget for sizing.

The first database of the round had lost the wires of 10,096 nets, every
net on a swapped cell, and signoff's frozen check read ``nets_rerouted``
10,096. The round's session sets up the global router before any change,
since without it the first ``swapMaster`` stopped the session (signal 11 in
``GlobalRouter::addDirtyNet``), and with the router set up each
``swapMaster`` took the wires off the cell's nets. The round now lists its
swaps in ``swaps.txt`` and applies them to a fresh read of the input
(``eco/b0_apply.tcl``), which keeps the wires. The swaps of that first
database, applied this way, gave the database that was judged: 3,003 of
its nets compared with A0's had the same wires, and sign-off's frozen
check read::

    PASS  frozen       6 of 6 items passed, 144 s
    {'cells_added': 0, 'cells_removed': 0, 'cells_resized': 4581, 'cells_moved': 0, 'nets_rerouted': 0}

Its equiv check (``--only equiv``, own ``--out``) proved it equal to A0's
synthesised netlist::

    PASS  equiv        6 of 6 items passed, 69 s
            note: compared only with scan_en = 0

``make lane-eco-count`` on the frozen run and A0's sign-off run::

    eco_count: A0 lane from .../clean/build/signoff/lane/report.json, 119367 instances, limit 5968 (5%)
    round                     frozen    cells_added  cells_removed  cells_resized  cells_moved  sum      percent
    lane_b0-b0_trial2         pass      0            0              4581           0            4581     3.84
    all rounds                          0            0              4581           0            4581     3.84
    eco_count: PASS, 4581 changed cells over 1 rounds, limit 5968

With the first database's run counted as a second round, the script
failed as it should (9,162 cells, 7.68%), and it fails on a missing run
(``make lane-eco-count`` with no round: ``no such report``).
``make eco-count-test`` feeds it a missing figure, a figure written as
text, a frozen check in error, a report cut short and a sum over 5%,
and each fails.

Sign-off's timing checks on that database (``--only timing``, own
``--out``) read the same setup figures, -86.96 ps at SS in functional mode
on 1,723 of 26,398 endpoints (TNS -32.14 ns). The swaps brought no new
hold miss: hold fails only on A0's one endpoint (``u_setup.vector[121]``
to ``u_rmem.data_q[14]/SI``, -8.8 ps at FF and -1.0 ps at TT), and slew
only on A0's 30 pins at FF (pending rows ``lane:slack`` and
``lane:electrical``). That run was stopped after 37 minutes, once these
checks had reported, so its sdc, clocks, constrained and exceptions
checks did not finish.

First round on a copy of the top
--------------------------------

The whole round, with its swaps applied to a fresh read, ran on a copy
of the top (``make ratline-b0-round`` with ``B0_VIEWS`` at run
clean_signoff's build, ``B0_BUDGET=758``). It took 1 min 22 s and 3.0 GB.

.. list-table::
   :header-rows: 1

   * - At 889 ps, SS, on A0's views
     - A0 (clean_signoff)
     - After the swaps
   * - Failing endpoints
     - 40
     - 10
   * - WNS (ps)
     - -152.9
     - -120.8
   * - TNS (ns)
     - -1.76
     - -0.25
   * - SLVT share
     - 3.49%
     - 4.09%
   * - Cells changed
     - 
     - 92 swapped (0.61% of 15,178)

The worst path still ends at the lane 3 clock gate's enable
(``u_merge.g_lane[3].u_gate.u_icg/ENA``, -120.8 ps), and the next worst
are the word gate's enable at -34.1 ps and merge strip registers at -20 to
-30 ps. Sign-off's frozen check on the round passed (6 of 6 items;
``cells_resized`` 92, ``nets_rerouted`` 0) with A0's partition views given
by ``-D lane_views=... -D frontend_views=...``, and ``make
ratline-eco-count`` read 92 cells against a limit of 759.

The new front end
-----------------

``make frontend-sta-b0`` on the front end routed on its new outline (run
``frontend_route5``, +17.9 ps at 925 ps) reads -18.1 ps at 889 ps on 28
endpoints (TNS -0.14 ns), whose cones hold 332 instances (300 cells, 53 of
them SLVT, and 32 launching registers) against a 5% budget of 3,561 of its
71,225 cells; SLVT stands at 8.50%. That front end was placed without the
placer's own buffering and repaired to +3.9 ps, where the first outline's
reached +46.0 ps, so it lost the margin that B0 was to use.

A first round on a copy of it (``make frontend-b0-round B0_ROUND=b0_1``)
swapped 16 cells of those cones to SLVT in place and took none back for
hold: by STA it reads -1.6 ps at 889 ps on one endpoint (TNS -1.6 ps), with
A0's hold miss of -21.5 ps at SS unchanged and SLVT at 8.52%. Signoff's
frozen and equiv checks under ``signoff/frontend_b0.toml -D round=b0_1``
pass (16 cells resized, nothing added, removed, moved or rerouted), and
``scripts/eco_count.py`` reads 16 of the 3,561 cells allowed (0.02%). Its
timing, sdc, clock and layout checks were not run, and it has no GDS. A
second round from it found the one failing endpoint's cone (46 instances,
23 of them SLVT already) without a swap left, so the last 1.6 ps needs
sizing, whose nets must be routed again (``B0_SIZE=1``); that has not run.

Not done
--------

- Neither trial is a B0 round: both rounds leave failing paths, and
  neither ran sign-off whole. Sizing (``B0_SIZE=1``), which must route
  the sized cells' nets in detail, has not run. The lane's first
  database was written by an earlier script that lost wires (see above);
  the round as committed ran whole on the top only, and on the lane its
  last part (``eco/b0_apply.tcl``) ran alone on the first database's
  swaps. A second full lane round was stopped after 24 minutes to keep
  within this run's time.
- The partitions' B0 views (``build/PARTITION/abstract_b0``) are not
  written by any make target yet, so the top's B0 configuration needs
  them given by hand.
- The STA script times setup at SS in functional mode only. A period
  change does not move hold checks between registers of one clock, but
  the SLVT swaps of a round will, and each round's sign-off times hold at
  every corner. A0's lane and top were not timed in shift mode or at TT
  and FF.
- Parasitics are the flow's extraction in ``6_final.spef``, not sign-off's
  own. The A0 cross-check above agreed with sign-off to 0.1 ps.
- The top was not timed flat. The A0 flat timing (run clean_signoff) read
  196 ps worse than the views, so the top's flat B0 figure will be worse
  than the one here.
- Of A0's databases only the front end ran sign-off's timing checks at
  889 ps. The top's have not run on any database at 889 ps.

The lane's routed database of run lane_route5
---------------------------------------------

``make lane-sta-b0 B0_DB=build/lane/results/asap7/lane/base/6_final.odb``
(two threads, 8 GB limit), on the lane with the SLVT clock tree, the
lane's A0 database of the closure pass:

::

   b0_sta: lane failing endpoints 1372 (timer 1372)
   b0_sta: lane setup WNS -68.1 ps TNS -25646.3 ps
   b0_sta: lane cone instances 69898: 63958 cells (22389 SLVT) and 5940 registers that launch into them
   b0_sta: lane SLVT share 24.64% (29038 of 117851 cells)

against -98.3 ps on 4,493 endpoints on ``lane_route3``. The cones hold
more than half of the lane's cells, a third of them already SLVT; the
lane's B0 rounds wait for its A0 sign-off.
