Top ECO on ratline_route8, nets over partitions kept (ratline_eco2)
===================================================================

``make ratline-eco-grt`` and ``make ratline-eco`` (commit ``084a77d``'s
``flow/common/eco.tcl``) on ratline_route8's routed database, in the side
build of that run, six threads, flow SDC with scan enable free, both
corners in one session. The script now keeps every signal net whose pins'
box overlaps a partition (less 2 um at each edge), with its driver, out of
slew and setup repair (``dont_touch``), after ratline_eco's worst paths
ran through buffers that legalisation put back beside their drivers
(see ``ratline_eco/record.rst``).

First try: the kept nets stayed ``dont_touch`` through the hold repair,
which stopped with ``RSZ-3009`` (``insertBufferBeforeLoads: no loads
specified`` on ``u_merge.g_lane[0].word[163]/QN``). The script now frees
them before the hold repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before (flow SPEF, both corners)
     - setup -117.0 ps at SS (TNS -0.65 ns), hold -48.6 ps
   * - nets kept
     - 1,115 over a partition
   * - repair_design
     - 118 slew violations, 118 buffers in 118 nets
   * - setup repair
     - +1.1 ps on the estimate, 6 cells given another Vt
   * - legalisation
     - at most 77.5 um (the new slew buffers)
   * - hold repair
     - 974 endpoints under 12 ps, 47 hold buffers in the last pass;
       893 cells added in all
   * - after the global route
     - setup +1.1 ps, hold +12.0 ps (estimated new nets), 1,797 nets to
       route again
   * - detailed route
     - 6,660, 329, 298, 1, 0 violations in 70 minutes, 13.5 GB peak
   * - extracted (``after.spef``)
     - setup -161.6 ps at SS (TNS -0.23 ns), hold +3.9 ps

Hold is met at both corners on its own extraction, but setup is worse than
ratline_route8's -117.0 ps, though its TNS is smaller. The worst path
(``worst_path.txt``), ``u_merge.skid_valid`` to ``u_merge.llr_ready[3]``,
passes two nets of about 183 um that run along the 5.76 um gap between
u_lane1 and u_lane3 (y 189 to 192 um), whose pins' boxes miss both lanes,
so they were not kept. repair_design split one of them with a new buffer
(``wire12968``), which legalisation put beside the driver at x 402.6 um.
In ratline_route8 the net ran 182 um of M2 straight along the gap
(33.1 fF, 5.8 kohm in 14 pieces). Rerouted, the new net took 179 um of M6
over the lane and 252 um of M5 in jogs (69.0 fF, 10.3 kohm, 111 pieces):
893 ps of slew at ``wire11719/A`` and 299 ps of wire delay.

Fix (run ``ratline_eco3``): long nets are kept too, with a pins' half
perimeter over 100 um. No level uses this variant; its sign-off did not
run.
