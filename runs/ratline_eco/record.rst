Top ECO on ratline_route7 (ratline_eco)
=======================================

The ECO (``flow/common/eco.tcl``, then ``flow/common/eco_detail.tcl``) ran
on ratline_route7's routed database and the flow's own ``6_final.spef``,
with the flow's SDC (``constraints/ratline_flow.sdc``, scan enable free),
both corners in one session, six threads. The commands were those of
``make ratline-eco-grt`` and ``make ratline-eco``, run by hand on the
routed database, since the top's stage keys predate the committed
abstracts and would rebuild it from synthesis.

First try: new nets by wire-load model
--------------------------------------

The first try ran the earlier one-stage script. Its repairs read the
flow's SPEF and nothing else, so every net that the resizer made had no
parasitics (``EST-0027``, wire-load model). repair_design split 420 long
nets over the lanes with 392 buffers; the hold repair added 451 hold
buffers at the 12 ps margin. The incremental detailed route went 20,382,
647, 420, 7, 2, 2, then 0 violations in 45 minutes at 15.4 GB. On the
extracted wires the result read -1,389.7 ps setup at SS (TNS -228.1 ns),
against -153.6 ps before. The worst path (``first_try_path.txt``) runs
from lane 1's LLR port to ``u_merge.llr_ready[1]`` through ``wire12526``,
an ``HB1xp67`` that the resizer put at the head of a 117 fF wire over a
lane: 2,323.6 ps of slew and 971.6 ps in the next stage.

Fix: the script now makes a placement estimate of every net after the
global route's start and reads the flow's SPEF over it, so new and
changed nets carry Steiner-tree parasitics and every other net keeps its
extraction. An estimate from the global route stopped repair_design with
``RSZ-0074`` on nets whose incremental routes miss a pin; an estimate
made before the global route's start stopped it with ``EST-0104``.

Second run, first stage (``eco_grt.odb``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, flow SPEF read back (both corners)
     - setup -153.6 ps at SS (TNS -2.55 ns), hold -43.8 ps
   * - clock drivers upsized, leaf buffers
     - 0, 0
   * - repair_design
     - 473 slew violations; 57 cells resized, 394 buffers in 418 nets
   * - setup repair
     - none needed on the estimate (+16.6 ps)
   * - legalisation
     - 451 cells, at most 89.6 um (buffers that stood over a lane)
   * - repair_design again, hold repair
     - 28 slew violations repaired; 428 endpoints under the 12 ps margin,
       hold buffers to +12.1 ps
   * - cells added, nets to route again
     - 797, 1,698
   * - after the global route (estimated new nets)
     - setup +16.6 ps, hold +12.1 ps

This stage ran on the script before two later changes, which it did not
reach: the new estimate after database-made clock leaf buffers (the top
made none) and the setup repair without buffer removal and cloning (the
top's setup repair had nothing to do).

Second stage (detailed route)
-----------------------------

``make ratline-eco`` (its own session on ``eco_grt.odb``) routed the 1,698
nets: 21,631, 746, then 0 violations in about 100 minutes, beside another
top's route. On its own extraction it reads -601.6 ps setup at SS (TNS
-49.2 ns) and +0.3 ps hold, so the setup figure of the first stage's
estimate (+16.6 ps) does not hold after routing, and the variant is worse
than ratline_route7 (-153.6 ps). The worst paths were not read before the
stop; the buffers that legalisation moved off the lanes (up to 89.6 um)
are the first suspect. No level uses this variant, and its final report,
GDS and sign-off did not run.

Worst paths, read afterwards
----------------------------

``report_checks`` on the variant's database with its own extraction
(``after.spef``), SS, flow SDC, read the next stop (excerpt
``worst_path.txt``). The worst path, ``u_merge.g_lane[0].word[52]`` to
``u_merge.m_axis_tdata[52]`` at -601.6 ps, and the next five, from
``merge_rst_n`` to ``u_merge.g_select[*].copy[0]`` at -566.0 to
-584.9 ps, each pass a net that runs about 182 um east over ``u_lane1``
(x 402 to 585 um, with the lane at x 405 to 582 um). On ratline_route7
those nets were driven by the flow's buffers at x 400 to 403 um and
routed with 45.4 fF and 4.1 kohm. The ECO's repair_design split each one
with a new ``BUFx8`` (``wire12580``, ``wire12523``), which legalisation
put back beside the driver, since no cell can stand over a lane; the new
net then took a detour at 121.7 fF and 10.2 kohm in 63 pieces (against 10
before), with 2,070 ps of slew at ``_06701_/A2`` and 687.6 ps of wire
delay. The first stage had estimated those nets as straight Steiner trees
and read +16.6 ps.

Fix (run ``ratline_eco2``): the script keeps every signal net whose pins'
box overlaps a partition, and its driver, out of slew and setup repair,
so that they keep the flow's routes.
