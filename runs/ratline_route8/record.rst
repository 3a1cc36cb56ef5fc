Top on the committed inputs, in a side build (ratline_route8)
=============================================================

ratline_route7's database predates two committed inputs of the top: the
partitions' abstract LEFs, which draw the band wiring into the pins, and
the func-mode false path through the lanes' scan inputs. ``make ratline-gds``
ran on them in a build folder of its own, whose ``lane`` and ``frontend``
folders link to the main build's (so the partitions' stages were not
remade), to see whether the global route accepts the longer pins before
the clean checkout reaches the top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - the same netlist as ratline_route7's, byte for byte
   * - after the clock tree and its repair
     - setup +7.9 ps, hold +6.0 ps (ratline_route6: -36.0 ps)
   * - global route, before repair
     - setup -363.6 ps (TNS -3.63 ns), hold -25.1 ps; overflow 229
       (M6 32, M7 197, at most 2 on an edge)
   * - global route, after repair
     - setup -127.5 ps (TNS -0.90 ns), hold +0.8 ps; 117 cells resized,
       794 buffers in 473 nets, 170 hold buffers; overflow 28 (M6 17,
       M7 11); 66 minutes at 2.5 GB

So the longer pins do not block the global route.

The detailed route then went 4,823, 246, 57 and 0 violations in 4,495 s
at 15.5 GB (beside the top ECO's route), and final and GDS followed. The
project's final report (``scripts/report_route.tcl`` on the flow SDC and
its own extraction, ``final_report_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ratline_route8
   * - setup at SS
     - -116.9 ps (TNS -0.65 ns), worst ``u_merge.g_lane[3].u_gate.u_icg/ENA``
   * - hold at SS and FF
     - -38.0 ps and -48.6 ps (TNS -6.74 ns at FF), worst ``u_merge.skid_valid``
   * - cells
     - 15,178 (3,034 flops, 7,543 buffers), SLVT 3.5%

No signoff run has read this database; the clean checkout's top, built
from the same inputs, is to be signed off instead.
