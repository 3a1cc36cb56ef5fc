Top ECO on ratline_route8, long nets kept (ratline_eco3)
========================================================

``make ratline-eco-grt`` and ``make ratline-eco`` (commit ``2152b67``'s
``flow/common/eco.tcl``) on ratline_route8's routed database, in the side
build of that run, six threads, flow SDC with scan enable free, both
corners in one session. Beside the nets over a partition, the script now
keeps every net whose pins' half perimeter exceeds 100 um, with its
driver, out of slew and setup repair, after ratline_eco2's rerouted nets
along the gap between u_lane1 and u_lane3 doubled (see
``ratline_eco2/record.rst``).

First try: the second slew repair, after legalisation, stopped with
``RSZ-0074`` (``Failed to build tree from global routes`` on ``_05603_``).
The script now estimates from placement and reads the flow's SPEF back
before it, as it already did after database-made clock leaf buffers.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before (flow SPEF, both corners)
     - setup -117.0 ps at SS (TNS -0.65 ns), hold -48.6 ps
   * - nets kept
     - 1,642 (over a partition or long)
   * - repair_design
     - nothing to repair outside the kept nets
   * - setup repair
     - -55.5 ps on the estimate (44 cells resized, 25 of them to
       another Vt); the worst endpoint,
       ``u_merge.g_lane[3].u_gate.u_icg/ENA``, is reached only through
       kept nets
   * - legalisation
     - at most 0.3 um, then 3.2 um after the hold repair
   * - hold repair
     - 974 endpoints under 12 ps; 776 cells added in all; 7 kept nets
       got a hold buffer and are routed again
   * - after the global route
     - setup -58.3 ps (TNS -0.25 ns), hold +12.0 ps; 1,603 nets to
       route again
   * - detailed route
     - 1,283, 262, 254, 1, 0 violations in 59 minutes, 13.6 GB peak
   * - extracted (``after.spef``), the script's own report
     - setup -58.3 ps at SS (TNS -0.16 ns), hold +4.0 ps

This time the first stage's estimate held after routing (-58.3 ps both),
since every net that carries the worst paths kept its extracted route.

Sign-off's timing checks on the variant (``signoff run
signoff/ratline.toml -D variant=eco --only slack,clocks,electrical``,
excerpt ``signoff_timing.txt``), against ratline_route8's equal, the clean
checkout's top (run ``clean_signoff``):

.. list-table::
   :header-rows: 1

   * - Item
     - ratline_route8 (clean checkout)
     - ratline_eco3
   * - setup, func, SS
     - -117.0 ps, 20 endpoints, TNS -0.65 ns
     - -67.3 ps, 110 endpoints, TNS -2.11 ns
   * - hold, SS / TT / FF
     - -23.0 / -22.4 / -34.3 ps (443 endpoints at FF)
     - met at every corner, both modes
   * - port register skew, SS
     - 58.1 ps on 53 of 334 registers (limit 46.25 ps)
     - 58.2 ps on 53 of 334
   * - slew over 0.32 ns, SS; capacitance
     - 468 pins; 8 outputs
     - 467 pins; 8 outputs

The ECO meets hold and lifts the worst setup by 49.7 ps, but more
endpoints miss setup: sign-off's worst is now the port path from
``m_axis_tready`` to ``u_merge.m_axis_tdata[134]`` (-67.3 ps), which the
flow's SDC reads at -14.9 ps, so the two SDCs' budgets at that port differ
(not examined further). The worst flow path (``worst_path.txt``) runs
from ``u_lane3/llr_valid`` across the lane to the merge strip's clock gate
on two kept wires of 44 and 42 fF (549 and 522 ps of slew). The long wires
over the lanes keep the slew misses, which no buffer can break; the pins'
edges, not the ECO, decide them. No level uses this variant yet; its
drc and the rest of sign-off did not run. Its routing, lvs, equiv and
macros checks (``signoff run ... -D variant=eco --only
routing,lvs,equiv,macros``) pass: 6 of 6, 7 of 7 (1,667 s), 6 of 6 and
11 of 11.
