Front end rebuilt on packed register arrays (frontend_route4)
=============================================================

The front end was built again from synthesis after its registered arrays
were declared packed, so that the flow's synthesis and sign-off's RTL reader
name the same flops. ``make frontend-gds`` ran alone through detailed
routing, which took 52 minutes on 6 threads at 26.4 GB (16,184, 1,572,
737, 16, then 0 violations). ``signoff run signoff/frontend.toml`` then ran
whole on the GDS; its summary is ``signoff_whole.txt`` and the project's
final report ``final_report.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, SS (ps)
     - Hold WNS (ps)
     - Overflow or DRC
   * - clock tree, after repair (18 hold buffers)
     - 151 s
     - +43.2
     - -20.4 (flow's estimate)
     -
   * - global route with repair (526 buffers, 2 hold buffers)
     - 721 s
     -
     -
     - 0 overflow (15.8% used)
   * - detailed route
     - 3,103 s
     -
     -
     - 0 violations
   * - final, extracted (project's report)
     -
     - +21.6
     - +4.7 SS, -4.8 FF
     -
   * - sign-off, func and shift
     - 656 s
     - +48.1
     - -7.1 SS, -4.8 FF
     - drc and lvs pass

The routed front end has 70,050 cells (11,426 flops, 9,035 buffers), SLVT
3.0%, a cell area of 10,287 um2 with 11,236 um2 of SRAMs, and a core
utilisation of 54.4%. Its outline grew by 0.43 um in width (165.02 by
247.68 um), since the outline follows the synthesised area, so the top was
placed again on the new views.

Sign-off's ``rtl`` check now proves 11,699 of 11,700 registers' next states
and finds no difference in 64 random runs; it failed only because the
pending row for the earlier miss was still listed, and the row is gone.
What remains open: hold at SS on one ``scan_in`` port path (-7.1 ps) and at
FF on 37 scan hops (-4.8 ps worst), one clock pin at 93.4 ps of slew at TT,
and one pin at 0.3203 ns of slew against 0.32 ns at SS. The hold ECO covers
the first two and was not run, because its routing step takes about as
long and as much memory as the flow's own and the top's detailed route
needed the memory.

A later whole run on the same layout (``signoff_whole.txt`` now holds it),
with its pending rows current, reads SIGNOFF OPEN: 24 checks pass, and
slack, clocks and electrical stay open on the misses above. The hold ECO
that ran afterwards is recorded in ``runs/frontend_eco``; its layout failed
signoff's spacing rules, and the front end stays on this one.
